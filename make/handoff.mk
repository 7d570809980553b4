# Hand-off views of both hardened levels for the chip top, and their checks

# Databases and reports by make variable, so that copies can stand in
HANDOFF_WORK ?= build/handoff
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_TILE_SIGNOFF ?= build/signoff/ofw_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/ofw_top
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_CONFIGS ?= signoff
HANDOFF_THREADS = 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_SCRATCH = $(HANDOFF_WORK)/work

HANDOFF_LEVELS = ofw_tile ofw_top
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
# sign-off reads one extraction at SS, TT and FF, since ASAP7 has one RC set
HANDOFF_SPEF_CORNERS = slow typical fast

HANDOFF_RESULTS_ofw_tile = $(HANDOFF_TILE_RESULTS)
HANDOFF_RESULTS_ofw_top = $(HANDOFF_TOP_RESULTS)
HANDOFF_SIGNOFF_ofw_tile = $(HANDOFF_TILE_SIGNOFF)
HANDOFF_SIGNOFF_ofw_top = $(HANDOFF_TOP_SIGNOFF)
handoff_macros = $(if $(filter ofw_top,$(1)),$(HANDOFF_TILE_VIEWS)/ofw_tile_$(2).lib $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib)

handoff_files = $(addprefix $(HANDOFF_WORK)/$(1)/$(1),.gds .lef .v _powered.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner)_min.lib) \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)) _clocks.tsv)

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-integration handoff-liberty handoff-pin-table

handoff: handoff-tile handoff-top
handoff-tile: $(HANDOFF_WORK)/ofw_tile/MANIFEST
handoff-top: $(HANDOFF_WORK)/ofw_top/MANIFEST

# views.tcl sources the timing script that both levels share
$(TILE_VIEW_FILES): flow/common/timing_view.tcl

define handoff_copy
	mkdir -p $(@D)
	test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	cp $(1) $@
endef

define handoff_run
	$(1) > $(2) 2>&1 || { tail -5 $(2); rm -f $@; exit 1; }
endef

# layout, netlists and parasitics of a level
define handoff_level_rules
$(HANDOFF_WORK)/$(1)/$(1).gds: $(HANDOFF_RESULTS_$(1))/6_final.gds
	$$(call handoff_copy,$$<)

$(HANDOFF_WORK)/$(1)/$(1).v: $(HANDOFF_RESULTS_$(1))/6_final.gds
	$$(call handoff_copy,$(HANDOFF_RESULTS_$(1))/6_final.v)

$(HANDOFF_WORK)/$(1)/$(1)_%.spef: $(HANDOFF_RESULTS_$(1))/6_final.gds
	$$(call handoff_copy,$(HANDOFF_RESULTS_$(1))/6_final.spef)

$(HANDOFF_WORK)/$(1)/$(1)_powered.v: $(HANDOFF_RESULTS_$(1))/6_final.gds scripts/handoff_netlist.tcl
	mkdir -p $$(@D) $(HANDOFF_SCRATCH)/$(1)
	$$(call handoff_run,HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_OUT_NETLIST=$$@ \
		$(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl,$(HANDOFF_SCRATCH)/$(1)/netlist.log)

$(HANDOFF_WORK)/$(1)/$(1)_clocks.tsv: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(1)_$(mode)_$(corner).sdc))
	{ printf "level\tmode\tcorner\tclock\treference register\tearly_ps\tlate_ps\tmean_ps\n"; \
	  cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SCRATCH)/$(1)/$(1)_$(mode)_$(corner).clocks)); } > $$@
endef

