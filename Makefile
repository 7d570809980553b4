# Nowcast-OFW build, run from the project root

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: FORCE
FORCE:

# A stage stamp is rewritten only when the digest of its inputs changes, so a
# stage reruns on a change of content and not on a fresh checkout's dates.
update_stamp = mkdir -p $(@D); sha256sum $(1) | cmp -s - $@ || sha256sum $(1) > $@

# search tile
TILE_NUM_DX := $(shell sed -n "s/.*parameter int NUM_DX = \([0-9]*\);.*/\1/p" rtl/ofw_pkg.sv)
TILE_VARIANT = dx$(TILE_NUM_DX)
TILE_WORK = build/ofw_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/ofw_tile/$(TILE_VARIANT)
TILE_STAMPS = $(TILE_WORK)/stamps/$(TILE_VARIANT)
# The flow's targets run one at a time even under make -j: do-gds would
# otherwise start before do-finish has written the DEF it streams.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ofw_tile/config.mk WORK_HOME=$(TILE_WORK) \
	FLOW_VARIANT=$(TILE_VARIANT) TILE_NUM_DX=$(TILE_NUM_DX)

TILE_RTL = $(shell jq -r '.files[]' designs/ofw_tile.json)
TILE_SYNTH_INPUTS = flow/ofw_tile/config.mk flow/ofw_tile/synth.mk designs/ofw_tile.json \
	$(TILE_RTL) constraints/ofw_tile_func.sdc
TILE_FLOORPLAN_INPUTS = flow/ofw_tile/config.mk flow/ofw_tile/floorplan.mk \
	flow/ofw_tile/free_test_inputs.tcl flow/common/scan_swap.tcl flow/ofw_tile/pdn.tcl
TILE_PLACE_INPUTS = flow/ofw_tile/config.mk flow/ofw_tile/place.mk flow/ofw_tile/scan_stitch.tcl \
	flow/ofw_tile/scan_check.tcl flow/ofw_tile/pins.tcl flow/ofw_tile/post_place.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-image tile-early

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-image: $(TILE_WORK)/$(TILE_VARIANT)_place.png

$(TILE_STAMPS)/synth: FORCE
	@$(call update_stamp,$(TILE_SYNTH_INPUTS))

$(TILE_STAMPS)/floorplan: FORCE
	@$(call update_stamp,$(TILE_FLOORPLAN_INPUTS))

$(TILE_STAMPS)/place: FORCE
	@$(call update_stamp,$(TILE_PLACE_INPUTS))

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place
	$(TILE_ORFS) do-place

$(TILE_WORK)/$(TILE_VARIANT)_place.png: $(TILE_RESULTS)/3_place.odb flow/ofw_tile/image.tcl
	TILE_ODB=$< TILE_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ofw_tile/image.tcl

tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/ofw_tile.toml -j 8 -D variant=$(TILE_VARIANT) \
		--early $(TILE_RESULTS)/3_place.odb --out build/signoff_early_tile

# placed tile: legal placement and connected supplies, and the check on a bad copy
tile-check-placed: $(TILE_RESULTS)/3_place.odb
	CHECK_ODB=$< openroad -no_init -no_splash -exit scripts/check_placed.tcl

tile-check-placed-bad: $(TILE_RESULTS)/3_place.odb
	mkdir -p $(TILE_WORK)/cases
	IN_ODB=$< OUT_ODB=$(TILE_WORK)/cases/open_supply.odb \
		openroad -no_init -no_splash -exit tests/cases/check_placed_open_supply.tcl > $(TILE_WORK)/cases/open_supply.log 2>&1
	grep -q "^disconnected " $(TILE_WORK)/cases/open_supply.log || { echo "open_supply: no bad input made"; exit 1; }
	CHECK_ODB=$(TILE_WORK)/cases/open_supply.odb openroad -no_init -no_splash -exit scripts/check_placed.tcl \
		>> $(TILE_WORK)/cases/open_supply.log 2>&1 && { echo "open_supply: the check passed a bad input"; exit 1; } || true
	grep -q "^check_placed: FAIL, " $(TILE_WORK)/cases/open_supply.log || { echo "open_supply: no verdict"; exit 1; }
	grep "^check_placed: FAIL" $(TILE_WORK)/cases/open_supply.log

