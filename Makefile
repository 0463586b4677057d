# Kasese-TSC

include tools/tools.mk
include tools/pnr.mk
include tools/simulator.mk
include flow/pin_doc.mk
include flow/trunk.mk

SIGNOFF_CONFIG = signoff/kasese_tsc.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j 8
PLACED_DEF = $(LAYOUT_DIR)/4_place.def
FLOORPLAN_DEF = $(LAYOUT_DIR)/1_floorplan.def

.PHONY: all model bench early signoff ci ci-signoff check-floorplan check-floorplan-case picture picture-routed clock-report clock-report-routed clock-report-case clock-picture
.PHONY: check-floorplan-pins-case check-floorplan-band check-floorplan-band-case
.PHONY: check-route check-route-case equivalence-final fine-gate-enables clock-power clock-power-case

all: place

model:
	@test -f model/Makefile || { echo "model: model/Makefile does not exist yet" >&2; exit 1; }
	$(MAKE) -C model

.PHONY: bench-banks4

# The twelve runs with the internal checks, then the bad cases that must fail
bench:
	scripts/run_bench.sh --cases

bench-banks4:
	BENCH_BANKS=4 scripts/run_bench.sh workload

.PHONY: bench-revision bench-revision-trial

# The REVISION register bench, then its bad case (+expect_revision=1) that must fail on REVISION
bench-revision:
	scripts/run_revision_bench.sh

# The same bench built with METAL_REVISION = 1 in its own folder, which must pass
bench-revision-trial:
	scripts/run_revision_bench.sh --trial

# Constraints and taps of the placed design
early: place
	$(SIGNOFF) --early $(PLACED_DEF) --out $(LAYOUT_DIR)/early

# Own scripts that sign-off leaves to the project, and the hand-off views, run after it
SIGNOFF_SCRIPTS = own-checks clock-report-routed check-trunk-width equivalence-final views

# Every stage to the GDS, then sign-off and the own scripts; a failure of either fails the target
signoff: gds
	@status=0; $(SIGNOFF) -D layout=$(LAYOUT_DIR) || status=1; \
	$(if $(strip $(SIGNOFF_SCRIPTS)),$(MAKE) -k $(SIGNOFF_SCRIPTS) || status=1;) exit $$status

# Floorplan, pin order and scan targets of the placed design, and the bad cases that must fail
check-floorplan: place check-floorplan-case check-floorplan-pins-case
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

check-floorplan-case:
	@mkdir -p $(LAYOUT_DIR)
	@echo "check-floorplan-case: tests/cases/bad_floorplan.def must fail"
	@if python3 scripts/check_floorplan.py --floorplan tests/cases/bad_floorplan.def \
	    --placed tests/cases/bad_floorplan.def > $(LAYOUT_DIR)/bad_floorplan.txt 2>&1; then \
	  cat $(LAYOUT_DIR)/bad_floorplan.txt; echo "check-floorplan-case: the bad case passed"; exit 1; fi
	@grep -E "orientation E|out of the order of|not the outline fixed" $(LAYOUT_DIR)/bad_floorplan.txt
	@test $$(grep -c -E "orientation E|out of the order of|not the outline fixed" $(LAYOUT_DIR)/bad_floorplan.txt) -eq 3 || \
	  { cat $(LAYOUT_DIR)/bad_floorplan.txt; echo "check-floorplan-case: failed for other reasons"; exit 1; }
	@echo "check-floorplan-case: failed as expected"

# The placed layout with a pin list out of the page's order and four pins moved
PINS_CASE_REASONS = pin list differs|off their edge|out of the order of|L2 write spans|outside the core|reach past the die

check-floorplan-pins-case: place
	$(call expect_failure,check-floorplan-pins-case,python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF) \
	  --placed $(PLACED_DEF) --script tests/cases/bad_pin_order.tcl --pin-edits tests/cases/bad_pins.txt,$(PINS_CASE_REASONS),6)

