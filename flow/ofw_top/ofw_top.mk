# ofw_top targets, included by the project Makefile

TOP_WORK = build/ofw_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/ofw_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/ofw_top/base
TOP_STAMPS = $(TOP_WORK)/stamps

# The database that is signed off and handed off: the ECO stage's result
# (runs/top_eco.rst)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/ofw_top/eco
TOP_FINAL = $(TOP_ECO_RESULTS)
TOP_VIEWS = $(TILE_VIEWS)
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ofw_top/config.mk WORK_HOME=$(TOP_WORK) TOP_TILE_VIEWS=$(TOP_VIEWS) \
	TILE_GDS=$(TILE_RESULTS)/6_final.gds
TOP_GRT_ITERATIONS ?= 50
TOP_THREADS = 12
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

TOP_RTL = $(shell jq -r '.files[]' designs/ofw_top.json)
TOP_SYNTH_INPUTS = flow/ofw_top/config.mk flow/ofw_top/synth.mk designs/ofw_top.json \
	$(TOP_RTL) constraints/ofw_top_func.sdc
TOP_FLOORPLAN_INPUTS = flow/ofw_top/floorplan.mk flow/ofw_top/plan.tcl flow/ofw_top/floorplan.tcl \
	flow/ofw_top/macros.tcl flow/ofw_top/pdn.tcl flow/ofw_top/pins.tcl flow/ofw_top/free_test_inputs.tcl \
	flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = flow/ofw_top/place.mk flow/ofw_top/global_place_post.tcl flow/ofw_top/scan_stitch.tcl \
	flow/ofw_top/scan_procs.tcl flow/ofw_top/clock_foot.tcl flow/ofw_top/post_place.tcl
TOP_CTS_INPUTS = flow/ofw_top/cts.mk flow/ofw_top/cts_setup.tcl flow/ofw_top/cts_repair.tcl flow/ofw_top/scan_procs.tcl flow/ofw_top/cts_balance.tcl \
	flow/ofw_top/free_test_inputs.tcl flow/ofw_top/stage_report.tcl constraints/ofw_top_func.sdc
TOP_ROUTE_INPUTS = flow/ofw_top/route.mk flow/ofw_top/route_layers.tcl flow/ofw_top/global_route_report.tcl \
	flow/ofw_top/stage_report.tcl
TOP_FINAL_INPUTS = flow/ofw_top/route.mk flow/ofw_top/final_layers.tcl flow/ofw_top/final_report.tcl \
	flow/ofw_top/stage_report.tcl $(TILE_RESULTS)/6_final.gds

