# Scan shift through every chain of the final tile and top netlists, in Icarus

SCAN_WORK = build/scan_shift
SCAN_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

SCAN_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-bad

scan-shift: scan-shift-tile scan-shift-top

# The kit's models name the R flavour only, so each is repeated for L and SL.
# Flop outputs get 10 ps, so that a flop late on the zero-delay clock tree
# still samples its SI before the flop ahead of it has switched.
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

$(SCAN_WORK)/cells.v: $(SCAN_CELL_MODELS)
	test -n "$(SCAN_CELL_MODELS)"
	mkdir -p $(@D)
	for flavour in R L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\tbuf (\(QN\{0,1\}\), /\tbuf #0.01 (\1, /' \
			$(SCAN_CELL_MODELS); \
	done > $@
	grep -q "^module SDFHx1_ASAP7_75t_L " $@
	grep -q "buf #0.01 (QN, " $@

# A placed database has no netlist of its own: one named under netlists/ is
# written from SCAN_TOP_ODB.
$(SCAN_WORK)/netlists/%.v: FORCE
	mkdir -p $(@D)
	NETLIST_ODB=$(SCAN_TOP_ODB) NETLIST_OUT=$@ $(SCAN_OPENROAD) scripts/scan_netlist.tcl > $@.log 2>&1 || \
		{ tail -5 $@.log; exit 1; }

# chain table of a database: chain, clock, length, inversion
define scan_chains
	mkdir -p $(dir $(2))
	SCAN_ODB=$(1) SCAN_CHAINS=$(2) $(3) $(SCAN_OPENROAD) scripts/scan_chains.tcl > $(2).log 2>&1 || \
		{ tail -5 $(2).log; exit 1; }
	cat $(2)
endef

# compile and shift, in folder $(1) with the table there, at level $(2)
define scan_run
	iverilog -g2012 -o $(1)/run.vvp -s ofw_scan_shift_tb -Pofw_scan_shift_tb.TOP_LEVEL=$(2) \
		$(SCAN_WORK)/cells.v $(3) tb/ofw_scan_shift_tb.sv > $(1)/build.log 2>&1 || { tail -5 $(1)/build.log; exit 1; }
	vvp -n $(1)/run.vvp +chains=$(1)/chains.txt > $(1)/run.log 2>&1 || { tail -5 $(1)/run.log; exit 1; }
	grep "^chain \|^SCAN SHIFT" $(1)/run.log
endef

scan-shift-tile: $(SCAN_WORK)/cells.v $(SCAN_TILE_ODB) $(SCAN_TILE_NETLIST)
	$(call scan_chains,$(SCAN_TILE_ODB),$(SCAN_WORK)/tile/chains.txt)
	$(call scan_run,$(SCAN_WORK)/tile,0,$(SCAN_TILE_NETLIST))
	grep -q "^SCAN SHIFT PASS" $(SCAN_WORK)/tile/run.log

scan-shift-top: $(SCAN_WORK)/cells.v $(SCAN_TILE_ODB) $(SCAN_TILE_NETLIST) $(SCAN_TOP_ODB) $(SCAN_TOP_NETLIST)
	$(call scan_chains,$(SCAN_TILE_ODB),$(SCAN_WORK)/top/tile_chains.txt)
	$(call scan_chains,$(SCAN_TOP_ODB),$(SCAN_WORK)/top/chains.txt,SCAN_MACRO_CHAINS=$(SCAN_WORK)/top/tile_chains.txt)
	$(call scan_run,$(SCAN_WORK)/top,1,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) model/fakeram_256x128.v)
	grep -q "^SCAN SHIFT PASS" $(SCAN_WORK)/top/run.log

# The tile netlist with one flop taken off the chain, against the table of
# the intact database. The run must fail on that chain's length.
scan-shift-bad: $(SCAN_WORK)/cells.v $(SCAN_TILE_ODB) $(SCAN_TILE_NETLIST)
	rm -rf $(SCAN_WORK)/bad
	$(call scan_chains,$(SCAN_TILE_ODB),$(SCAN_WORK)/bad/chains.txt)
	python3 tests/cases/scan_shift_skip_flop.py $(SCAN_TILE_NETLIST) $(SCAN_WORK)/bad/ofw_tile.v
	! cmp -s $(SCAN_TILE_NETLIST) $(SCAN_WORK)/bad/ofw_tile.v
	$(call scan_run,$(SCAN_WORK)/bad,0,$(SCAN_WORK)/bad/ofw_tile.v)
	grep -q "^SCAN SHIFT FAIL" $(SCAN_WORK)/bad/run.log
	grep -q "^chain 0 core_clk: length .*: FAIL" $(SCAN_WORK)/bad/run.log