# Global route overflow within 20 um of the south edge, and the bad cases that must fail
check-floorplan-band: route check-floorplan-band-case
	python3 scripts/check_floorplan.py --global-route $(LAYOUT_DIR)/6_1_global.odb --pnr '$(PNR)' \
	  --band-out $(LAYOUT_DIR)/south_band.txt

check-floorplan-band-case: floorplan
	$(call expect_failure,check-floorplan-band-case,python3 scripts/check_floorplan.py \
	  --band-report tests/cases/south_band_overflow.txt,FAIL south band M[45]: .* over,2)
	$(call expect_failure,check-floorplan-band-unrouted-case,python3 scripts/check_floorplan.py \
	  --global-route $(LAYOUT_DIR)/1_floorplan.odb --pnr '$(PNR)',holds no gcell grid,1)

# Route stage reports against the pending list, and the bad case that must fail
check-route: eco check-route-case
	python3 scripts/check_route.py --results $(LAYOUT_DIR) --pending signoff/pending --eco

check-route-case:
	@mkdir -p $(LAYOUT_DIR)
	@echo "check-route-case: tests/cases/bad_route must fail"
	@if python3 scripts/check_route.py --results tests/cases/bad_route --pending tests/cases/bad_route/pending --eco \
	    > $(LAYOUT_DIR)/bad_route.txt 2>&1; then \
	  cat $(LAYOUT_DIR)/bad_route.txt; echo "check-route-case: the bad case passed"; exit 1; fi
	@grep '^check_route: FAIL' $(LAYOUT_DIR)/bad_route.txt
	@test "$$(grep '^check_route: FAIL' $(LAYOUT_DIR)/bad_route.txt | cut -d' ' -f3 | tr -d ':' | tr '\n' ' ')" = \
	  "constraints unconstrained unclocked router_drc overflow unrouted supply_pins grid_VSS macros slack eco_slack eco_router_drc " || \
	  { cat $(LAYOUT_DIR)/bad_route.txt; echo "check-route-case: failed for other reasons"; exit 1; }
	@echo "check-route-case: failed as expected"

# Clock latency, skew and taps by region, on the tree stage's parasitic estimate
# Its wires have the same resistance and capacitance at every corner, so the typical corner reads the
# slow one's file.
CTS_DEF = $(LAYOUT_DIR)/5_cts.def
CLOCK_REPORT = python3 scripts/clock_report.py

clock-report: cts clock-report-case
	$(CLOCK_REPORT) --def $(CTS_DEF) --spef slow=$(LAYOUT_DIR)/5_cts_slow.spef --spef fast=$(LAYOUT_DIR)/5_cts_fast.spef \
	  --spef typical=$(LAYOUT_DIR)/5_cts_slow.spef --out $(LAYOUT_DIR)/clock_report

# The same on the delivered routed layout of the ECO stage, whose one sign-off-style extraction serves
# every corner. The ECO stage balances the leaf trees again on that extraction.
ROUTED_SPEF = $(LAYOUT_DIR)/7_eco.spef

clock-report-routed: eco clock-report-case
	$(CLOCK_REPORT) --def $(LAYOUT_DIR)/7_eco.def --spef slow=$(ROUTED_SPEF) --spef fast=$(ROUTED_SPEF) \
	  --spef typical=$(ROUTED_SPEF) --out $(LAYOUT_DIR)/clock_report_routed

