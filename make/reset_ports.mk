# Reset paths into the ports that the neighbours sample, on the routed top
# with its parasitics, and the same check on a case whose ready port is gated
# by a synchronizer that the pin clears, which must fail

RESET_PORTS_WORK ?= build/reset_ports
RESET_PORTS_NETLIST ?= $(TOP_FINAL)/6_final.v
RESET_PORTS_SPEF ?= $(TOP_FINAL)/6_final.spef
RESET_PORTS_TILE_LIB ?= $(TILE_VIEWS)/ofw_tile_slow.lib
RESET_PORTS_LIST = pix_ready core_clk wake_irq core_clk wake_rules[*] core_clk vec_* core_clk scan_out[0] core_clk \
	scan_out[1] core_clk scan_out[2] core_clk scan_out[3] core_clk scan_out[4] core_clk scan_out[5] core_clk \
	scan_out[6] core_clk scan_out[7] core_clk ahb_hreadyout fab_clk ahb_hresp fab_clk ahb_hrdata[*] fab_clk scan_out[8] fab_clk
RESET_PORTS_LIBS = $(RESET_PORTS_TILE_LIB) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
RESET_PORTS_STA = sta -no_init -no_splash -threads 1 -exit scripts/check_reset_ports.tcl
RESET_PORTS_CASE = tests/cases/reset_ports_ready_after_clear

.PHONY: reset-ports reset-ports-bad

# $(1) folder, $(2) netlist, $(3) parasitics or none, $(4) constraints,
# $(5) views, $(6) ports and clocks, $(7) reset pins
reset_ports_check = mkdir -p $(1); \
	CHECK_NETLIST=$(2) CHECK_SPEF=$(3) CHECK_TOP=ofw_top CHECK_SDC=$(4) CHECK_LIBS="$(5)" \
	CHECK_PORTS="$(6)" CHECK_RESETS="$(7)" CHECK_OUT=$(1)/ports.txt $(RESET_PORTS_STA) > $(1)/check.log 2>&1; \
	status=$$?; \
	grep "^check_reset_ports" $(1)/check.log || tail -5 $(1)/check.log; \
	[ $$status -eq 0 ] && grep -q "^check_reset_ports: PASS" $(1)/check.log

reset-ports:
	$(call reset_ports_check,$(RESET_PORTS_WORK)/final,$(RESET_PORTS_NETLIST),$(RESET_PORTS_SPEF),constraints/ofw_top_func.sdc,$(RESET_PORTS_LIBS),$(RESET_PORTS_LIST),core_rst_n fab_rst_n)
	cat $(RESET_PORTS_WORK)/final/ports.txt | head -5

reset-ports-bad:
	$(call reset_ports_check,$(RESET_PORTS_WORK)/bad,$(RESET_PORTS_CASE).v,none,$(RESET_PORTS_CASE).sdc,,pix_ready core_clk,core_rst_n) && \
		{ echo "reset_ports_bad: the check passed a bad input"; exit 1; } || true
	grep -q "^check_reset_ports: FAIL pix_ready has [1-9][0-9]* paths from a reset pin" $(RESET_PORTS_WORK)/bad/check.log || \
		{ echo "reset_ports_bad: no failure on pix_ready"; exit 1; }
	echo "reset_ports_bad: failed as expected"