# tile clock tree, routing, GDS and the views for the top: 4 threads, and
# 12 in the detailed route (flow/ofw_tile/detail_route.tcl)
TILE_THREADS = 4
TILE_VIEWS = $(TILE_WORK)/views
TILE_VIEW_FILES = $(TILE_VIEWS)/ofw_tile.lef $(TILE_VIEWS)/ofw_tile_slow.lib $(TILE_VIEWS)/ofw_tile_typical.lib \
	$(TILE_VIEWS)/ofw_tile_fast.lib

TILE_CTS_INPUTS = flow/ofw_tile/config.mk flow/ofw_tile/cts.mk flow/ofw_tile/cts_setup.tcl \
	flow/ofw_tile/cts_repair.tcl flow/ofw_tile/free_test_inputs.tcl flow/ofw_tile/stage_report.tcl \
	constraints/ofw_tile_func.sdc
TILE_ROUTE_INPUTS = flow/ofw_tile/config.mk flow/ofw_tile/route.mk flow/ofw_tile/route_layers.tcl \
	flow/ofw_tile/global_route_report.tcl flow/ofw_tile/detail_route.tcl flow/ofw_tile/stage_report.tcl
TILE_FINAL_INPUTS = flow/ofw_tile/config.mk flow/ofw_tile/route.mk flow/ofw_tile/final_report.tcl \
	flow/ofw_tile/stage_report.tcl

.PHONY: tile-cts tile-route tile-final tile-views

tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-views: $(TILE_VIEW_FILES)

$(TILE_STAMPS)/cts: FORCE
	@$(call update_stamp,$(TILE_CTS_INPUTS))

$(TILE_STAMPS)/route: FORCE
	@$(call update_stamp,$(TILE_ROUTE_INPUTS))

$(TILE_STAMPS)/final: FORCE
	@$(call update_stamp,$(TILE_FINAL_INPUTS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts
	$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/route
	$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) do-route

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(TILE_STAMPS)/final
	$(TILE_ORFS) NUM_CORES=$(TILE_THREADS) do-finish do-gds

# one corner a session, from the final database and its SPEF
$(TILE_VIEW_FILES) &: $(TILE_RESULTS)/6_final.gds flow/ofw_tile/views.tcl constraints/ofw_tile_func.sdc
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) TILE_ODB=$(TILE_RESULTS)/6_final.odb \
		TILE_SPEF=$(TILE_RESULTS)/6_final.spef TILE_SDC=constraints/ofw_tile_func.sdc \
		openroad -no_init -no_splash -threads $(TILE_THREADS) -exit flow/ofw_tile/views.tcl \
			> $(TILE_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TILE_VIEWS)/$$corner.log; exit 1; }; \
	done

include flow/ofw_top/ofw_top.mk

# tile floorplan and scan targets, and the same check on a copy with a pin moved
$(TILE_WORK)/settings.tcl: flow/ofw_tile/config.mk $(TILE_STAMPS)/floorplan $(TILE_STAMPS)/place
	$(TILE_ORFS) vars > /dev/null
	cp $(TILE_WORK)/objects/asap7/ofw_tile/$(TILE_VARIANT)/vars.tcl $@

tile-check-floorplan: $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/settings.tcl
	CHECK_LEVEL=tile CHECK_ODB=$< CHECK_SETTINGS=$(TILE_WORK)/settings.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

tile-check-floorplan-bad: $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/settings.tcl
	mkdir -p $(TILE_WORK)/cases
	for case in tests/cases/check_floorplan_tile_*.tcl; do \
		name=$$(basename $$case .tcl); \
		IN_ODB=$< OUT_ODB=$(TILE_WORK)/cases/$$name.odb OUT_SETTINGS=$(TILE_WORK)/cases/$$name.settings.tcl \
		openroad -no_init -no_splash -exit $$case > $(TILE_WORK)/cases/$$name.log 2>&1 || { echo "$$name: no bad input made"; exit 1; }; \
		CHECK_LEVEL=tile CHECK_ODB=$(TILE_WORK)/cases/$$name.odb \
		CHECK_SETTINGS="$(TILE_WORK)/settings.tcl $(TILE_WORK)/cases/$$name.settings.tcl" \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >> $(TILE_WORK)/cases/$$name.log 2>&1 && \
			{ echo "$$name: the check passed a bad input"; exit 1; }; \
		grep -q "^check_floorplan: FAIL, " $(TILE_WORK)/cases/$$name.log || \
			{ echo "$$name: the check stopped without a verdict"; tail -5 $(TILE_WORK)/cases/$$name.log; exit 1; }; \
		echo "$$name: failed as expected"; grep "^check_floorplan: FAIL" $(TILE_WORK)/cases/$$name.log; \
	done