# Figures that miss six targets, and a layout that cannot be read, must both fail
clock-report-case:
	@mkdir -p $(LAYOUT_DIR)
	@echo "clock-report-case: tests/cases/clock_report_missed.json must miss its targets"
	@if $(CLOCK_REPORT) --judge tests/cases/clock_report_missed.json > $(LAYOUT_DIR)/clock_report_missed.txt 2>&1; then \
	  cat $(LAYOUT_DIR)/clock_report_missed.txt; echo "clock-report-case: the missed figures passed"; exit 1; fi
	@grep "^MISSED" $(LAYOUT_DIR)/clock_report_missed.txt
	@test $$(grep -c "^MISSED" $(LAYOUT_DIR)/clock_report_missed.txt) -eq 6 || \
	  { cat $(LAYOUT_DIR)/clock_report_missed.txt; echo "clock-report-case: missed other targets"; exit 1; }
	@echo "clock-report-case: tests/cases/clock_report_cut.def must fail to read"
	@$(CLOCK_REPORT) --def tests/cases/clock_report_cut.def --corners fast --out $(LAYOUT_DIR)/clock_report_cut \
	  > $(LAYOUT_DIR)/clock_report_cut.txt 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then cat $(LAYOUT_DIR)/clock_report_cut.txt; echo "clock-report-case: exit $$status, not 2"; exit 1; fi
	@grep "FAILED" $(LAYOUT_DIR)/clock_report_cut.txt | head -1
	@echo "clock-report-case: failed as expected"

# Setup and hold at the enables of the fine clock gates on the delivered ECO database
fine-gate-enables: eco
	ENABLES_LAYOUT=$(LAYOUT_DIR) $(PNR) scripts/fine_gate_enables.tcl > $(LAYOUT_DIR)/fine_gate_enables.log 2>&1 || \
	  { tail -20 $(LAYOUT_DIR)/fine_gate_enables.log; exit 1; }
	@grep "^enables:" $(LAYOUT_DIR)/fine_gate_enables.log

# Picture of the clock trunk, the gates and the registers of each region
clock-picture: eco
	python3 scripts/clock_picture.py --def $(LAYOUT_DIR)/7_eco.def --png runs/clock_tree.png --width 1000

# Picture of the placed design
# The cells show only at a large size, so the picture is drawn at 1200 pixels and then shrunk.
picture: place
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_IMAGE=$(LAYOUT_DIR)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 scripts/layout_image.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $(LAYOUT_DIR)/placed_full.png -resize 900x -colors 32 runs/placed.png

# Picture of the final routed design, with the signal wires over the cells
# The routed picture with a box round each spare cluster, and a yellow one round the metal revision's tie pairs
.PHONY: picture-spares
picture-spares: picture-routed
	python3 scripts/spare_picture.py --def $(LAYOUT_DIR)/7_eco.def --image $(LAYOUT_DIR)/routed_full.png --png runs/spares.png

picture-routed: eco
	LAYOUT_DEF=$(LAYOUT_DIR)/7_eco.def LAYOUT_IMAGE=$(LAYOUT_DIR)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 scripts/layout_image.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1
	convert $(LAYOUT_DIR)/routed_full.png -resize 900x -colors 64 runs/routed.png

# Continuous integration, in this order; make -k goes on past a failure
ci-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage

# The route stage and its check join once the clock tree stage is in the flow, which they start from.
# The clock report judges the delivered ECO stage, the database that is signed off. The second build
# of Release 1.4 read 58.0 ps of skew at SS on the clock tree stage, under the 60 ps limit again but
# with 2.0 ps of margin, and 54.9 ps routed (runs/cts_06.rst), and the ECO stage tunes the leaf trees
# again on the sign-off extraction, so the clock tree stage's figures guide the trials alone.
ci: ci-signoff bench bench-revision bench-revision-trial synth place early equivalence check-floorplan pin-doc-check check-route-case clock-report-case $(if $(STAGE_SCRIPT_5_cts),route check-floorplan-band check-route clock-report-routed check-trunk-width-case spare-reach spare-reach-case spare-keep spare-keep-case utilization equivalence-final)

