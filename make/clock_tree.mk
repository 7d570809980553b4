# Clock tree targets of the routed top at SS and TT, and the same check on a
# copy with a late leaf, which must fail

# Inputs by make variable, so that a snapshot can stand in. The targets have
# no prerequisites and never start the flow: the check fails on a missing file.
CLOCK_TREE_WORK ?= build/clock_tree
CLOCK_TREE_RESULTS ?= $(TOP_FINAL)
CLOCK_TREE_ODB ?= $(CLOCK_TREE_RESULTS)/6_final.odb
CLOCK_TREE_SPEF ?= $(CLOCK_TREE_RESULTS)/6_final.spef
CLOCK_TREE_SDC ?= constraints/ofw_top_func.sdc
CLOCK_TREE_TILE_VIEWS ?= $(TILE_VIEWS)
CLOCK_TREE_CORNERS = slow typical
CLOCK_TREE_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: top-check-clock top-check-clock-bad

clock_tree_check = CHECK_CORNER=$(1) CHECK_ODB=$(2) CHECK_SPEF=$(CLOCK_TREE_SPEF) CHECK_SDC=$(CLOCK_TREE_SDC) \
	CHECK_TILE_LIB=$(CLOCK_TREE_TILE_VIEWS)/ofw_tile_$(1).lib $(CLOCK_TREE_OPENROAD) scripts/check_clock_tree.tcl

# Every corner runs, so that a failure at SS still shows the TT figures.
top-check-clock:
	mkdir -p $(CLOCK_TREE_WORK)
	status=0; \
	for corner in $(CLOCK_TREE_CORNERS); do \
		$(call clock_tree_check,$$corner,$(CLOCK_TREE_ODB)) > $(CLOCK_TREE_WORK)/$$corner.log 2>&1; \
		result=$$?; \
		grep "^check_clock_tree" $(CLOCK_TREE_WORK)/$$corner.log || tail -5 $(CLOCK_TREE_WORK)/$$corner.log; \
		[ $$result -eq 0 ] && grep -q "^check_clock_tree: PASS" $(CLOCK_TREE_WORK)/$$corner.log || status=1; \
	done; \
	exit $$status

# Each case writes a bad copy of the database and the register clock pins it
# made late. The check must fail at SS, naming one of them on the line of the
# hub registers. The SPEF stays as extracted: the moved pins have no
# parasitics of their own and the check notes the nets that changed.
top-check-clock-bad:
	mkdir -p $(CLOCK_TREE_WORK)/cases
	for case in tests/cases/check_clock_tree_*.tcl; do \
		name=$$(basename $$case .tcl); \
		log=$(CLOCK_TREE_WORK)/cases/$$name.log; \
		IN_ODB=$(CLOCK_TREE_ODB) IN_SPEF=$(CLOCK_TREE_SPEF) IN_SDC=$(CLOCK_TREE_SDC) \
		TILE_LIB=$(CLOCK_TREE_TILE_VIEWS)/ofw_tile_slow.lib OUT_ODB=$(CLOCK_TREE_WORK)/cases/$$name.odb \
		OUT_REGISTERS=$(CLOCK_TREE_WORK)/cases/$$name.registers \
		$(CLOCK_TREE_OPENROAD) $$case > $$log 2>&1 || { tail -5 $$log; echo "$$name: no bad input made"; exit 1; }; \
		grep "^$$name: " $$log; \
		$(call clock_tree_check,slow,$(CLOCK_TREE_WORK)/cases/$$name.odb) >> $$log 2>&1 && \
			{ echo "$$name: the check passed a bad input"; exit 1; }; \
		grep -q "^check_clock_tree: FAIL, " $$log || \
			{ echo "$$name: the check stopped without a verdict"; tail -5 $$log; exit 1; }; \
		grep "^check_clock_tree: FAIL hub registers " $$log | grep -qF -f $(CLOCK_TREE_WORK)/cases/$$name.registers || \
			{ echo "$$name: the hub register target did not fail on the moved registers"; exit 1; }; \
		echo "$$name: failed as expected"; grep "^check_clock_tree: \(FAIL\|note\)" $$log; \
		rm -f $(CLOCK_TREE_WORK)/cases/$$name.odb; \
	done
