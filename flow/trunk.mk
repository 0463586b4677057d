# Clock trunk width and spacing

TRUNK_DEF ?= $(LAYOUT_DIR)/7_eco.def
TRUNK_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TRUNK_WIDTH_FACTOR ?= 1
TRUNK_SPACING_FACTOR ?= 2
CHECK_TRUNK_WIDTH = python3 scripts/check_trunk_width.py --lef $(TRUNK_TECH_LEF)

.PHONY: check-trunk-width check-trunk-width-case

# The route stage writes its DEF beside its database
$(LAYOUT_DIR)/6_route.def: $(LAYOUT_DIR)/6_route.odb

# Width of the trunk's wires on M6 and M7 away from their pins, and their clearance to every other net's
# metal on the same layer, on the delivered routed DEF
# A miss is held open by the pending list's own:trunk_width row, and such a row fails once the trunk
# is routed to its rule.
check-trunk-width: $(TRUNK_DEF) check-trunk-width-case
	$(CHECK_TRUNK_WIDTH) --width-factor $(TRUNK_WIDTH_FACTOR) --spacing-factor $(TRUNK_SPACING_FACTOR) \
	  --pending signoff/pending $(TRUNK_DEF)

# Root and spine nets routed at single width must fail against double width, on both layers of the
# spine, and the south-west rib one track from two signal nets must fail against double spacing
TRUNK_CASE_REASON = FAIL clk_(root|spine)_net: .* on M[67] at the default width
TRUNK_SPACING_CASE_REASON = FAIL clk_rib_south_west_net: .* on M6 closer than the planned 0.064 um to other nets

check-trunk-width-case:
	$(call expect_failure,check-trunk-width-case,$(CHECK_TRUNK_WIDTH) --width-factor 2 tests/cases/trunk_single_width.def,$(TRUNK_CASE_REASON),3)
	$(call expect_failure,check-trunk-spacing-case,$(CHECK_TRUNK_WIDTH) --width-factor 1 --spacing-factor 2 \
	  tests/cases/trunk_single_spacing.def,$(TRUNK_SPACING_CASE_REASON),1)
