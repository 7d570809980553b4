# SLVT share of the standard cells in the tile and in the hub, and the same
# check on copies with cells swapped to SLVT, which must fail

SLVT_WORK = build/slvt
SLVT_TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
SLVT_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
SLVT_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

.PHONY: slvt-share slvt-share-tile slvt-share-hub slvt-share-bad

define slvt_check
	mkdir -p $(SLVT_WORK)
	CHECK_LEVEL=$(1) CHECK_ODB=$(2) $(SLVT_OPENROAD) scripts/check_slvt_share.tcl > $(SLVT_WORK)/$(1).log 2>&1; \
	status=$$?; \
	grep "^slvt_share" $(SLVT_WORK)/$(1).log || tail -5 $(SLVT_WORK)/$(1).log; \
	[ $$status -eq 0 ] && grep -q "^slvt_share: PASS, " $(SLVT_WORK)/$(1).log
endef

define slvt_bad
	mkdir -p $(SLVT_WORK)/cases
	IN_ODB=$(2) OUT_ODB=$(SLVT_WORK)/cases/$(1)_swapped.odb $(SLVT_OPENROAD) tests/cases/slvt_share_swap.tcl \
		> $(SLVT_WORK)/cases/$(1)_swapped.log 2>&1 || \
		{ tail -5 $(SLVT_WORK)/cases/$(1)_swapped.log; echo "$(1)_swapped: no bad input made"; exit 1; }
	grep "^slvt_share_swap" $(SLVT_WORK)/cases/$(1)_swapped.log
	CHECK_LEVEL=$(1) CHECK_ODB=$(SLVT_WORK)/cases/$(1)_swapped.odb $(SLVT_OPENROAD) scripts/check_slvt_share.tcl \
		>> $(SLVT_WORK)/cases/$(1)_swapped.log 2>&1 && \
		{ echo "$(1)_swapped: the check passed a bad input"; exit 1; } || true
	grep -q "^slvt_share: FAIL, " $(SLVT_WORK)/cases/$(1)_swapped.log || \
		{ echo "$(1)_swapped: the check stopped without a verdict"; tail -5 $(SLVT_WORK)/cases/$(1)_swapped.log; exit 1; }
	echo "$(1)_swapped: failed as expected"; grep "^slvt_share: FAIL" $(SLVT_WORK)/cases/$(1)_swapped.log
	rm -f $(SLVT_WORK)/cases/$(1)_swapped.odb
endef

slvt-share: slvt-share-tile slvt-share-hub

slvt-share-tile:
	$(call slvt_check,tile,$(SLVT_TILE_ODB))

slvt-share-hub:
	$(call slvt_check,hub,$(SLVT_TOP_ODB))

slvt-share-bad:
	$(call slvt_bad,tile,$(SLVT_TILE_ODB))
	$(call slvt_bad,hub,$(SLVT_TOP_ODB))
