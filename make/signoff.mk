# Both levels from the committed files to GDS, the sign-off command on each,
# and the project's own checks on the final layouts, each also on its bad input

SIGNOFF_JOBS = 8

.PHONY: signoff signoff-tile signoff-top own-checks own-checks-bad

signoff: signoff-tile signoff-top own-checks own-checks-bad

signoff-tile: $(TILE_RESULTS)/6_final.gds $(TILE_VIEW_FILES)
	signoff run signoff/ofw_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-tile $(TOP_FINAL)/6_final.gds
	signoff run signoff/ofw_top.toml -j $(SIGNOFF_JOBS)

# -k: every check runs and reports, and the target fails if any of them does
own-checks: $(TILE_RESULTS)/6_final.gds $(TOP_FINAL)/6_final.gds
	$(MAKE) -k --no-print-directory tile-check-final top-check-final top-check-clock top-check-holds \
		slvt-share latency scan-shift flat-timing handoff handoff-check four-state reset-ports

own-checks-bad: $(TILE_RESULTS)/6_final.gds $(TOP_FINAL)/6_final.gds
	$(MAKE) -k --no-print-directory tile-check-placed-bad tile-check-floorplan-bad top-check-floorplan-bad \
		top-check-clock-bad top-check-holds-bad slvt-share-bad latency-bad scan-shift-bad flat-timing-bad four-state-bad \
		reset-ports-bad
