# Hand-off views of both hardened levels for the chip top, and their check

HANDOFF_WORK ?= build/handoff
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TILE_VIEWS ?= $(TOP_VIEWS)
HANDOFF_THREADS = 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7

HANDOFF_TILE = $(HANDOFF_WORK)/ofw_tile
HANDOFF_TOP = $(HANDOFF_WORK)/ofw_top
HANDOFF_SCRATCH = $(HANDOFF_WORK)/work

handoff_files = $(addprefix $(HANDOFF_WORK)/$(1)/$(1),.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)
HANDOFF_TILE_FILES = $(call handoff_files,ofw_tile)
HANDOFF_TOP_FILES = $(call handoff_files,ofw_top)

.PHONY: handoff handoff-tile handoff-top handoff-check

handoff: handoff-tile handoff-top
handoff-tile: $(HANDOFF_TILE)/MANIFEST
handoff-top: $(HANDOFF_TOP)/MANIFEST

# views.tcl sources the timing script that both levels share
$(TILE_VIEW_FILES): flow/common/timing_view.tcl

# layout, netlist and parasitics as routed
define handoff_copy
	mkdir -p $(@D)
	test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	cp $(1) $@
endef

$(HANDOFF_TILE)/ofw_tile.gds: $(HANDOFF_TILE_RESULTS)/6_final.gds
	$(call handoff_copy,$<)

$(HANDOFF_TILE)/ofw_tile.v: $(HANDOFF_TILE_RESULTS)/6_final.gds
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.v)

$(HANDOFF_TILE)/ofw_tile.spef: $(HANDOFF_TILE_RESULTS)/6_final.gds
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.spef)

$(HANDOFF_TOP)/ofw_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/ofw_top.v: $(HANDOFF_TOP_RESULTS)/6_final.gds
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.v)

$(HANDOFF_TOP)/ofw_top.spef: $(HANDOFF_TOP_RESULTS)/6_final.gds
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.spef)

# Constraints by mode as delivered. The flow's 6_final.sdc is not handed
# off, because the flow frees test_mode and scan_en to repair both states.
$(HANDOFF_TILE)/ofw_tile_%.sdc: constraints/ofw_tile_%.sdc
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/ofw_top_%.sdc: constraints/ofw_top_%.sdc
	$(call handoff_copy,$<)

# abstracts
$(HANDOFF_TILE)/ofw_tile.lef: $(HANDOFF_TILE_RESULTS)/6_final.gds flow/ofw_tile/handoff_lef.tcl
	mkdir -p $(@D) $(HANDOFF_SCRATCH)
	TILE_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb LEF_FILE=$@ $(HANDOFF_OPENROAD) flow/ofw_tile/handoff_lef.tcl \
		> $(HANDOFF_SCRATCH)/ofw_tile_lef.log 2>&1 || { tail -5 $(HANDOFF_SCRATCH)/ofw_tile_lef.log; rm -f $@; exit 1; }

$(HANDOFF_TOP)/ofw_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.gds flow/ofw_top/handoff_lef.tcl flow/ofw_top/plan.tcl
	mkdir -p $(@D) $(HANDOFF_SCRATCH)
	TOP_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb LEF_FILE=$@ $(HANDOFF_OPENROAD) flow/ofw_top/handoff_lef.tcl \
		> $(HANDOFF_SCRATCH)/ofw_top_lef.log 2>&1 || { tail -5 $(HANDOFF_SCRATCH)/ofw_top_lef.log; rm -f $@; exit 1; }

# Timing models, one corner a session. The tile's must equal the views that
# the top was built and timed with, or the two levels' models disagree.
$(HANDOFF_TILE)/ofw_tile_slow.lib $(HANDOFF_TILE)/ofw_tile_fast.lib &: $(HANDOFF_TILE_RESULTS)/6_final.gds \
		flow/ofw_tile/views.tcl flow/common/timing_view.tcl constraints/ofw_tile_func.sdc \
		$(HANDOFF_TILE_VIEWS)/ofw_tile_slow.lib $(HANDOFF_TILE_VIEWS)/ofw_tile_fast.lib
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_SCRATCH)/ofw_tile
	for corner in slow fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_SCRATCH)/ofw_tile TILE_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb \
		TILE_SPEF=$(HANDOFF_TILE_RESULTS)/6_final.spef TILE_SDC=constraints/ofw_tile_func.sdc \
		$(HANDOFF_OPENROAD) flow/ofw_tile/views.tcl > $(HANDOFF_SCRATCH)/ofw_tile/$$corner.log 2>&1 \
			|| { tail -5 $(HANDOFF_SCRATCH)/ofw_tile/$$corner.log; exit 1; }; \
		cmp -s $(HANDOFF_SCRATCH)/ofw_tile/ofw_tile_$$corner.lib $(HANDOFF_TILE_VIEWS)/ofw_tile_$$corner.lib \
			|| { echo "handoff: ofw_tile_$$corner.lib differs from $(HANDOFF_TILE_VIEWS), which the top was built with"; exit 1; }; \
		cp $(HANDOFF_SCRATCH)/ofw_tile/ofw_tile_$$corner.lib $(HANDOFF_TILE)/; \
	done