# Constraints of a mode at a corner with the clock arrivals as numbers, and
# the routed netlist's port slacks
define handoff_sdc_rules
$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_$(3).clocks \
		$(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_$(3).ports &: \
		$(HANDOFF_RESULTS_$(1))/6_final.gds $(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc scripts/handoff_sdc.tcl $(call handoff_macros,$(1),$(3))
	mkdir -p $(HANDOFF_WORK)/$(1) $(HANDOFF_SCRATCH)/$(1)
	$$(call handoff_run,HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS)/$(1)_$(2).sdc HANDOFF_WORK=$(HANDOFF_SCRATCH)/$(1) \
		HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
		HANDOFF_MACRO_LIBS="$(call handoff_macros,$(1),$(3))" HANDOFF_OUT_SDC=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).sdc \
		HANDOFF_OUT_CLOCKS=$(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_$(3).clocks \
		HANDOFF_OUT_PORTS=$(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_$(3).ports \
		$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,$(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_$(3)_sdc.log)
endef

# Timing model of a corner and its twin for min analysis. The tile's model
# as write_timing_model writes it must be the view the top was built with.
define handoff_liberty_rules
$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)/$(1)_$(2)_min.lib &: $(HANDOFF_WORK)/$(1)/$(1)_func_$(2).sdc \
		scripts/handoff_liberty.tcl $(call handoff_macros,$(1),$(2))
	$$(call handoff_run,HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS_$(1))/6_final.spef \
		HANDOFF_MACRO_LIBS="$(call handoff_macros,$(1),$(2))" HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1)_func_$(2).sdc \
		HANDOFF_WORK=$(HANDOFF_SCRATCH)/$(1) \
		HANDOFF_NOMINAL_LIB=$(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_nominal.lib \
		HANDOFF_OUT_LIB=$(HANDOFF_WORK)/$(1)/$(1)_$(2).lib HANDOFF_OUT_MIN_LIB=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_min.lib \
		$(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl,$(HANDOFF_SCRATCH)/$(1)/$(1)_$(2)_liberty.log)
	$(if $(filter ofw_tile,$(1)),$(call handoff_same_tile_view,$(2)))
endef

define handoff_same_tile_view
	cmp -s $(HANDOFF_SCRATCH)/ofw_tile/ofw_tile_$(1)_nominal.lib $(HANDOFF_TILE_VIEWS)/ofw_tile_$(1).lib \
		|| { echo "handoff: the nominal ofw_tile_$(1) model is not the view in $(HANDOFF_TILE_VIEWS) that the top was built with"; \
		rm -f $(HANDOFF_WORK)/ofw_tile/ofw_tile_$(1).lib $(HANDOFF_WORK)/ofw_tile/ofw_tile_$(1)_min.lib; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rules,$(level),$(corner)))))

# abstracts
$(HANDOFF_WORK)/ofw_tile/ofw_tile.lef: $(HANDOFF_TILE_RESULTS)/6_final.gds flow/ofw_tile/handoff_lef.tcl $(HANDOFF_TILE_VIEWS)/ofw_tile.lef
	mkdir -p $(@D) $(HANDOFF_SCRATCH)/ofw_tile
	$(call handoff_run,TILE_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb TILE_VIEW_LEF=$(HANDOFF_TILE_VIEWS)/ofw_tile.lef LEF_FILE=$@ \
		$(HANDOFF_OPENROAD) flow/ofw_tile/handoff_lef.tcl,$(HANDOFF_SCRATCH)/ofw_tile/lef.log)

$(HANDOFF_WORK)/ofw_top/ofw_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.gds flow/ofw_top/handoff_lef.tcl flow/ofw_top/plan.tcl
	mkdir -p $(@D) $(HANDOFF_SCRATCH)/ofw_top
	$(call handoff_run,TOP_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb LEF_FILE=$@ \
		$(HANDOFF_OPENROAD) flow/ofw_top/handoff_lef.tcl,$(HANDOFF_SCRATCH)/ofw_top/lef.log)

# Manifest of a level: every file with its source and SHA-256
handoff_commit = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with local changes')

define handoff_manifest
	{ \
	echo "Generated by make handoff (make/handoff.mk), not edited by hand."; \
	echo "$(1) hand-off views from commit $(handoff_commit), database $(2)/6_final.odb."; \
	echo ""; \
	printf "%-64s  %-22s  %s\n" sha256 file source; \
	for file in $(notdir $(call handoff_files,$(1))); do \
	  case $$file in \
	    *.gds) source="copy of $(2)/6_final.gds$(if $(filter ofw_top,$(1)),, which contains ofw_tile)";; \
	    *_powered.v) source="write_verilog -include_pwr_gnd of $(2)/6_final.odb, fill and taps left out (scripts/handoff_netlist.tcl)";; \
	    *.v) source="copy of $(2)/6_final.v";; \
	    *.lef) source="$(handoff_lef_source_$(1))";; \
	    *_min.lib) source="twin of the model for min analysis, earliest output arrivals (scripts/handoff_liberty.tcl)";; \
	    *.lib) source="write_timing_model on $(2)/6_final.odb and .spef with one corner's libraries and the SDC less set_driving_cell, arcs measured again with the derates (scripts/handoff_liberty.tcl)";; \
	    *.spef) source="copy of $(2)/6_final.spef, the one ASAP7 extraction that sign-off reads at SS, TT and FF";; \
	    *.sdc) source="scripts/handoff_sdc.tcl on $(HANDOFF_CONSTRAINTS)/$${file%_*}.sdc and $(2)/6_final.odb, clock arrivals as numbers";; \
	    *_clocks.tsv) source="clock arrivals that the SDC files count from (scripts/handoff_sdc.tcl)";; \
	  esac; \
	  printf "%-64s  %-22s  %s\n" "$$(sha256sum $(@D)/$$file | cut -c1-64)" "$$file" "$$source"; \
	done; \
	} > $@.tmp
	mv $@.tmp $@