# Own checks of the targets that sign-off does not measure, each with a bad case that must fail.
# CHECK_STAGE names the layout stage whose database, DEF and netlist are checked, and CHECK_SPEF its
# extracted parasitics; give CHECK_SPEF empty for a stage before routing, whose wires are then estimated.
CHECKS_DIR = build/checks
CHECK_STAGE ?= 7_eco
CHECK_ODB = $(LAYOUT_DIR)/$(CHECK_STAGE).odb
CHECK_DEF = $(LAYOUT_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST = $(CHECKS_DIR)/$(CHECK_STAGE).v
SCAN_CHAINS = $(LAYOUT_DIR)/4_scan_chains.txt
SCAN_PLAIN = $(LAYOUT_DIR)/2_scan_plain.txt
CHECK_SPEF ?= $(LAYOUT_DIR)/$(CHECK_STAGE).spef
# Ceiling on the routed utilization, a guard for routability: Release 1.3's outline at 62% of the gated
# netlist, with its fine gates and the pads that balance them, routed clean at 73.0%
UTILIZATION_MAX ?= 75

.PHONY: own-checks own-checks-cases scan-shift scan-shift-case four-state four-state-case idle-power idle-registers idle-registers-case \
  idle-power-case vt-share vt-share-case utilization utilization-case

own-checks: scan-shift four-state idle-power vt-share utilization spare-reach spare-keep own-checks-cases

own-checks-cases: scan-shift-case four-state-case idle-power-case vt-share-case utilization-case spare-reach-case spare-keep-case

# A bad case passes only if its check fails with the reason given.
# expect_failure: target, command, reason (an extended regular expression), lines of reason (default: any)
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): the bad case must fail"
	@if $(2) > $(CHECKS_DIR)/$(1).txt 2>&1; then \
	  cat $(CHECKS_DIR)/$(1).txt; echo "$(1): the bad case passed"; exit 1; fi
	@grep -E "$(3)" $(CHECKS_DIR)/$(1).txt || { cat $(CHECKS_DIR)/$(1).txt; echo "$(1): failed for another reason"; exit 1; }
	$(if $(4),@test $$(grep -c -E "$(3)" $(CHECKS_DIR)/$(1).txt) -eq $(4) || \
	  { echo "$(1): $(4) lines of the reason expected"; exit 1; })
	@echo "$(1): failed as expected"
endef

$(CHECK_NETLIST): $(CHECK_ODB) scripts/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	@CHECK_ODB=$< CHECK_NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(CHECKS_DIR)/$(CHECK_STAGE)_netlist.log 2>&1 || \
	  { tail -20 $(CHECKS_DIR)/$(CHECK_STAGE)_netlist.log; rm -f $@; exit 1; }
	@echo "checks: netlist of $(CHECK_STAGE) in $@"

scan-shift: $(CHECK_NETLIST)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --plain $(SCAN_PLAIN) --build $(CHECKS_DIR)/scan_shift

# Two broken chains and a flop on none, beside a spare flop that is listed apart and passes
SCAN_CASE_REASONS = FAIL chain (5|12) |FAIL flop stray_f0 .* is on no chain|unscanned spare_r0c0_flop: spare flop. clock, data and scan inputs tied low

scan-shift-case:
	$(call expect_failure,scan-shift-case,python3 scripts/scan_shift.py tests/cases/bad_scan.v \
	  --chains tests/cases/bad_scan_chains.txt --build $(CHECKS_DIR)/scan_shift_case,$(SCAN_CASE_REASONS),4)

four-state:
	python3 scripts/four_state.py --sim '$(FOUR_STATE_SIM)' --build $(CHECKS_DIR)/four_state

# Three bad cases: a control output, a register bit without reset, and a register left out of the decode
four-state-case:
	$(call expect_failure,four-state-case,python3 scripts/four_state.py --sim '$(FOUR_STATE_SIM)' \
	  --patch tests/cases/no_rsp_reset.patch --build $(CHECKS_DIR)/four_state_case,FAIL X or Z on core0_rsp_valid)
	$(call expect_failure,four-state-register-case,python3 scripts/four_state.py --sim '$(FOUR_STATE_SIM)' \
	  --patch tests/cases/no_enable_reset.patch \
	  --build $(CHECKS_DIR)/four_state_register_case,FAIL IRQ_ENABLE .* read X or Z in bit 6 at,3)
	$(call expect_failure,four-state-response-case,python3 scripts/four_state.py --sim '$(FOUR_STATE_SIM)' \
	  --patch tests/cases/unmapped_expiry.patch \
	  --build $(CHECKS_DIR)/four_state_response_case,FAIL CNT_EXPIRY .* answered ERROR,3)