# the same checks on the final tile layout, with its utilization
tile-check-final: $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/settings.tcl
	CHECK_LEVEL=tile CHECK_STAGE=final CHECK_ODB=$(TILE_RESULTS)/6_final.odb CHECK_DEF=$(TILE_RESULTS)/6_final.def CHECK_SETTINGS=$(TILE_WORK)/settings.tcl \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_ODB=$(TILE_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/check_placed.tcl

# the bench at another NUM_DX (design review R7), on a copy of the RTL
BENCH_DX ?= 12
BENCH_DX_WORK = build/bench_dx$(BENCH_DX)
BENCH_FILES = $(shell jq -r '.bench.files[]' designs/ofw_top.json)

bench-dx:
	rm -rf $(BENCH_DX_WORK)
	mkdir -p $(BENCH_DX_WORK)/rtl
	cp rtl/*.sv $(BENCH_DX_WORK)/rtl/
	sed -i 's/parameter int NUM_DX = [0-9]*;/parameter int NUM_DX = $(BENCH_DX);/' $(BENCH_DX_WORK)/rtl/ofw_pkg.sv
	grep -q "NUM_DX = $(BENCH_DX);" $(BENCH_DX_WORK)/rtl/ofw_pkg.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
		--Mdir $(BENCH_DX_WORK)/obj --top-module ofw_tb -o bench \
		tb/models/ICGx1_ASAP7_75t_R.v model/fakeram_256x128.v \
		$(patsubst rtl/%,$(BENCH_DX_WORK)/rtl/%,$(TOP_RTL)) $(BENCH_FILES) > $(BENCH_DX_WORK)/build.log 2>&1
	for run in workload random wake edges; do \
		$(BENCH_DX_WORK)/obj/bench +test=$$run +seed=1 +period_ns=1 > $(BENCH_DX_WORK)/$$run.log 2>&1; \
		grep -v "^- " $(BENCH_DX_WORK)/$$run.log | tail -1 | grep -q "^BENCH PASS" || { echo "NUM_DX $(BENCH_DX): $$run failed"; tail -3 $(BENCH_DX_WORK)/$$run.log; exit 1; }; \
		echo "NUM_DX $(BENCH_DX): $$run passed"; grep FIGURE $(BENCH_DX_WORK)/$$run.log || true; \
	done

# four-state reset run in Icarus, and the same run with gates closed in reset
FOUR_STATE_WORK = build/four_state
FOUR_STATE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define four_state_run
	iverilog -g2012 -o $(1)/run.vvp -s ofw_four_state_tb $(FOUR_STATE_CELLS) model/fakeram_256x128.v \
		$(2) tb/ofw_four_state_tb.sv > $(1)/build.log 2>&1 || { tail -5 $(1)/build.log; exit 1; }
	timeout 600 vvp -n $(1)/run.vvp > $(1)/run.log 2>&1 || { tail -5 $(1)/run.log; exit 1; }
endef

four-state:
	mkdir -p $(FOUR_STATE_WORK)
	$(call four_state_run,$(FOUR_STATE_WORK),$(TOP_RTL))
	tail -2 $(FOUR_STATE_WORK)/run.log
	grep -q "^FOUR STATE PASS" $(FOUR_STATE_WORK)/run.log

four-state-bad:
	rm -rf $(FOUR_STATE_WORK)/bad
	mkdir -p $(FOUR_STATE_WORK)/bad/rtl
	cp rtl/*.sv $(FOUR_STATE_WORK)/bad/rtl/
	sed -i -f tests/cases/four_state_gate_without_reset.sed $(FOUR_STATE_WORK)/bad/rtl/ofw_clock_gate.sv
	! cmp -s rtl/ofw_clock_gate.sv $(FOUR_STATE_WORK)/bad/rtl/ofw_clock_gate.sv
	$(call four_state_run,$(FOUR_STATE_WORK)/bad,$(patsubst rtl/%,$(FOUR_STATE_WORK)/bad/rtl/%,$(TOP_RTL)))
	tail -2 $(FOUR_STATE_WORK)/bad/run.log
	grep -q "^FOUR STATE FAIL" $(FOUR_STATE_WORK)/bad/run.log

# the project's own checks on the final layouts, the hand-off and CI
include $(wildcard make/*.mk)