endef
handoff_lef_source_ofw_tile = write_abstract_lef of $(HANDOFF_TILE_RESULTS)/6_final.odb, M1 to M6 obstructed, outline and pins as in $(HANDOFF_TILE_VIEWS)/ofw_tile.lef (flow/ofw_tile/handoff_lef.tcl)
handoff_lef_source_ofw_top = $(HANDOFF_TOP_RESULTS)/6_final.odb cut to the L, M1 to M7 obstructed, M8 straps, supply pins on M9 (flow/ofw_top/handoff_lef.tcl)

$(HANDOFF_WORK)/ofw_tile/MANIFEST: $(call handoff_files,ofw_tile)
	$(call handoff_manifest,ofw_tile,$(HANDOFF_TILE_RESULTS))

$(HANDOFF_WORK)/ofw_top/MANIFEST: $(call handoff_files,ofw_top)
	$(call handoff_manifest,ofw_top,$(HANDOFF_TOP_RESULTS))

# The block's LEF on a chip top with a stand-in microcontroller in the
# notch, and its GDS with the tile's, each also on the bad inputs under
# tests/cases, which must fail.
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_LAYER_MAP = $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
HANDOFF_INTEGRATION = TECH_LEF=$(HANDOFF_TECH_LEF) BLOCK_LEF=$(HANDOFF_WORK)/ofw_top/ofw_top.lef \
	$(HANDOFF_OPENROAD) scripts/check_integration.tcl
HANDOFF_INTEGRATION_GDS = $(HANDOFF_PYTHON) scripts/check_integration.py --block-gds $(HANDOFF_WORK)/ofw_top/ofw_top.gds \
	--tile-gds $(HANDOFF_WORK)/ofw_tile/ofw_tile.gds --block-lef $(HANDOFF_WORK)/ofw_top/ofw_top.lef --layer-map $(HANDOFF_LAYER_MAP)
HANDOFF_INTEGRATION_LOGS = $(HANDOFF_SCRATCH)/integration

handoff-integration: $(HANDOFF_WORK)/ofw_top/ofw_top.lef $(HANDOFF_WORK)/ofw_top/ofw_top.gds $(HANDOFF_WORK)/ofw_tile/ofw_tile.gds
	mkdir -p $(HANDOFF_INTEGRATION_LOGS)
	CHECK_WORK=$(HANDOFF_INTEGRATION_LOGS)/good $(HANDOFF_INTEGRATION) > $(HANDOFF_INTEGRATION_LOGS)/good.log 2>&1 \
		|| { grep "^check_integration" $(HANDOFF_INTEGRATION_LOGS)/good.log || tail -5 $(HANDOFF_INTEGRATION_LOGS)/good.log; exit 1; }
	grep "^check_integration: PASS" $(HANDOFF_INTEGRATION_LOGS)/good.log
	$(HANDOFF_INTEGRATION_GDS) > $(HANDOFF_INTEGRATION_LOGS)/gds.log 2>&1 || { cat $(HANDOFF_INTEGRATION_LOGS)/gds.log; exit 1; }
	cat $(HANDOFF_INTEGRATION_LOGS)/gds.log
	for case in tests/cases/check_integration_*.tcl; do \
		name=$$(basename $$case .tcl); \
		CHECK_CASE=$$case CHECK_WORK=$(HANDOFF_INTEGRATION_LOGS)/$$name $(HANDOFF_INTEGRATION) \
			> $(HANDOFF_INTEGRATION_LOGS)/$$name.log 2>&1 && { echo "$$name: the check passed a bad input"; exit 1; }; \
		grep -q "^check_integration: FAIL, " $(HANDOFF_INTEGRATION_LOGS)/$$name.log \
			|| { echo "$$name: the check stopped without a verdict"; tail -5 $(HANDOFF_INTEGRATION_LOGS)/$$name.log; exit 1; }; \
		echo "$$name: failed as expected"; grep "^check_integration: FAIL" $(HANDOFF_INTEGRATION_LOGS)/$$name.log | head -3; \
	done
	for case in tests/cases/check_integration_gds_*.py; do \
		name=$$(basename $$case .py); \
		$(HANDOFF_INTEGRATION_GDS) --case $$case > $(HANDOFF_INTEGRATION_LOGS)/$$name.log 2>&1 \
			&& { echo "$$name: the check passed a bad input"; exit 1; }; \
		grep -q "^check_integration_gds: FAIL, " $(HANDOFF_INTEGRATION_LOGS)/$$name.log \
			|| { echo "$$name: the check stopped without a verdict"; tail -5 $(HANDOFF_INTEGRATION_LOGS)/$$name.log; exit 1; }; \
		echo "$$name: failed as expected"; grep "^check_integration_gds: FAIL" $(HANDOFF_INTEGRATION_LOGS)/$$name.log | head -3; \
	done