# Standard-cell power limits of the workload's busy and idle windows
BUSY_MAX_MW = 32.0
IDLE_MAX_MW = 3.6
IDLE_MAX_PCT = 12
IDLE_REQUIRED_PCT = 15

idle-power: $(CHECK_NETLIST) $(CHECK_SPEF)
	python3 scripts/idle_power.py $(CHECK_NETLIST) --odb $(CHECK_ODB) --pnr '$(PNR)' $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --max $(IDLE_MAX_PCT) --required $(IDLE_REQUIRED_PCT) --max-load-mw $(BUSY_MAX_MW) --max-idle-mw $(IDLE_MAX_MW) \
	  --pending signoff/pending --build $(CHECKS_DIR)/idle_power

# Four bad cases: an idle window inside the saturated fill, finished reports above both mW limits, a
# pending list that holds open a limit which those reports meet, and a required share that no row holds open
# The first takes the workload's dump from the idle-power build folder, and runs the workload first if needed
idle-power-case: $(CHECK_NETLIST) $(CHECK_SPEF)
	$(call expect_failure,idle-power-case,python3 scripts/idle_power.py $(CHECK_NETLIST) --odb $(CHECK_ODB) \
	  --pnr '$(PNR)' $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --windows tests/cases/busy_idle.txt \
	  --build $(CHECKS_DIR)/idle_power,FAIL idle power is .* of load,1)
	$(call expect_failure,idle-power-budget-case,python3 scripts/idle_power.py --results tests/cases/power_over_budget \
	  --max $(IDLE_MAX_PCT) --max-load-mw $(BUSY_MAX_MW) --max-idle-mw $(IDLE_MAX_MW) --build $(CHECKS_DIR)/idle_power_budget_case,FAIL (load|idle) power [0-9.]+ mW is above,2)
	$(call expect_failure,idle-power-pending-case,python3 scripts/idle_power.py --results tests/cases/power_over_budget \
	  --max $(IDLE_MAX_PCT) --max-load-mw $(BUSY_MAX_MW) --max-idle-mw $(IDLE_MAX_MW) --pending tests/cases/power_pending.txt \
	  --build $(CHECKS_DIR)/idle_power_budget_case,FAIL .* lists own:idle_power:ratio. which is met,1)
	$(call expect_failure,idle-power-required-case,python3 scripts/idle_power.py --results tests/cases/power_over_budget \
	  --max 10 --required 10 --max-load-mw $(BUSY_MAX_MW) --max-idle-mw $(IDLE_MAX_MW) \
	  --pending tests/cases/power_required_pending.txt --build $(CHECKS_DIR)/idle_power_budget_case,FAIL idle power is 11.9 % of load. above the 10.0 % that the specification requires,1)

# Clock network power by region and kind of clock cell, on the idle-power build's dump of the same stage
# Run after make idle-power, outside make signoff; its case compares with a breakdown whose clock groups
# are wrong.
clock-power:
	python3 scripts/clock_power.py --odb $(CHECK_ODB) --pnr '$(PNR)' $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --power $(CHECKS_DIR)/idle_power --build $(CHECKS_DIR)/clock_power

