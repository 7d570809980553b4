# Hold buffers of the routed top against the specification's count, with a
# census of what they feed, and the same check on the routed block before
# its ECO (4,127 on the clean build of commit 105ee99), which must fail

HOLDS_WORK = build/hold_census
HOLDS_SDC ?= constraints/ofw_top_func.sdc
HOLDS_TILE_LIB ?= $(TILE_VIEWS)/ofw_tile_fast.lib
HOLDS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: top-check-holds top-check-holds-bad

holds_check = CENSUS_ODB=$(2)/6_final.odb CENSUS_SPEF=$(2)/6_final.spef CENSUS_SDC=$(HOLDS_SDC) \
	CENSUS_TILE_LIB=$(HOLDS_TILE_LIB) $(HOLDS_OPENROAD) scripts/hold_census.tcl > $(HOLDS_WORK)/$(1).log 2>&1

top-check-holds:
	mkdir -p $(HOLDS_WORK)
	$(call holds_check,final,$(TOP_FINAL)); \
	status=$$?; \
	grep "^hold_census" $(HOLDS_WORK)/final.log || tail -5 $(HOLDS_WORK)/final.log; \
	[ $$status -eq 0 ] && grep -q "^hold_census: PASS, " $(HOLDS_WORK)/final.log

top-check-holds-bad:
	mkdir -p $(HOLDS_WORK)
	$(call holds_check,before_eco,$(TOP_RESULTS)) && \
		{ echo "before_eco: the check passed a bad input"; exit 1; } || true
	grep -q "^hold_census: FAIL, " $(HOLDS_WORK)/before_eco.log || \
		{ echo "before_eco: the check stopped without a verdict"; tail -5 $(HOLDS_WORK)/before_eco.log; exit 1; }
	echo "before_eco: failed as expected"; grep "^hold_census: FAIL" $(HOLDS_WORK)/before_eco.log
