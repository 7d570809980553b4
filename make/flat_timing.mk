# Flat timing of the top with its eight tiles, each level with its own parasitics

FLAT_WORK = build/flat_timing
FLAT_RUN ?= $(FLAT_WORK)/final
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast
FLAT_DEVELOPMENT ?= 0
FLAT_CLOCK_TREE ?= 0

# Two sessions run at once on one thread each. Reading the eight tile SPEFs
# takes most of a session and uses one thread only.
FLAT_JOBS = 2

.PHONY: flat-timing flat-timing-dev flat-timing-bad

flat-timing:
	rm -rf $(FLAT_RUN)
	mkdir -p $(FLAT_RUN)
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	scripts/flat_timing_check.py $(FLAT_RUN) $(FLAT_RUN)/results.rst $(FLAT_SESSIONS)

# A session that stops leaves its summary without the closing line, which the
# check above then reports.
flat-session-%:
	mkdir -p $(FLAT_RUN)/$*
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT_RUN)/$* \
	FLAT_SDC=constraints/ofw_top_$(word 1,$(subst _, ,$*)).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_RUN)/$*/sta.log 2>&1 || \
		{ echo "flat_timing: $* stopped"; grep -v "^Warning" $(FLAT_RUN)/$*/sta.log | tail -3; }

# Development mode, on a placed top without a routed layout: its netlist and
# estimated parasitics come from the database, and its clocks stay ideal until
# it has a tree. The check always fails in this mode.
FLAT_DEV_ODB ?= build/ofw_top_trial/results/asap7/ofw_top/base/3_place.odb
FLAT_DEV_RUN = $(FLAT_WORK)/development

flat-timing-dev:
	mkdir -p $(FLAT_DEV_RUN)
	PLACED_ODB=$(FLAT_DEV_ODB) NETLIST_OUT=$(FLAT_DEV_RUN)/ofw_top.v SPEF_OUT=$(FLAT_DEV_RUN)/ofw_top_estimate.spef \
	openroad -no_init -no_splash -threads 2 -exit scripts/flat_timing_netlist.tcl > $(FLAT_DEV_RUN)/netlist.log 2>&1 || \
		{ tail -5 $(FLAT_DEV_RUN)/netlist.log; exit 1; }
	$(MAKE) --no-print-directory flat-timing FLAT_RUN=$(FLAT_DEV_RUN)/sessions FLAT_DEVELOPMENT=1 \
		FLAT_TOP_NETLIST=$(FLAT_DEV_RUN)/ofw_top.v FLAT_TOP_SPEF=$(FLAT_DEV_RUN)/ofw_top_estimate.spef

# The same check on a copy of the tile SPEF in which one net of a crossing
# carries far more capacitance. It must fail on that crossing's setup.
FLAT_BAD_RUN = $(FLAT_WORK)/bad
FLAT_BAD_NET = cur_last
FLAT_BAD_FACTOR = 400

flat-timing-bad:
	mkdir -p $(FLAT_BAD_RUN)
	awk -v net=$(FLAT_BAD_NET) -v factor=$(FLAT_BAD_FACTOR) -f tests/cases/flat_timing_heavy_crossing_net.awk \
		$(FLAT_TILE_SPEF) > $(FLAT_BAD_RUN)/ofw_tile.spef
	! cmp -s $(FLAT_TILE_SPEF) $(FLAT_BAD_RUN)/ofw_tile.spef
	$(MAKE) --no-print-directory flat-timing FLAT_RUN=$(FLAT_BAD_RUN)/sessions FLAT_SESSIONS=func_slow \
		FLAT_TILE_SPEF=$(FLAT_BAD_RUN)/ofw_tile.spef > $(FLAT_BAD_RUN)/check.log 2>&1 && \
		{ echo "flat_timing_bad: the check passed a bad input"; exit 1; } || true
	grep -q "^flat_timing: FAIL func slow: hub_to_tile max slack -[0-9.]* ps from [^ ]* to u_tile[0-7]/" \
		$(FLAT_BAD_RUN)/check.log || { echo "flat_timing_bad: no failure on the crossing"; tail -5 $(FLAT_BAD_RUN)/check.log; exit 1; }
	echo "flat_timing_bad: failed as expected"
	grep "^flat_timing: FAIL" $(FLAT_BAD_RUN)/check.log | head -5
