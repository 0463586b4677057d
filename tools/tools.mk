# Synthesis and equivalence

DIR_BANKS ?= 8
METAL_REVISION ?= 0
SYNTH_DIR ?= build/synth$(if $(filter-out 8,$(DIR_BANKS)),/banks$(DIR_BANKS))$(if $(filter-out 0,$(METAL_REVISION)),/revision$(METAL_REVISION))
SYNTH_THREADS ?= 8
RTL_SOURCES = $(shell sed -e 's@\(#\|//\).*@@' rtl/files.f)

.PHONY: synth eqcheck

# synthesis
synth: $(SYNTH_DIR)/kasese_tsc.v

$(SYNTH_DIR)/kasese_tsc.v: tools/synth.tcl constraints/func.sdc rtl/files.f $(RTL_SOURCES)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: gatesyn at DIR_BANKS = $(DIR_BANKS), log in $(SYNTH_DIR)/synth.log"
	@/usr/bin/time -f "synth: %e s, %M KB" -o $(SYNTH_DIR)/time.txt \
	  gatesyn tools/synth.tcl -out $(SYNTH_DIR) -banks $(DIR_BANKS) -revision $(METAL_REVISION) -threads $(SYNTH_THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E '^synth:|FLOW-04[0-2]' $(SYNTH_DIR)/synth.log $(SYNTH_DIR)/time.txt

$(SYNTH_DIR)/liberty.txt: $(SYNTH_DIR)/kasese_tsc.v

# Equivalence of a netlist with the RTL. eqcheck refuses links and inputs in its
# working folder, so it runs in the real build folder with its inputs in in/.
# SCAN=1 is for a netlist with stitched chains: scan_en is held at 0 and scan_out
# is taken off both designs.
NETLIST ?= $(SYNTH_DIR)/kasese_tsc.v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DIR = $(shell realpath -m $(SYNTH_DIR))/eqcheck
SCAN ?= 0
EQ_WALL ?= 3600

eqcheck: $(NETLIST) $(SYNTH_DIR)/liberty.txt
	@echo "eqcheck: $(NETLIST) against the RTL at DIR_BANKS = $(DIR_BANKS), in $(EQ_DIR)"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@gatesyn ref --top kasese_tsc -G DIR_BANKS=$(DIR_BANKS) -G METAL_REVISION=$(METAL_REVISION) \
	  $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) $(if $(filter 1,$(SCAN)),--remove-port scan_out) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v -f rtl/files.f \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@echo "eqcheck: reference written, findings: $$(cut -d' ' -f1 $(EQ_DIR)/in/findings.txt | sort | uniq -c | tr -s ' \n' ' ')"
	@python3 tools/eqcheck_netlist.py $(NETLIST) $(EQ_DIR)/in/netlist.v $(if $(filter 1,$(SCAN)),scan_out)
	@cp -rl $$(realpath $(EQ_HINTS)) $(EQ_DIR)/in/stages
	@sed -e "s@%LIBERTY%@$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd, | sed 's/,/, /g')@" \
	  -e "s@%WALL%@$(EQ_WALL)@" \
	  -e "$(if $(filter 1,$(SCAN)),s@^#constants@constants@,/^#constants/d)" \
	  tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@echo "eqcheck: running, log in $(EQ_DIR)/eqcheck.log"
	@cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log; \
	  echo "eqcheck: exit $$status"; \
	  if [ $$status -eq 2 ] && grep -q '^own:equivalence ' $(CURDIR)/signoff/pending; then \
	    echo "eqcheck: OPEN no verdict, held open by signoff/pending: $$(grep '^own:equivalence ' $(CURDIR)/signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	    exit 0; fi; \
	  if [ $$status -eq 0 ] && grep -q '^own:equivalence ' $(CURDIR)/signoff/pending; then \
	    echo "eqcheck: FAIL signoff/pending lists own:equivalence, which is proved"; exit 1; fi; \
	  exit $$status