.PHONY: top-synth top-floorplan top-place top-grt top-cts top-route top-final top-early top-cells \
	top-check-floorplan top-check-floorplan-bad top-check-final

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-grt: $(TOP_WORK)/grt/ofw_top_grt.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_STAMPS)/synth: FORCE
	@$(call update_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan: FORCE
	@$(call update_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place: FORCE
	@$(call update_stamp,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/cts: FORCE
	@$(call update_stamp,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/route: FORCE
	@$(call update_stamp,$(TOP_ROUTE_INPUTS))

# The routed tile's GDS is hashed too, so it must exist first.
$(TOP_STAMPS)/final: $(TILE_RESULTS)/6_final.gds FORCE
	@$(call update_stamp,$(TOP_FINAL_INPUTS))

# The top follows the digest of the routed tile's views, so that a tile run
# that leaves them as they were starts nothing here.
$(TOP_STAMPS)/tile: $(TILE_VIEW_FILES) FORCE
	@$(call update_stamp,$(TILE_VIEW_FILES))

$(TOP_WORK)/outline.mk: $(TOP_STAMPS)/tile flow/ofw_top/outline.tcl flow/ofw_top/plan.tcl
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef TILE_LEF=$(TOP_VIEWS)/ofw_tile.lef \
	SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef OUTLINE_FILE=$@ \
	$(TOP_OPENROAD) flow/ofw_top/outline.tcl

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth $(TOP_STAMPS)/tile $(TOP_WORK)/outline.mk
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan $(TOP_WORK)/outline.mk
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	$(TOP_ORFS) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final
	$(TOP_ORFS) do-finish do-gds

# cells by module, from synthesis with the hierarchy kept
top-cells: $(TOP_RESULTS)/1_synth.odb
	sed -n '/=== design hierarchy ===/,/^$$/p' $(TOP_REPORTS)/synth_stat.txt | grep -v ofw_clock_gate

# global route after placement, congestion over the SRAM row
$(TOP_WORK)/grt/ofw_top_grt.odb: $(TOP_RESULTS)/3_place.odb flow/ofw_top/global_route.tcl flow/ofw_top/plan.tcl
	mkdir -p $(TOP_WORK)/grt
	PLACED_ODB=$< PLACED_SDC=constraints/ofw_top_func.sdc GRT_DIR=$(TOP_WORK)/grt TOP_SCRIPTS=flow/ofw_top \
	TILE_SLOW_LIB=$(TOP_VIEWS)/ofw_tile_slow.lib GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -gui flow/ofw_top/global_route.tcl < /dev/null \
		> $(TOP_WORK)/grt/global_route.log 2>&1 || { tail -20 $(TOP_WORK)/grt/global_route.log; exit 1; }
	test -f $@

top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/ofw_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff_early_top

# Floorplan and scan targets, and the same check on copies that each case
# under tests/cases makes bad. Every case must fail.
$(TOP_WORK)/settings.tcl: flow/ofw_top/config.mk $(TOP_STAMPS)/floorplan $(TOP_STAMPS)/place
	$(TOP_ORFS) vars > /dev/null
	cp $(TOP_WORK)/objects/asap7/ofw_top/base/vars.tcl $@

top-check-floorplan: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/settings.tcl
	CHECK_LEVEL=top CHECK_ODB=$< CHECK_SETTINGS=$(TOP_WORK)/settings.tcl \
	$(TOP_OPENROAD) scripts/check_floorplan.tcl

top-check-floorplan-bad: $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/settings.tcl
	mkdir -p $(TOP_WORK)/cases
	for case in tests/cases/check_floorplan_top_*.tcl; do \
		name=$$(basename $$case .tcl); \
		IN_ODB=$< OUT_ODB=$(TOP_WORK)/cases/$$name.odb OUT_SETTINGS=$(TOP_WORK)/cases/$$name.settings.tcl \
		$(TOP_OPENROAD) $$case > $(TOP_WORK)/cases/$$name.log 2>&1 || { echo "$$name: no bad input made"; exit 1; }; \
		CHECK_LEVEL=top CHECK_ODB=$(TOP_WORK)/cases/$$name.odb \
		CHECK_SETTINGS="$(TOP_WORK)/settings.tcl $(TOP_WORK)/cases/$$name.settings.tcl" \
		$(TOP_OPENROAD) scripts/check_floorplan.tcl >> $(TOP_WORK)/cases/$$name.log 2>&1 && \
			{ echo "$$name: the check passed a bad input"; exit 1; }; \
		grep -q "^check_floorplan: FAIL, " $(TOP_WORK)/cases/$$name.log || \
			{ echo "$$name: the check stopped without a verdict"; tail -5 $(TOP_WORK)/cases/$$name.log; exit 1; }; \
		echo "$$name: failed as expected"; grep "^check_floorplan: FAIL" $(TOP_WORK)/cases/$$name.log; \
	done

# the same checks on the final layout
top-check-final: $(TOP_FINAL)/6_final.gds $(TOP_WORK)/settings.tcl
	CHECK_LEVEL=top CHECK_STAGE=final CHECK_ODB=$(TOP_FINAL)/6_final.odb CHECK_DEF=$(TOP_FINAL)/6_final.def CHECK_SETTINGS=$(TOP_WORK)/settings.tcl \
	$(TOP_OPENROAD) scripts/check_floorplan.tcl
	CHECK_ODB=$(TOP_FINAL)/6_final.odb $(TOP_OPENROAD) scripts/check_placed.tcl

# ECO on the routed top, in a variant of its own that starts from the final
# database, its SDC and SPEF, and ends with the flow's report and GDS
.PHONY: top-eco

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_STAMPS)/eco: FORCE
	@$(call update_stamp,flow/ofw_top/eco.tcl flow/ofw_top/eco_clock.tcl flow/ofw_top/sram_keepout.tcl flow/ofw_top/free_test_inputs.tcl \
		flow/ofw_top/route_layers.tcl constraints/ofw_top_func.sdc)

$(TOP_STAMPS)/eco_finish: FORCE
	@$(call update_stamp,flow/ofw_top/eco_finish.tcl flow/ofw_top/eco_route.tcl flow/ofw_top/sram_keepout.tcl)

$(TOP_STAMPS)/eco_timing: FORCE
	@$(call update_stamp,flow/ofw_top/eco_timing.tcl flow/ofw_top/eco_route.tcl flow/ofw_top/sram_keepout.tcl \
		flow/ofw_top/free_test_inputs.tcl flow/ofw_top/route_layers.tcl constraints/ofw_top_func.sdc)

# The ECO also times the typical corner, at which sign-off judges hold too:
# on the clean build a port register missed hold by 19.2 ps at TT and by
# 6.9 at SS, after the ECO had repaired SS and FF only. The platform's list
# is named for the flow's make, which defines it.
TOP_ECO_CORNERS = CORNERS="slow typical fast" \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_VIEWS)/ofw_tile_typical.lib $$(SRAM_LIB)'

# edits and the full route
$(TOP_ECO_RESULTS)/6_eco_routed.odb: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/ofw_top/eco
	for file in 6_final.odb 6_final.sdc 6_final.spef; do \
		cp $(TOP_RESULTS)/$$file $(TOP_ECO_RESULTS)/$$(echo $$file | sed 's/6_final/6_eco_start/'); \
	done
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_ECO_RESULTS)/
	rm -f $@
	$(TOP_ORFS) FLOW_VARIANT=eco $(TOP_ECO_CORNERS) run RUN_SCRIPT=flow/ofw_top/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $@

# violations left
$(TOP_ECO_RESULTS)/6_eco_clean.odb: $(TOP_ECO_RESULTS)/6_eco_routed.odb $(TOP_STAMPS)/eco_finish
	rm -f $@
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/ofw_top/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish
	test -f $@

$(TOP_STAMPS)/eco_vt: FORCE
	@$(call update_stamp,flow/ofw_top/eco_vt.tcl flow/ofw_top/eco_clock.tcl flow/ofw_top/free_test_inputs.tcl constraints/ofw_top_func.sdc)

# repair on the extracted block, full route, keep-outs off, fill; the script
# writes the flow's 6_1_fill name, which the threshold-voltage round takes
$(TOP_ECO_RESULTS)/6_eco_timed.odb: $(TOP_ECO_RESULTS)/6_eco_clean.odb $(TOP_STAMPS)/eco_timing
	rm -f $@ $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco $(TOP_ECO_CORNERS) run RUN_SCRIPT=flow/ofw_top/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing
	mv $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_eco_timed.sdc
	mv $(TOP_ECO_RESULTS)/6_1_fill.odb $@

# threshold-voltage swaps on the routed block, without routing, timed with
# the timing round's extraction of it
$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_eco_timed.odb $(TOP_STAMPS)/eco_vt
	rm -f $@
	$(TOP_ORFS) FLOW_VARIANT=eco $(TOP_ECO_CORNERS) run RUN_SCRIPT=flow/ofw_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt
	test -f $@

$(TOP_STAMPS)/eco_gds: FORCE
	@$(call update_stamp,flow/ofw_top/def_stubs.py)

# The DEF loses the router's zero-extension stubs before it is streamed to
# GDS (flow/ofw_top/def_stubs.py says why).
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_STAMPS)/eco_gds
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	python3 flow/ofw_top/def_stubs.py $(TOP_ECO_RESULTS)/6_final.def
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds

# picture of the routed top
top-image: $(TOP_WORK)/ofw_top_final.png

# The picture is drawn 600 pixels wide and kept at 450 and 48 colours.
$(TOP_WORK)/ofw_top_final.png: $(TOP_FINAL)/6_final.gds flow/ofw_top/image.tcl
	TOP_ODB=$(TOP_FINAL)/6_final.odb TOP_IMAGE=$(TOP_WORK)/ofw_top_final_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui flow/ofw_top/image.tcl < /dev/null
	convert $(TOP_WORK)/ofw_top_final_full.png -resize 450x -colors 48 PNG8:$@
