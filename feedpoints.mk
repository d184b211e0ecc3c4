# Feed points of the top's drop analysis, from the M9 straps of its floorplan DEF.
# Included by the Makefile after the level includes. The DEF is no prerequisite, so
# that these targets never start a layout run of the top: they fail when it is missing.

PYTHON ?= python3
FEED_POINTS_DEF ?= $(TOP_BUILD)/floorplan.def
FEED_POINTS_CONFIG ?= signoff/harrier_acl.toml
FEED_POINTS_BUILD ?= build/feeds
FEED_POINTS_RUN = $(PYTHON) scripts/feed_points.py --def $(FEED_POINTS_DEF) --config $(FEED_POINTS_CONFIG)

.PHONY: feed-points feed-points-check test-feed-points

feed-points:
	$(FEED_POINTS_RUN) --out $(FEED_POINTS_CONFIG)

# stale feed points: the grid has moved since the last feed-points
feed-points-check:
	mkdir -p $(FEED_POINTS_BUILD)
	$(FEED_POINTS_RUN) --out $(FEED_POINTS_BUILD)/fresh.toml
	cmp -s $(FEED_POINTS_CONFIG) $(FEED_POINTS_BUILD)/fresh.toml \
	  || (echo "FAIL: the feed points in $(FEED_POINTS_CONFIG) are stale, run make feed-points"; exit 1)
	@echo "feed points in $(FEED_POINTS_CONFIG) match $(FEED_POINTS_DEF)"

# the check must fail on a moved point and on shifted straps
test-feed-points:
	tests/feed_points_fails.sh $(FEED_POINTS_DEF) $(FEED_POINTS_BUILD)/test "$(PYTHON)"

# Feed points of the slice's own drop analysis: where the top's vias from its M7 straps
# land on the slice's M6 supply pins, in the copy that has the fewest of them, from the
# top's routed DEF. Like the top's, the DEF is no prerequisite.
SLICE_FEED_POINTS_DEF ?= $(TOP_BUILD)/final.def
SLICE_FEED_POINTS_PARTITION ?= acl_slice=$(SLICE_BUILD)/final.def
SLICE_FEED_POINTS_CONFIG ?= signoff/acl_slice.toml
SLICE_FEED_POINTS_RUN = $(PYTHON) scripts/feed_points.py --def $(SLICE_FEED_POINTS_DEF) \
  --config $(SLICE_FEED_POINTS_CONFIG) --layer M6 --partition $(SLICE_FEED_POINTS_PARTITION) --via via6_7

.PHONY: slice-feed-points slice-feed-points-check test-slice-feed-points

slice-feed-points:
	$(SLICE_FEED_POINTS_RUN) --out $(SLICE_FEED_POINTS_CONFIG)

slice-feed-points-check:
	mkdir -p $(FEED_POINTS_BUILD)
	$(SLICE_FEED_POINTS_RUN) --out $(FEED_POINTS_BUILD)/slice_fresh.toml
	cmp -s $(SLICE_FEED_POINTS_CONFIG) $(FEED_POINTS_BUILD)/slice_fresh.toml \
	  || (echo "FAIL: the feed points in $(SLICE_FEED_POINTS_CONFIG) are stale, run make slice-feed-points"; exit 1)
	@echo "feed points in $(SLICE_FEED_POINTS_CONFIG) match $(SLICE_FEED_POINTS_DEF)"

# the check must fail on a moved point and on a DEF without one of the vias
test-slice-feed-points:
	tests/slice_feed_points_fails.sh $(SLICE_FEED_POINTS_DEF) $(SLICE_BUILD)/final.def \
	  $(FEED_POINTS_BUILD)/slice_test "$(PYTHON)"
