# CI, with the tile placed and the top synthesized against its abstract

CI_WORK = build/ci
CI_THREADS = 4
CI_SIGNOFF = signoff run -j 6
CI_OPENROAD = openroad -no_init -no_splash -threads $(CI_THREADS) -exit

.PHONY: ci ci-function-tile ci-function-top ci-layout ci-early-tile ci-early-top ci-reset-ports

# The tile gets a work folder of its own, so that CI in a working copy never
# rewrites the full flow's placement under its clock tree and routing.
ci:
	$(MAKE) --no-print-directory -j 8 TILE_WORK=$(CI_WORK)/ofw_tile FOUR_STATE_WORK=$(CI_WORK)/four_state \
		ci-function-tile ci-function-top four-state four-state-bad ci-layout def-stubs-test def-stubs-test-bad

ci-function-tile:
	$(CI_SIGNOFF) signoff/ofw_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_WORK)/function_tile

ci-function-top:
	$(CI_SIGNOFF) signoff/ofw_top.toml --only lock,design,bench,coverage,mutants --out $(CI_WORK)/function_top

ci-layout:
	$(MAKE) --no-print-directory NUM_CORES=$(CI_THREADS) tile-check-placed tile-check-placed-bad \
		tile-check-floorplan tile-check-floorplan-bad ci-early-tile ci-early-top ci-reset-ports reset-ports-bad

ci-early-tile: $(TILE_RESULTS)/3_place.odb
	$(CI_SIGNOFF) signoff/ofw_tile.toml -D variant=$(TILE_VARIANT) --early $< --out $(CI_WORK)/early_tile

# Views of the placed tile, one corner a session, with parasitics estimated
# from the placement. The early run of the top reads all three corners.
CI_TILE_VIEWS = $(CI_WORK)/tile_views
CI_TILE_VIEW_FILES = $(CI_TILE_VIEWS)/ofw_tile.lef $(CI_TILE_VIEWS)/ofw_tile_slow.lib \
	$(CI_TILE_VIEWS)/ofw_tile_typical.lib $(CI_TILE_VIEWS)/ofw_tile_fast.lib
CI_TILE_VIEW_INPUTS = $(TILE_RESULTS)/3_place.odb flow/ofw_tile/ci_views.tcl constraints/ofw_tile_func.sdc

define ci_tile_view
	mkdir -p $(CI_TILE_VIEWS)
	VIEW_CORNER=$(1) VIEW_DIR=$(CI_TILE_VIEWS) TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_SDC=constraints/ofw_tile_func.sdc \
	$(CI_OPENROAD) flow/ofw_tile/ci_views.tcl > $(CI_TILE_VIEWS)/$(1).log 2>&1 || { tail -20 $(CI_TILE_VIEWS)/$(1).log; exit 1; }
endef

$(CI_TILE_VIEWS)/ofw_tile_slow.lib $(CI_TILE_VIEWS)/ofw_tile.lef &: $(CI_TILE_VIEW_INPUTS)
	$(call ci_tile_view,slow)

$(CI_TILE_VIEWS)/ofw_tile_typical.lib $(CI_TILE_VIEWS)/ofw_tile_fast.lib: $(CI_TILE_VIEWS)/ofw_tile_%.lib: $(CI_TILE_VIEW_INPUTS)
	$(call ci_tile_view,$*)

# top synthesis on those views
CI_TOP_WORK = $(CI_WORK)/ofw_top
CI_TOP_RESULTS = $(CI_TOP_WORK)/results/asap7/ofw_top/base
CI_TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/ofw_top/config.mk WORK_HOME=$(CI_TOP_WORK) TOP_TILE_VIEWS=$(CI_TILE_VIEWS) \
	NUM_CORES=$(CI_THREADS)

$(CI_TOP_WORK)/outline.mk: $(CI_TILE_VIEWS)/ofw_tile.lef flow/ofw_top/outline.tcl flow/ofw_top/plan.tcl
	mkdir -p $(@D)
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef TILE_LEF=$< \
	SRAM_LEF=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef OUTLINE_FILE=$@ \
	$(CI_OPENROAD) flow/ofw_top/outline.tcl

$(CI_TOP_RESULTS)/1_synth.odb: $(CI_TILE_VIEW_FILES) $(CI_TOP_WORK)/outline.mk $(TOP_SYNTH_INPUTS)
	$(CI_TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# reset paths into the sampled ports, on the synthesized top
ci-reset-ports: $(CI_TOP_RESULTS)/1_synth.odb $(CI_TILE_VIEWS)/ofw_tile_slow.lib
	$(MAKE) --no-print-directory reset-ports RESET_PORTS_WORK=$(CI_WORK)/reset_ports \
		RESET_PORTS_NETLIST=$(CI_TOP_RESULTS)/1_2_yosys.v RESET_PORTS_SPEF=none \
		RESET_PORTS_TILE_LIB=$(CI_TILE_VIEWS)/ofw_tile_slow.lib

ci-early-top: $(CI_TOP_RESULTS)/1_synth.odb
	$(CI_SIGNOFF) signoff/ofw_top.toml -D tile_views=$(CI_TILE_VIEWS) --early $(CI_TOP_RESULTS)/1_2_yosys.v \
		--out $(CI_WORK)/early_top

# The DEF stub filter of the block's GDS step on a small case: one stub
# dropped, and the stubs that carry a via, follow a first point or an
# unextended point, or are longer than the half width kept. The bad case
# compares against the input itself and must fail.
.PHONY: def-stubs-test def-stubs-test-bad

def_stubs_run = mkdir -p $(CI_WORK)/def_stubs && cp tests/cases/def_stubs.def $(CI_WORK)/def_stubs/$(1).def && \
	python3 flow/ofw_top/def_stubs.py $(CI_WORK)/def_stubs/$(1).def && diff -u $(2) $(CI_WORK)/def_stubs/$(1).def

def-stubs-test:
	$(call def_stubs_run,good,tests/cases/def_stubs_expected.def)

def-stubs-test-bad:
	! { $(call def_stubs_run,bad,tests/cases/def_stubs.def); }
