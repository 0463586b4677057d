# Layout stages

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/kasese_tsc.v
LAYOUT_SDC ?= constraints/func.sdc
PNR = laypnr -exit
FLOW_COMMON = flow/settings.tcl flow/kit.tcl

export FLOW_RESULTS = $(LAYOUT_DIR)
export FLOW_NETLIST = $(LAYOUT_NETLIST)
export FLOW_SDC = $(LAYOUT_SDC)

.PHONY: floorplan scan pdn place cts FORCE

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb
cts: $(LAYOUT_DIR)/5_cts.odb

# Inputs of each stage, the database of the stage before included
STAGE_INPUTS_1_floorplan = $(FLOW_COMMON) flow/floorplan.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC)
STAGE_INPUTS_2_scan = $(FLOW_COMMON) flow/scan_swap.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SDC)
STAGE_INPUTS_3_pdn = $(FLOW_COMMON) flow/pdn.tcl $(LAYOUT_DIR)/2_scan.odb $(LAYOUT_SDC)
STAGE_INPUTS_4_place = $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_SDC)
STAGE_INPUTS_5_cts = $(FLOW_COMMON) flow/cts.tcl flow/clock_tune.tcl $(LAYOUT_DIR)/4_place.odb $(LAYOUT_SDC)

STAGE_SCRIPT_1_floorplan = flow/floorplan.tcl
STAGE_SCRIPT_2_scan = flow/scan_swap.tcl
STAGE_SCRIPT_3_pdn = flow/pdn.tcl
STAGE_SCRIPT_4_place = flow/place.tcl
STAGE_SCRIPT_5_cts = flow/cts.tcl

# A stage's checksum file changes only when the content of its inputs or the tool's version does,
# so a stage reruns on a changed input and never on a touched one.
$(LAYOUT_DIR)/%.sum: FORCE
	@mkdir -p $(LAYOUT_DIR)
	@{ laypnr -version 2>&1 | head -1; sha256sum $(STAGE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: $* inputs changed"; fi

$(LAYOUT_DIR)/1_floorplan.sum: $(LAYOUT_NETLIST)
$(LAYOUT_DIR)/2_scan.sum: $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/3_pdn.sum: $(LAYOUT_DIR)/2_scan.odb
$(LAYOUT_DIR)/4_place.sum: $(LAYOUT_DIR)/3_pdn.odb
$(LAYOUT_DIR)/5_cts.sum: $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sum
	@echo "layout: $*, log in $(LAYOUT_DIR)/$*.log"
	@/usr/bin/time -f "layout: $* took %e s, %M KB" -o $(LAYOUT_DIR)/$*.time \
	  $(PNR) $(STAGE_SCRIPT_$*) > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/$*.log; rm -f $@; exit 1; }
	@grep -h -E '^(floorplan|scan_swap|scan_stitch|spares|place|cts|route|eco):' $(LAYOUT_DIR)/$*.log || true
	@cat $(LAYOUT_DIR)/$*.time

.PRECIOUS: $(LAYOUT_DIR)/%.sum $(LAYOUT_DIR)/%.odb

# Routing and the routed ECO
.PHONY: route eco gds views

route: $(LAYOUT_DIR)/6_route.odb
eco: $(LAYOUT_DIR)/7_eco.odb

STAGE_INPUTS_6_route = $(FLOW_COMMON) flow/route.tcl $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_SDC)
STAGE_INPUTS_7_eco = $(FLOW_COMMON) flow/eco.tcl flow/rcx.tcl flow/clock_tune.tcl $(LAYOUT_DIR)/6_route.odb $(LAYOUT_SDC)

STAGE_SCRIPT_6_route = flow/route.tcl
STAGE_SCRIPT_7_eco = flow/eco.tcl

$(LAYOUT_DIR)/6_route.sum: $(LAYOUT_DIR)/5_cts.odb
$(LAYOUT_DIR)/7_eco.sum: $(LAYOUT_DIR)/6_route.odb

# The ECO ends with status 3 when its repair does not route clean, and the routed database stands;
# either way 7_eco_delivered.txt names the database delivered, its slack and its router markers.
# Where the delivered database still has setup under 0 or hold under ECO_HOLD_AIM after its routes,
# a second pass repairs once more from it, with its clock trees as they are.
ECO_HOLD_AIM = 5.0
$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_eco.sum
	@echo "layout: 7_eco, log in $(LAYOUT_DIR)/7_eco.log"
	@rm -f $(LAYOUT_DIR)/7_eco_delivered.txt $(LAYOUT_DIR)/7_eco_avoid.txt
	@status=0; /usr/bin/time -f "layout: 7_eco took %e s, %M KB" -o $(LAYOUT_DIR)/7_eco.time \
	  $(PNR) $(STAGE_SCRIPT_7_eco) > $(LAYOUT_DIR)/7_eco.log 2>&1 || status=$$?; \
	if [ $$status -eq 3 ]; then \
	  echo "eco: the first attempt did not route clean, so the stage runs again with the cells beside its markers kept"; \
	  mv $(LAYOUT_DIR)/7_eco.log $(LAYOUT_DIR)/7_eco_attempt1.log; status=0; \
	  ECO_AVOID=$(abspath $(LAYOUT_DIR))/7_eco_avoid.txt /usr/bin/time -f "layout: 7_eco took %e s, %M KB" \
	    -o $(LAYOUT_DIR)/7_eco.time $(PNR) $(STAGE_SCRIPT_7_eco) > $(LAYOUT_DIR)/7_eco.log 2>&1 || status=$$?; \
	fi; \
	if [ $$status -eq 3 ]; then \
	  for kind in def odb; do cp $(LAYOUT_DIR)/6_route.$$kind $(LAYOUT_DIR)/7_eco.$$kind || exit 1; done; \
	  cp $(LAYOUT_DIR)/7_eco_routed.spef $(LAYOUT_DIR)/7_eco.spef || exit 1; \
	  echo "eco: the repair did not route clean, so 7_eco is the routed database of 6_route"; \
	  test -f $(LAYOUT_DIR)/7_eco_delivered.txt || { echo "eco: 7_eco_delivered.txt is missing"; exit 1; }; \
	elif [ $$status -ne 0 ]; then tail -30 $(LAYOUT_DIR)/7_eco.log; rm -f $@; exit 1; fi
	@grep -h -E '^eco:' $(LAYOUT_DIR)/7_eco.log || true
	@cat $(LAYOUT_DIR)/7_eco.time
	@if grep -q '^database 7_eco$$' $(LAYOUT_DIR)/7_eco_delivered.txt && \
	  awk '/^setup_wns/ {setup = $$2} /^hold_wns/ {hold = $$2} END {exit !(setup < 0 || hold < $(ECO_HOLD_AIM))}' \
	    $(LAYOUT_DIR)/7_eco_delivered.txt; then \
	  echo "eco: setup under 0 or hold under $(ECO_HOLD_AIM) ps after routing, so a second pass repairs from the first pass's database"; \
	  for kind in odb def spef; do mv $(LAYOUT_DIR)/7_eco.$$kind $(LAYOUT_DIR)/7_eco_pass1.$$kind || exit 1; done; \
	  for name in .log _drc.rpt _delivered.txt; do cp $(LAYOUT_DIR)/7_eco$$name $(LAYOUT_DIR)/7_eco_pass1$$name || exit 1; done; \
	  status=0; ECO_START=7_eco_pass1 /usr/bin/time -f "layout: 7_eco second pass took %e s, %M KB" -o $(LAYOUT_DIR)/7_eco.time \
	    $(PNR) $(STAGE_SCRIPT_7_eco) > $(LAYOUT_DIR)/7_eco.log 2>&1 || status=$$?; \
	  if [ $$status -eq 3 ]; then \
	    for kind in odb def spef; do cp $(LAYOUT_DIR)/7_eco_pass1.$$kind $(LAYOUT_DIR)/7_eco.$$kind || exit 1; done; \
	    echo "eco: the second pass did not route clean, so 7_eco is the first pass's database"; \
	  elif [ $$status -ne 0 ]; then tail -30 $(LAYOUT_DIR)/7_eco.log; rm -f $@; exit 1; fi; \
	  grep -h -E '^eco:' $(LAYOUT_DIR)/7_eco.log || true; \
	  cat $(LAYOUT_DIR)/7_eco.time; \
	fi
$(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/7_eco.spef: $(LAYOUT_DIR)/7_eco.odb

# GDS streamed from the ECO stage's DEF
gds: $(LAYOUT_DIR)/7_eco.gds

$(LAYOUT_DIR)/7_eco.gds: $(LAYOUT_DIR)/7_eco.def flow/gds.py flow/settings.tcl
	@echo "layout: GDS, log in $(LAYOUT_DIR)/7_eco_gds.log"
	@/usr/bin/time -f "layout: GDS took %e s, %M KB" -o $(LAYOUT_DIR)/7_eco_gds.time \
	  klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=kasese_tsc \
	  > $(LAYOUT_DIR)/7_eco_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/7_eco_gds.log; rm -f $@; exit 1; }
	@grep -h '^gds:' $(LAYOUT_DIR)/7_eco_gds.log
	@cat $(LAYOUT_DIR)/7_eco_gds.time

# Hand-off views, each Liberty file from a session with its corner alone
VIEWS_DIR ?= $(dir $(LAYOUT_DIR:%/=%))views
VIEW_WORK = $(VIEWS_DIR)/work
VIEW_INPUTS = $(FLOW_COMMON) flow/views.tcl $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/7_eco.spef
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/kasese_tsc.,odb def gds spef)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/kasese_tsc,.lef .v _func.sdc _shift.sdc _ss.lib _ff.lib _delivered.txt) $(VIEW_COPIES)

.PHONY: views views-check views-check-case

views: views-check-case
	@echo "views: every view written and checked in $(VIEWS_DIR)"

define view_part
	@mkdir -p $(VIEW_WORK)
	@echo "views: $(1), log in $(VIEW_WORK)/$(1).log"
	@FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW=$(1) /usr/bin/time -f "views: $(1) took %e s, %M KB" \
	  $(PNR) flow/views.tcl > $(VIEW_WORK)/$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/$(1).log; rm -f $@; exit 1; }
	@tail -1 $(VIEW_WORK)/$(1).log
endef

$(VIEWS_DIR)/kasese_tsc.lef: $(VIEW_INPUTS)
	$(call view_part,physical)
$(VIEWS_DIR)/kasese_tsc.v: $(VIEWS_DIR)/kasese_tsc.lef

$(VIEWS_DIR)/kasese_tsc_func.sdc: $(VIEW_INPUTS) constraints/func.sdc
	$(call view_part,func)

$(VIEWS_DIR)/kasese_tsc_shift.sdc: $(VIEW_INPUTS) constraints/shift.sdc
	$(call view_part,shift)

$(VIEWS_DIR)/kasese_tsc_ss.lib: $(VIEW_INPUTS) $(LAYOUT_SDC)
	$(call view_part,slow)

$(VIEWS_DIR)/kasese_tsc_ff.lib: $(VIEW_INPUTS) $(LAYOUT_SDC)
	$(call view_part,fast)

$(VIEW_COPIES): $(VIEWS_DIR)/kasese_tsc.%: $(LAYOUT_DIR)/7_eco.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The ECO stage names the database it delivered, its own or the route stage's
$(VIEWS_DIR)/kasese_tsc_delivered.txt: $(LAYOUT_DIR)/7_eco.odb
	@test -f $(LAYOUT_DIR)/7_eco_delivered.txt || { echo "views: $(LAYOUT_DIR)/7_eco_delivered.txt is missing"; exit 1; }
	cp $(LAYOUT_DIR)/7_eco_delivered.txt $@

# View checks, each in a session of its own
VIEW_CHECK_SCRIPT = python3 scripts/check_views.py
VIEW_DIE = $$(grep '^die' $(VIEW_WORK)/physical.txt | cut -d' ' -f2-)

define view_check
	@echo "views: check $(1), log in $(VIEW_WORK)/check_$(1).log"
	@CHECK_VIEWS=$(VIEWS_DIR) $(2) $(PNR) scripts/check_views.tcl > $(VIEW_WORK)/check_$(1).log 2>&1 || \
	  { grep '^check_views:' $(VIEW_WORK)/check_$(1).log || tail -20 $(VIEW_WORK)/check_$(1).log; exit 1; }
	@grep '^check_views:' $(VIEW_WORK)/check_$(1).log
endef

views-check: $(VIEW_FILES)
	@sed 's/^/views: delivered /' $(VIEWS_DIR)/kasese_tsc_delivered.txt | head -2
	$(call view_check,physical,CHECK_PART=physical)
	$(call view_check,flat_slow,CHECK_PART=flat CHECK_CORNER=slow)
	$(call view_check,flat_fast,CHECK_PART=flat CHECK_CORNER=fast)
	$(call view_check,model_slow,CHECK_PART=model CHECK_CORNER=slow)
	$(call view_check,model_fast,CHECK_PART=model CHECK_CORNER=fast)
	$(call view_check,sdc_func,CHECK_PART=sdc CHECK_MODE=func CHECK_SDC=$(VIEWS_DIR)/kasese_tsc_func.sdc)
	$(call view_check,sdc_shift,CHECK_PART=sdc CHECK_MODE=shift CHECK_SDC=$(VIEWS_DIR)/kasese_tsc_shift.sdc)
	@$(VIEW_CHECK_SCRIPT) outline --die "$(VIEW_DIE)" --lef $(VIEWS_DIR)/kasese_tsc.lef --def $(VIEWS_DIR)/kasese_tsc.def \
	  --gds $(VIEWS_DIR)/kasese_tsc.gds --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --top kasese_tsc
	@$(VIEW_CHECK_SCRIPT) models --flat-slow $(VIEW_WORK)/check_flat_slow.txt --model-slow $(VIEW_WORK)/check_model_slow.txt \
	  --flat-fast $(VIEW_WORK)/check_flat_fast.txt --model-fast $(VIEW_WORK)/check_model_fast.txt \
	  --slow-lib $(VIEWS_DIR)/kasese_tsc_ss.lib --fast-lib $(VIEWS_DIR)/kasese_tsc_ff.lib

# Bad cases: a LEF 54 nm too wide, a LEF pin 100 nm past the outline, the two models swapped, and a
# constraint on a port that does not exist must each fail for their own reason
views-check-case: views-check
	@echo "views-check-case: a widened LEF, a pin past the outline, swapped models and an unmatched port must fail"
	@sed 's/^\(\s*SIZE\) [0-9.]*/\1 260.118/' $(VIEWS_DIR)/kasese_tsc.lef > $(VIEW_WORK)/case_wide.lef
	@if $(VIEW_CHECK_SCRIPT) outline --die "$(VIEW_DIE)" --lef $(VIEW_WORK)/case_wide.lef --def $(VIEWS_DIR)/kasese_tsc.def \
	    --gds $(VIEWS_DIR)/kasese_tsc.gds --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --top kasese_tsc \
	    > $(VIEW_WORK)/case_wide.txt 2>&1; then cat $(VIEW_WORK)/case_wide.txt; echo "views-check-case: the wide LEF passed"; exit 1; fi
	@grep 'FAIL LEF outline 260.118' $(VIEW_WORK)/case_wide.txt
	@sed '0,/^\(\s*RECT\s\+\)[-0-9.]\+/s//\1-0.100/' $(VIEWS_DIR)/kasese_tsc.lef > $(VIEW_WORK)/case_pin.lef
	@if $(VIEW_CHECK_SCRIPT) outline --die "$(VIEW_DIE)" --lef $(VIEW_WORK)/case_pin.lef --def $(VIEWS_DIR)/kasese_tsc.def \
	    --gds $(VIEWS_DIR)/kasese_tsc.gds --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --top kasese_tsc \
	    > $(VIEW_WORK)/case_pin.txt 2>&1; then cat $(VIEW_WORK)/case_pin.txt; echo "views-check-case: the pin past the outline passed"; exit 1; fi
	@grep 'FAIL LEF pin shapes past the outline: 1 of' $(VIEW_WORK)/case_pin.txt
	@if $(VIEW_CHECK_SCRIPT) models --flat-slow $(VIEW_WORK)/check_flat_slow.txt --model-slow $(VIEW_WORK)/check_model_fast.txt \
	    --flat-fast $(VIEW_WORK)/check_flat_fast.txt --model-fast $(VIEW_WORK)/check_model_slow.txt \
	    --slow-lib $(VIEWS_DIR)/kasese_tsc_ff.lib --fast-lib $(VIEWS_DIR)/kasese_tsc_ss.lib \
	    > $(VIEW_WORK)/case_swapped.txt 2>&1; then cat $(VIEW_WORK)/case_swapped.txt; echo "views-check-case: the swapped models passed"; exit 1; fi
	@grep -m1 'FAIL slow:' $(VIEW_WORK)/case_swapped.txt && grep -m1 'FAIL fast:' $(VIEW_WORK)/case_swapped.txt && \
	  grep -m1 'FAIL .*: fast .* ps, slow' $(VIEW_WORK)/case_swapped.txt || \
	  { cat $(VIEW_WORK)/case_swapped.txt; echo "views-check-case: the swapped models failed for other reasons"; exit 1; }
	@{ cat $(VIEWS_DIR)/kasese_tsc_func.sdc; echo 'set_false_path -to [get_ports core4_fill_valid]'; } > $(VIEW_WORK)/case_unmatched.sdc
	@if CHECK_VIEWS=$(VIEWS_DIR) CHECK_PART=sdc CHECK_MODE=func CHECK_SDC=$(VIEW_WORK)/case_unmatched.sdc \
	    $(PNR) scripts/check_views.tcl > $(VIEW_WORK)/case_unmatched.txt 2>&1; then \
	  grep '^check_views' $(VIEW_WORK)/case_unmatched.txt; echo "views-check-case: the unmatched port passed"; exit 1; fi
	@grep "FAIL SDC .*core4_fill_valid' not found" $(VIEW_WORK)/case_unmatched.txt || \
	  { tail -20 $(VIEW_WORK)/case_unmatched.txt; echo "views-check-case: the unmatched port failed for other reasons"; exit 1; }
	@echo "views-check-case: failed as expected"

# Equivalence of the synthesized netlist, by a name free of the tool's
.PHONY: equivalence
equivalence: eqcheck

# Every signal port's setup and hold slack, the models against flat timing at both corners, outside
# make signoff; the same comparison with the two corners' files swapped must fail
.PHONY: views-all-ports
views-all-ports: $(VIEW_FILES)
	$(call view_check,all_flat_slow,CHECK_PART=flat CHECK_CORNER=slow CHECK_PORTS=all)
	$(call view_check,all_flat_fast,CHECK_PART=flat CHECK_CORNER=fast CHECK_PORTS=all)
	$(call view_check,all_model_slow,CHECK_PART=model CHECK_CORNER=slow CHECK_PORTS=all)
	$(call view_check,all_model_fast,CHECK_PART=model CHECK_CORNER=fast CHECK_PORTS=all)
	@$(VIEW_CHECK_SCRIPT) models --flat-slow $(VIEW_WORK)/check_all_flat_slow.txt --model-slow $(VIEW_WORK)/check_all_model_slow.txt \
	  --flat-fast $(VIEW_WORK)/check_all_flat_fast.txt --model-fast $(VIEW_WORK)/check_all_model_fast.txt \
	  --slow-lib $(VIEWS_DIR)/kasese_tsc_ss.lib --fast-lib $(VIEWS_DIR)/kasese_tsc_ff.lib
	@echo "views-all-ports: the slow flat timing against the fast model must fail"
	@if $(VIEW_CHECK_SCRIPT) models --flat-slow $(VIEW_WORK)/check_all_flat_slow.txt --model-slow $(VIEW_WORK)/check_all_model_fast.txt \
	    --flat-fast $(VIEW_WORK)/check_all_flat_fast.txt --model-fast $(VIEW_WORK)/check_all_model_fast.txt \
	    --slow-lib $(VIEWS_DIR)/kasese_tsc_ss.lib --fast-lib $(VIEWS_DIR)/kasese_tsc_ff.lib > $(VIEW_WORK)/case_all_ports.txt 2>&1; then \
	  cat $(VIEW_WORK)/case_all_ports.txt; echo "views-all-ports: the swapped models passed"; exit 1; fi
	@grep -c 'FAIL slow: .* flat$$' $(VIEW_WORK)/case_all_ports.txt | sed 's/^/views-all-ports: failed as expected, probes off: /'

# The timing model writer on a full adder timed through its carry output, against the netlist
MODEL_CASE_DIR = $(LAYOUT_DIR)/model_case

.PHONY: views-model-case
views-model-case:
	@mkdir -p $(MODEL_CASE_DIR)
	@MODEL_CASE_DIR=$(MODEL_CASE_DIR) MODEL_CASE_PART=netlist $(PNR) tools/model_case.tcl > $(MODEL_CASE_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(MODEL_CASE_DIR)/netlist.log; exit 1; }
	@MODEL_CASE_DIR=$(MODEL_CASE_DIR) MODEL_CASE_PART=model $(PNR) tools/model_case.tcl > $(MODEL_CASE_DIR)/model.log 2>&1 || \
	  { tail -20 $(MODEL_CASE_DIR)/model.log; exit 1; }
	@grep '^model_case:' $(MODEL_CASE_DIR)/model.log

# Metal-only change on the released routed database, and its sign-off checks
# The change sets the metal revision to METAL_CHANGE_REVISION and wires a spare inverter and flop of
# METAL_CHANGE_CLUSTER into a net pair; its configuration compares it with the released database.
METAL_DIR ?= $(dir $(LAYOUT_DIR:%/=%))metal
METAL_CHANGE_REVISION ?= 1
METAL_CHANGE_CLUSTER ?= spare_r3c4
METAL_CHECKS ?= frozen,equiv,routing,drc,slack

.PHONY: metal metal-signoff

metal: $(METAL_DIR)/8_metal.gds

$(METAL_DIR)/8_metal.odb: $(FLOW_COMMON) flow/metal_change.tcl $(LAYOUT_DIR)/7_eco.odb
	@mkdir -p $(METAL_DIR)
	@echo "metal: revision $(METAL_CHANGE_REVISION) on $(LAYOUT_DIR)/7_eco.odb, log in $(METAL_DIR)/8_metal.log"
	@FLOW_RESULTS=$(METAL_DIR) METAL_START=$(LAYOUT_DIR)/7_eco.odb METAL_CHANGE_REVISION=$(METAL_CHANGE_REVISION) \
	  METAL_CHANGE_CLUSTER=$(METAL_CHANGE_CLUSTER) /usr/bin/time -f "metal: took %e s, %M KB" -o $(METAL_DIR)/8_metal.time \
	  $(PNR) flow/metal_change.tcl > $(METAL_DIR)/8_metal.log 2>&1 || { tail -30 $(METAL_DIR)/8_metal.log; rm -f $@; exit 1; }
	@grep -h '^metal:' $(METAL_DIR)/8_metal.log
	@cat $(METAL_DIR)/8_metal.time
$(METAL_DIR)/8_metal.def: $(METAL_DIR)/8_metal.odb

$(METAL_DIR)/8_metal.gds: $(METAL_DIR)/8_metal.def flow/gds.py flow/settings.tcl
	@klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd top=kasese_tsc \
	  > $(METAL_DIR)/8_metal_gds.log 2>&1 || { tail -20 $(METAL_DIR)/8_metal_gds.log; rm -f $@; exit 1; }
	@grep -h '^gds:' $(METAL_DIR)/8_metal_gds.log
	python3 scripts/metal_change_report.py $(LAYOUT_DIR)/7_eco.def $(METAL_DIR)/8_metal.def \
	  --out $(METAL_DIR)/8_metal_nets.json

metal-signoff: metal
	$(MAKE) synth METAL_REVISION=$(METAL_CHANGE_REVISION)
	signoff run signoff/kasese_tsc_metal.toml -j 8 --only $(METAL_CHECKS) -D layout=$(LAYOUT_DIR) -D metal=$(METAL_DIR) \
	  -D revision=$(METAL_CHANGE_REVISION) --out $(METAL_DIR)/signoff