clock-power-case:
	$(call expect_failure,clock-power-case,python3 scripts/clock_power.py --odb $(CHECK_ODB) --pnr '$(PNR)' \
	  $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --power $(CHECKS_DIR)/idle_power \
	  --reference tests/cases/clock_power_reference.json --build $(CHECKS_DIR)/clock_power_case,FAIL the .* window's clock cells,2)

# Registers of the ungated units clocked in the idle window, by unit and group, on the idle-power build's
# dump of the same stage; run after make idle-power. Its case reads a netlist that the dump does not hold.
idle-registers: $(CHECK_NETLIST)
	python3 scripts/idle_registers.py $(CHECK_NETLIST) --power $(CHECKS_DIR)/idle_power --json $(CHECKS_DIR)/idle_registers.json

idle-registers-case:
	$(call expect_failure,idle-registers-case,python3 scripts/idle_registers.py tests/cases/idle_registers_renamed.v \
	  --power $(CHECKS_DIR)/idle_power,FAIL net .* is not in the dump,1)

vt-share: $(CHECK_ODB)
	python3 scripts/vt_share.py $(CHECK_DEF) --max 35

vt-share-case:
	$(call expect_failure,vt-share-case,python3 scripts/vt_share.py tests/cases/mostly_slvt.v --max 35,FAIL SLVT share 60.0 %,1)

utilization: $(CHECK_ODB)
	python3 scripts/utilization.py $(FLOORPLAN_DEF) --spares $(CHECK_DEF) --min 61 --max 63
	python3 scripts/utilization.py $(CHECK_DEF) --max $(UTILIZATION_MAX)

utilization-case:
	$(call expect_failure,utilization-case,python3 scripts/utilization.py tests/cases/full_core.def \
	  --max $(UTILIZATION_MAX),FAIL utilization 90.00 % is above,1)

.PHONY: spare-reach spare-reach-case

# Distance from every logic cell to the nearest spare of each kind, and the spares' count, wiring and area
# The placement stage lists the clusters that it placed, one a line, in 4_spare_clusters.txt.
SPARE_REACH_MAX_UM = 25
SPARE_REACH_CASE = $(CHECKS_DIR)/spare_reach_case.def

spare-reach: $(CHECK_ODB)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_reach.py $(CHECK_DEF) --limit $(SPARE_REACH_MAX_UM) \
	  --clusters $$(wc -l < $(LAYOUT_DIR)/4_spare_clusters.txt) --out $(CHECKS_DIR)/$(CHECK_STAGE)_spare_reach.json

# The same DEF without the cluster that the most logic cells lie nearest to, written from it at run time
spare-reach-case: $(CHECK_ODB)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/spare_reach_case.py $(CHECK_DEF) --limit $(SPARE_REACH_MAX_UM) --out $(SPARE_REACH_CASE)
	$(call expect_failure,spare-reach-case,python3 scripts/spare_reach.py $(SPARE_REACH_CASE) \
	  --limit $(SPARE_REACH_MAX_UM),FAIL [a-z0-9_]+: [0-9]+ cells over $(SPARE_REACH_MAX_UM) um)

.PHONY: spare-keep spare-keep-case

# Spares against the repairs that could resize or remove them: a resize by hand, remove_buffers over the
# whole design, eliminate_dead_logic and repair_design, on the delivered database in memory
SPARE_KEEP = KEEP_DB=$(CHECK_ODB) $(PNR) scripts/spare_keep.tcl

spare-keep: $(CHECK_ODB)
	@mkdir -p $(CHECKS_DIR)
	@$(SPARE_KEEP) > $(CHECKS_DIR)/spare_keep.log 2>&1 || { grep "spare_keep" $(CHECKS_DIR)/spare_keep.log; tail -5 $(CHECKS_DIR)/spare_keep.log; exit 1; }
	@grep "spare_keep:" $(CHECKS_DIR)/spare_keep.log

# One cluster with its dont_touch marks lifted, and a spare buffer named to remove_buffers, which
# removes a named buffer whether it is dont_touch or not
spare-keep-case: $(CHECK_ODB)
	$(call expect_failure,spare-keep-case,env KEEP_UNMARK=spare_r3c4_ $(SPARE_KEEP),FAIL 16 spare cells removed,1)
	$(call expect_failure,spare-keep-named-case,env KEEP_NAME=spare_r3c4_buf $(SPARE_KEEP),FAIL 1 spare cells removed,1)

# Equivalence of the last netlist of the flow, with its stitched scan chains held in functional mode
equivalence-final: $(CHECK_NETLIST)
	$(MAKE) equivalence NETLIST=$(CHECK_NETLIST) SCAN=1
