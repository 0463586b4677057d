# Equivalence cases of fine clock gates

CASES_DIR ?= build/eqcheck_cases
CASES_WALL ?= 900
CASES_HINTS ?= 1
# job lines to add, split by semicolons
CASES_JOB ?=
case_dir = $(shell realpath -m $(CASES_DIR)/$*)
CASES = gate_behind_gate gate_alone fill fill_behind_gate fill_behind_mux

top_gate_behind_gate = eq_gate_behind_gate
clocks_gate_behind_gate = clk
bits_gate_behind_gate = 2
files_gate_behind_gate = rtl/tsc_clock_gate.sv tests/cases/eq_gate_behind_gate.sv

top_gate_alone = eq_gate_alone
clocks_gate_alone = clk
bits_gate_alone = 2
files_gate_alone = $(files_gate_behind_gate)

top_fill = tsc_fill
clocks_fill = clk gclk
bits_fill = 8
files_fill = rtl/tsc_pkg.sv rtl/tsc_sram_tp64x64.sv rtl/tsc_fill.sv

top_fill_behind_gate = eq_fill_behind_gate
clocks_fill_behind_gate = clk
bits_fill_behind_gate = 8
files_fill_behind_gate = rtl/tsc_pkg.sv rtl/tsc_sram_tp64x64.sv rtl/tsc_clock_gate.sv rtl/tsc_fill.sv \
  tests/cases/eq_gate_behind_gate.sv

# The synthesis infers no fine gate behind the scan clock mux, so this case
# reads the netlist of fill_behind_gate, whose gates it keeps as cells.
top_fill_behind_mux = eq_fill_behind_mux
clocks_fill_behind_mux = clk
checked_clocks_fill_behind_mux = clk scan_clk
bits_fill_behind_mux = 8
reset_fill_behind_mux = rst_n
files_fill_behind_mux = $(files_fill_behind_gate) rtl/tsc_clock_mux.sv rtl/tsc_reset_sync.sv \
  tests/cases/eq_gate_behind_mux.sv
synth_files_fill_behind_mux = rtl/tsc_pkg.sv rtl/tsc_clock_mux.sv rtl/tsc_reset_sync.sv \
  tests/cases/eq_gate_behind_mux.sv $(CASES_DIR)/fill_behind_gate/eq_fill_behind_gate.v
eqcheck-case-fill_behind_mux: eqcheck-case-fill_behind_gate

.PHONY: eqcheck-cases always

# Run every case, then list the verdicts. A case without a proof fails its
# target, so give make -k to see them all.
eqcheck-cases: $(addprefix eqcheck-case-,$(CASES))
	@for case in $(CASES); do echo "eqcheck-cases: $$case: $$(cat $(CASES_DIR)/$$case/verdict.txt)"; done

# synthesize, write the reference and check one case
eqcheck-case-%: always
	@mkdir -p $(CASES_DIR)/$*
	@gatesyn tools/eqcheck_cases.tcl -out $(CASES_DIR)/$* -top $(top_$*) -clocks "$(clocks_$*)" -reset $(or $(reset_$*),rst) \
	  -min_bits $(bits_$*) -threads 4 -files "$(or $(synth_files_$*),$(files_$*))" \
	  > $(CASES_DIR)/$*/synth.log 2>&1 || { tail -20 $(CASES_DIR)/$*/synth.log; exit 1; }
	@grep -h 'SEQ-011' $(CASES_DIR)/$*/synth.log
	@rm -rf $(case_dir)/eqcheck && mkdir -p $(case_dir)/eqcheck/in
	@gatesyn ref --top $(top_$*) $$(sed 's/^/--lib /' $(case_dir)/liberty.txt) \
	  --findings $(case_dir)/eqcheck/in/findings.txt -o $(case_dir)/eqcheck/in/ref.v $(files_$*) \
	  > $(case_dir)/eqcheck/ref.log 2>&1 || { tail -20 $(case_dir)/eqcheck/ref.log; exit 1; }
	@cp $(case_dir)/$(top_$*).v $(case_dir)/eqcheck/in/netlist.v
	@cp -r $(case_dir)/stages $(case_dir)/eqcheck/in/stages
	@sed -e "s@%TOP%@$(top_$*)@" -e "s@%WALL%@$(CASES_WALL)@" \
	  -e "s@%CLOCKS%@$$(echo $(or $(checked_clocks_$*),$(clocks_$*)) | sed "s/[^ ]*/'&'/g; s/ /, /g")@" \
	  -e "s@%LIBERTY%@$$(sed "s/.*/'&'/" $(case_dir)/liberty.txt | paste -sd, | sed 's/,/, /g')@" \
	  $(if $(filter 0,$(CASES_HINTS)),-e '/^hints:/d') tools/eqcheck_case.yaml > $(case_dir)/eqcheck/job.yaml
	@$(if $(CASES_JOB),echo '$(CASES_JOB)' | tr ';' '\n' >> $(case_dir)/eqcheck/job.yaml,true)
	@cd $(case_dir)/eqcheck && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  verdict="$$(grep -h -o 'Verdict: [A-Z]*' eqcheck.log || echo 'no verdict')"; \
	  echo "$$verdict, exit $$status$(if $(CASES_JOB), with $(CASES_JOB))$(if $(filter 0,$(CASES_HINTS)), without hints)" > ../verdict.txt; \
	  echo "eqcheck-case-$*: $$(cat ../verdict.txt)"; exit $$status

always:
