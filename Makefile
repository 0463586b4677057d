# Kasese-TSC

include tools/tools.mk
include tools/pnr.mk

SIGNOFF_CONFIG = signoff/kasese_tsc.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j 8
PLACED_DEF = $(LAYOUT_DIR)/4_place.def
FLOORPLAN_DEF = $(LAYOUT_DIR)/1_floorplan.def

.PHONY: all model bench early signoff ci ci-signoff check-floorplan check-floorplan-case picture
.PHONY: check-route check-route-case

all: place

model:
	@test -f model/Makefile || { echo "model: model/Makefile does not exist yet" >&2; exit 1; }
	$(MAKE) -C model

bench:
	scripts/run_bench.sh

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out $(LAYOUT_DIR)/early

# Own scripts that sign-off leaves to the project, as make targets run after it
SIGNOFF_SCRIPTS =

# Every stage to the GDS, then sign-off and the own scripts; a failure of either fails the target
signoff: gds
	@status=0; $(SIGNOFF) -D layout=$(LAYOUT_DIR) || status=1; \
	$(if $(strip $(SIGNOFF_SCRIPTS)),$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1;) exit $$status

# Floorplan and scan targets of the placed design, and the bad case that must fail
check-floorplan: place check-floorplan-case
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

check-floorplan-case:
	@mkdir -p $(LAYOUT_DIR)
	@echo "check-floorplan-case: tests/cases/bad_floorplan.def must fail"
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/bad_floorplan.def \
	    --placed tests/cases/bad_floorplan.def > $(LAYOUT_DIR)/bad_floorplan.txt 2>&1; then \
	  cat $(LAYOUT_DIR)/bad_floorplan.txt; echo "check-floorplan-case: the bad case passed"; exit 1; fi
	@grep -E "orientation E|out of the listed order" $(LAYOUT_DIR)/bad_floorplan.txt
	@test $$(grep -c -E "orientation E|out of the listed order" $(LAYOUT_DIR)/bad_floorplan.txt) -eq 2 || \
	  { cat $(LAYOUT_DIR)/bad_floorplan.txt; echo "check-floorplan-case: failed for other reasons"; exit 1; }
	@echo "check-floorplan-case: failed as expected"

# Route stage reports against the pending list, and the bad case that must fail
check-route: route check-route-case
	python3 scripts/check_route.py --results $(LAYOUT_DIR) --pending signoff/pending

check-route-case:
	@mkdir -p $(LAYOUT_DIR)
	@echo "check-route-case: tests/cases/bad_route must fail"
	@if python3 scripts/check_route.py --results tests/cases/bad_route --pending tests/cases/bad_route/pending \
	    > $(LAYOUT_DIR)/bad_route.txt 2>&1; then \
	  cat $(LAYOUT_DIR)/bad_route.txt; echo "check-route-case: the bad case passed"; exit 1; fi
	@grep '^check_route: FAIL' $(LAYOUT_DIR)/bad_route.txt
	@test "$$(grep '^check_route: FAIL' $(LAYOUT_DIR)/bad_route.txt | cut -d' ' -f3 | tr -d ':' | tr '\n' ' ')" = \
	  "constraints unconstrained router_drc unrouted supply_pins grid_VSS macros slack " || \
	  { cat $(LAYOUT_DIR)/bad_route.txt; echo "check-route-case: failed for other reasons"; exit 1; }
	@echo "check-route-case: failed as expected"

# Picture of the placed design
# The cells show only at a large size, so the picture is drawn at 1200 pixels and then shrunk.
picture: place
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(LAYOUT_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 scripts/layout_image.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $(LAYOUT_DIR)/placed_full.png -resize 900x -colors 32 runs/placed.png

# Continuous integration, in this order; make -k goes on past a failure
ci-signoff:
	$(SIGNOFF) --only lock,design,bench

# The route stage and its check join once the clock tree stage is in the flow, which they start from
ci: ci-signoff synth place early equivalence check-floorplan check-route-case $(if $(STAGE_SCRIPT_5_cts),route check-route)