# pin table of the block's LEF, for the integration notes
handoff-pin-table: $(HANDOFF_WORK)/ofw_top/ofw_top.lef scripts/handoff_pin_table.tcl
	mkdir -p $(HANDOFF_SCRATCH)
	TECH_LEF=$(HANDOFF_TECH_LEF) BLOCK_LEF=$< PIN_TABLE=$(HANDOFF_SCRATCH)/ofw_top_pins.rst \
		$(HANDOFF_OPENROAD) scripts/handoff_pin_table.tcl > $(HANDOFF_SCRATCH)/pin_table.log 2>&1 \
		|| { tail -5 $(HANDOFF_SCRATCH)/pin_table.log; exit 1; }
	tail -1 $(HANDOFF_SCRATCH)/pin_table.log

# Port timing of each level's models against sign-off's reports, and again
# on models that each bad input under tests/cases has changed
handoff_liberty_check = python3 scripts/check_liberty_ports.py --level $(1) --handoff $(HANDOFF_WORK)/$(1) \
	--config $(HANDOFF_CONFIGS)/$(1).toml --signoff $(HANDOFF_SIGNOFF_$(1))/timing --routed $(HANDOFF_SCRATCH)/$(1)
handoff_liberty_cases = $(wildcard tests/cases/check_liberty_*.awk)
handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner)_min.lib)

define handoff_liberty_good
	$(call handoff_liberty_check,$(1)) --work $(HANDOFF_SCRATCH)/liberty/good --table $(HANDOFF_SCRATCH)/liberty/$(1).rst \
		> $(HANDOFF_SCRATCH)/liberty/$(1).log 2>&1 || { tail -5 $(HANDOFF_SCRATCH)/liberty/$(1).log; exit 1; }
	tail -1 $(HANDOFF_SCRATCH)/liberty/$(1).log

endef

define handoff_liberty_bad
	mkdir -p $(HANDOFF_SCRATCH)/liberty/$(2)/$(1)
	for model in $(call handoff_models,$(1)); do \
		awk -f $(3) $(HANDOFF_WORK)/$(1)/$$model > $(HANDOFF_SCRATCH)/liberty/$(2)/$(1)/$$model || exit 1; \
		! cmp -s $(HANDOFF_WORK)/$(1)/$$model $(HANDOFF_SCRATCH)/liberty/$(2)/$(1)/$$model || { echo "$(2): $$model unchanged"; exit 1; }; \
	done
	$(call handoff_liberty_check,$(1)) --work $(HANDOFF_SCRATCH)/liberty/$(2)/$(1) \
		--liberty "$(HANDOFF_SCRATCH)/liberty/$(2)/$(1)/$(1)_{corner}.lib" > $(HANDOFF_SCRATCH)/liberty/$(2)/$(1).log 2>&1 \
		&& { echo "$(2): the check passed a bad $(1) model"; exit 1; } || true
	grep -q "^check_liberty_ports: FAIL, " $(HANDOFF_SCRATCH)/liberty/$(2)/$(1).log \
		|| { echo "$(2): the check stopped without a verdict"; tail -5 $(HANDOFF_SCRATCH)/liberty/$(2)/$(1).log; exit 1; }
	echo "$(2), $(1): failed as expected"; grep "^check_liberty_ports: FAIL, " $(HANDOFF_SCRATCH)/liberty/$(2)/$(1).log

endef

handoff-liberty: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)/MANIFEST)
	mkdir -p $(HANDOFF_SCRATCH)/liberty/good
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_liberty_good,$(level)))
	$(foreach case,$(handoff_liberty_cases),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_liberty_bad,$(level),$(basename $(notdir $(case))),$(case))))

handoff-check: handoff-integration handoff-liberty