$(HANDOFF_TOP)/ofw_top_slow.lib $(HANDOFF_TOP)/ofw_top_fast.lib &: $(HANDOFF_TOP_RESULTS)/6_final.gds \
		flow/ofw_top/views.tcl flow/common/timing_view.tcl constraints/ofw_top_func.sdc \
		$(HANDOFF_TILE_VIEWS)/ofw_tile_slow.lib $(HANDOFF_TILE_VIEWS)/ofw_tile_fast.lib
	test -f $(HANDOFF_TOP_RESULTS)/6_final.spef \
		|| { echo "handoff: no $(HANDOFF_TOP_RESULTS)/6_final.spef, the block's timing model needs the extracted top"; exit 1; }
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_SCRATCH)/ofw_top
	for corner in slow fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_SCRATCH)/ofw_top TOP_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
		TOP_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef TOP_SDC=constraints/ofw_top_func.sdc TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
		$(HANDOFF_OPENROAD) flow/ofw_top/views.tcl > $(HANDOFF_SCRATCH)/ofw_top/$$corner.log 2>&1 \
			|| { tail -5 $(HANDOFF_SCRATCH)/ofw_top/$$corner.log; exit 1; }; \
		cp $(HANDOFF_SCRATCH)/ofw_top/ofw_top_$$corner.lib $(HANDOFF_TOP)/; \
	done

# manifest of a level, with the notes on its LEF and its timing models
handoff_lef_note_ofw_tile = obstructed on M1 to M6 (flow/ofw_tile/handoff_lef.tcl)
handoff_lef_note_ofw_top = each layer obstructed over the L and nothing in the notch (flow/ofw_top/handoff_lef.tcl)
handoff_lib_note_ofw_tile = that corner's cells (flow/ofw_tile/views.tcl), equal to $(HANDOFF_TILE_VIEWS)
handoff_lib_note_ofw_top = that corner's cells, ofw_tile and fakeram_256x128 (flow/ofw_top/views.tcl)

define handoff_manifest
	{ \
	echo "Generated by make handoff, not edited by hand."; \
	echo ""; \
	echo "$(1) hand-off views from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')."; \
	echo ""; \
	echo "$(1).gds        copy of $(2)/6_final.gds"; \
	echo "$(1).lef        write_abstract_lef of $(2)/6_final.odb, $(handoff_lef_note_$(1))"; \
	echo "$(1)_slow.lib   write_timing_model at SS, $(handoff_lib_note_$(1))"; \
	echo "$(1)_fast.lib   write_timing_model at FF, $(handoff_lib_note_$(1))"; \
	echo "$(1).v          copy of $(2)/6_final.v"; \
	echo "$(1).spef       copy of $(2)/6_final.spef"; \
	echo "$(1)_func.sdc   copy of constraints/$(1)_func.sdc, functional mode"; \
	echo "$(1)_shift.sdc  copy of constraints/$(1)_shift.sdc, scan shift at 100 MHz"; \
	echo ""; \
	echo "The timing models are written from the functional constraints without"; \
	echo "set_driving_cell, with the clocks propagated through the routed tree and"; \
	echo "the extracted parasitics, in one session a corner. Both SDC files source"; \
	echo "/opt/signoff/sdc.tcl for at_mean_arrival. The flow's own 6_final.sdc is"; \
	echo "left out, because it frees test_mode and scan_en."; \
	echo ""; \
	cd $(@D) && sha256sum $(notdir $(call handoff_files,$(1))); \
	} > $@.tmp
	mv $@.tmp $@
endef

$(HANDOFF_TILE)/MANIFEST: $(HANDOFF_TILE_FILES)
	$(call handoff_manifest,ofw_tile,$(HANDOFF_TILE_RESULTS))

$(HANDOFF_TOP)/MANIFEST: $(HANDOFF_TOP_FILES)
	$(call handoff_manifest,ofw_top,$(HANDOFF_TOP_RESULTS))

# The block's LEF on a chip top with a stand-in for the microcontroller in
# the notch, and again with the stand-in over the L's arm, which must fail.
HANDOFF_CHECK = TECH_LEF=$(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	TILE_LEF=$(HANDOFF_TILE_VIEWS)/ofw_tile.lef SRAM_LEF=$(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef \
	BLOCK_LEF=$(HANDOFF_TOP)/ofw_top.lef STANDIN_LEF=tests/cases/ofw_mcu_standin.lef \
	$(HANDOFF_OPENROAD) scripts/check_handoff.tcl

handoff-check: $(HANDOFF_TOP)/ofw_top.lef $(HANDOFF_TILE_VIEWS)/ofw_tile.lef
	mkdir -p $(HANDOFF_SCRATCH)
	$(HANDOFF_CHECK) > $(HANDOFF_SCRATCH)/check.log 2>&1 || { grep "^check_handoff" $(HANDOFF_SCRATCH)/check.log; tail -3 $(HANDOFF_SCRATCH)/check.log; exit 1; }
	grep "^check_handoff: PASS" $(HANDOFF_SCRATCH)/check.log
	CHECK_CASE=tests/cases/check_handoff_standin_on_arm.tcl $(HANDOFF_CHECK) > $(HANDOFF_SCRATCH)/check_on_arm.log 2>&1 \
		&& { echo "standin_on_arm: the check passed a bad input"; exit 1; } || true
	grep -q "^check_handoff: FAIL, " $(HANDOFF_SCRATCH)/check_on_arm.log \
		|| { echo "standin_on_arm: the check stopped without a verdict"; tail -5 $(HANDOFF_SCRATCH)/check_on_arm.log; exit 1; }
	echo "standin_on_arm: failed as expected"; grep "^check_handoff: FAIL, " $(HANDOFF_SCRATCH)/check_on_arm.log
