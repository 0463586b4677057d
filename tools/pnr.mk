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
STAGE_INPUTS_4_place = $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_SDC)
STAGE_INPUTS_5_cts = $(FLOW_COMMON) flow/cts.tcl $(LAYOUT_DIR)/4_place.odb $(LAYOUT_SDC)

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
	@grep -h -E '^(floorplan|scan_swap|scan_stitch|place|cts|route|eco):' $(LAYOUT_DIR)/$*.log || true
	@cat $(LAYOUT_DIR)/$*.time

.PRECIOUS: $(LAYOUT_DIR)/%.sum $(LAYOUT_DIR)/%.odb

# Routing and the routed ECO
.PHONY: route eco gds views

route: $(LAYOUT_DIR)/6_route.odb
eco: $(LAYOUT_DIR)/7_eco.odb

STAGE_INPUTS_6_route = $(FLOW_COMMON) flow/route.tcl $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_SDC)
STAGE_INPUTS_7_eco = $(FLOW_COMMON) flow/eco.tcl $(LAYOUT_DIR)/6_route.odb $(LAYOUT_SDC)

STAGE_SCRIPT_6_route = flow/route.tcl
STAGE_SCRIPT_7_eco = flow/eco.tcl

$(LAYOUT_DIR)/6_route.sum: $(LAYOUT_DIR)/5_cts.odb
$(LAYOUT_DIR)/7_eco.sum: $(LAYOUT_DIR)/6_route.odb

# The ECO ends with status 3 when its repair does not route clean, and the routed database stands;
# either way 7_eco_delivered.txt names the database delivered, its slack and its router markers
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
	  for kind in def spef odb; do cp $(LAYOUT_DIR)/6_route.$$kind $(LAYOUT_DIR)/7_eco.$$kind || exit 1; done; \
	  echo "eco: the repair did not route clean, so 7_eco is the routed database of 6_route"; \
	  test -f $(LAYOUT_DIR)/7_eco_delivered.txt || { echo "eco: 7_eco_delivered.txt is missing"; exit 1; }; \
	elif [ $$status -ne 0 ]; then tail -30 $(LAYOUT_DIR)/7_eco.log; rm -f $@; exit 1; fi
	@grep -h -E '^eco:' $(LAYOUT_DIR)/7_eco.log || true
	@cat $(LAYOUT_DIR)/7_eco.time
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
VIEWS_DIR ?= build/views
VIEW_INPUTS = $(FLOW_COMMON) flow/views.tcl $(LAYOUT_DIR)/7_eco.odb
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/kasese_tsc.,odb def gds spef)

views: $(VIEWS_DIR)/kasese_tsc.lef $(VIEWS_DIR)/kasese_tsc_func.sdc $(VIEWS_DIR)/kasese_tsc_shift.sdc \
  $(VIEWS_DIR)/kasese_tsc_ss.lib $(VIEWS_DIR)/kasese_tsc_ff.lib $(VIEW_COPIES)

define view_part
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(1), log in $(VIEWS_DIR)/$(1).log"
	@FLOW_VIEWS=$(VIEWS_DIR) FLOW_VIEW=$(1) $(PNR) flow/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/$(1).log; rm -f $@; exit 1; }
endef

$(VIEWS_DIR)/kasese_tsc.lef: $(VIEW_INPUTS)
	$(call view_part,physical)

$(VIEWS_DIR)/kasese_tsc_func.sdc: $(VIEW_INPUTS) constraints/func.sdc
	$(call view_part,func)

$(VIEWS_DIR)/kasese_tsc_shift.sdc: $(VIEW_INPUTS) constraints/shift.sdc
	$(call view_part,shift)

$(VIEWS_DIR)/kasese_tsc_ss.lib: $(VIEW_INPUTS) $(LAYOUT_DIR)/7_eco.spef $(LAYOUT_SDC)
	$(call view_part,slow)

$(VIEWS_DIR)/kasese_tsc_ff.lib: $(VIEW_INPUTS) $(LAYOUT_DIR)/7_eco.spef $(LAYOUT_SDC)
	$(call view_part,fast)

$(VIEW_COPIES): $(VIEWS_DIR)/kasese_tsc.%: $(LAYOUT_DIR)/7_eco.%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Equivalence of the synthesized netlist, by a name free of the tool's
.PHONY: equivalence
equivalence: eqcheck
