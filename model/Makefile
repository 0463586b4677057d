# Protocol and pipeline models

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL := $(ROOT)/model
BUILD ?= $(ROOT)/build/model
THREADS ?= 8
TIME_LIMIT ?= 300
CASES := $(ROOT)/tests/cases

RUN = BUILD=$(BUILD) THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) sh $(MODEL)/run_model.sh
SLICE = DEADLOCK=stuttering $(RUN) $(MODEL)/slice_protocol.m
BANK = DEADLOCK=off $(RUN) $(MODEL)/bank_pipeline.m

SLICE_LIVENESS = RESETS=0 BOTH_CORES=false CHECK_LIVENESS=true
BANK_LIVENESS = SOURCES=3 PARK_SLOTS=2 CHECK_LIVENESS=true

.PHONY: model model-slice model-bank model-faults model-cases reference

model: model-slice model-bank reference

model-slice:
	$(SLICE) slice_protocol pass
	$(SLICE) slice_protocol_liveness pass $(SLICE_LIVENESS)

model-bank:
	$(BANK) bank_pipeline pass CHECK_LIVENESS=false
	$(BANK) bank_pipeline_liveness pass $(BANK_LIVENESS)

# Each fix switched off must give a counterexample
model-faults:
	$(SLICE) fault_release_cancel "live slice belongs to a live tensor" FIX_RELEASE_CANCEL=false
	$(SLICE) fault_release_counter "deadlock" FIX_RELEASE_COUNTER=false
	$(SLICE) fault_count_hold "count equals outstanding references" FIX_COUNT_HOLD=false
	$(SLICE) fault_mc_flush "tracker does not expect|holds its own data" FIX_MC_FLUSH=false
	$(SLICE) fault_life_init "count equals outstanding references" FIX_LIFE_INIT=false
	$(SLICE) fault_layer_gate "not active|holds its slice" FIX_LAYER_GATE=false
	$(SLICE) fault_credit_return "free credits plus entries in use" FIX_CREDIT_RETURN=false
	$(SLICE) fault_compiler_rule "deadlock" BREAK_COMPILER_RULE=true
	DEADLOCK=off $(RUN) $(MODEL)/slice_protocol.m fault_release_counter_liveness "liveness property" $(SLICE_LIVENESS) FIX_RELEASE_COUNTER=false
	$(BANK) fault_r1_forward "present|live way|hold one tag" CHECK_LIVENESS=false FIX_R1_FORWARD=false
	$(BANK) fault_r2_park "waits on a fill in flight" CHECK_LIVENESS=false FIX_R2_PARK_IN_D2=false
	$(BANK) fault_r12_grant "park slots overflow" CHECK_LIVENESS=false FIX_R12_GRANT=false
	$(BANK) fault_hold_row "hold one tag|SRAM row matches|present" CHECK_LIVENESS=false FIX_HOLD_ROW=false
	$(BANK) fault_r2_park_liveness "liveness property" $(BANK_LIVENESS) SOURCES=2 FIX_R2_PARK_IN_D2=false CHECK_PARK_WAIT=false

# Trim the fault runs' traces into testbench cases
TRIM = python3 $(MODEL)/trim_trace.py

model-cases: model-faults
	mkdir -p $(CASES)
	$(TRIM) $(BUILD)/fault_release_cancel.log --title "slice protocol: release overtakes the expansion of its tensor" --switch FIX_RELEASE_CANCEL=false > $(CASES)/model_release_cancel.txt
	$(TRIM) $(BUILD)/fault_release_counter.log --title "slice protocol: set-full answer crosses the release that frees a way" --switch FIX_RELEASE_COUNTER=false > $(CASES)/model_release_counter.txt
	$(TRIM) $(BUILD)/fault_count_hold.log --title "slice protocol: reference count overflow on reuse" --switch FIX_COUNT_HOLD=false > $(CASES)/model_count_hold.txt
	$(TRIM) $(BUILD)/fault_mc_flush.log --title "slice protocol: controller delivers old beats after a clk reset" --switch FIX_MC_FLUSH=false > $(CASES)/model_mc_flush.txt
	$(TRIM) $(BUILD)/fault_life_init.log --title "slice protocol: lifetime records kept through a clk reset" --switch FIX_LIFE_INIT=false > $(CASES)/model_life_init.txt
	$(TRIM) $(BUILD)/fault_layer_gate.log --title "slice protocol: core runs ahead of the descriptor of its layer" --switch FIX_LAYER_GATE=false > $(CASES)/model_layer_gate.txt
	$(TRIM) $(BUILD)/fault_credit_return.log --title "slice protocol: produce lookup keeps its tracker credit" --switch FIX_CREDIT_RETURN=false > $(CASES)/model_credit_return.txt
	$(TRIM) $(BUILD)/fault_compiler_rule.log --title "slice protocol: four slices on one set within the prefetch window" --switch BREAK_COMPILER_RULE=true > $(CASES)/model_compiler_rule.txt
	$(TRIM) $(BUILD)/fault_r1_forward.log --title "bank pipeline: D2 without forwarding from D3 and the write buffer" --switch FIX_R1_FORWARD=false > $(CASES)/model_r1_forward.txt
	$(TRIM) $(BUILD)/fault_r2_park.log --title "bank pipeline: park slot written at the end of D3" --switch FIX_R2_PARK_IN_D2=false > $(CASES)/model_r2_park.txt
	$(TRIM) $(BUILD)/fault_r12_grant.log --title "bank pipeline: grant while any park slot is free" --switch FIX_R12_GRANT=false > $(CASES)/model_r12_grant.txt
	$(TRIM) $(BUILD)/fault_hold_row.log --title "bank pipeline: held D2 without the row hold register" --switch FIX_HOLD_ROW=false > $(CASES)/model_hold_row.txt

# Reference model self-test, which every injected fault must make fail
REFERENCE = python3 $(MODEL)/tsc_ref.py
REFERENCE_FAULTS = wrong-serial wrong-window hash-placement no-overflow-hold \
	no-release-cancel credit-leak no-retry

reference:
	mkdir -p $(BUILD)
	$(REFERENCE) --selftest
	@for fault in $(REFERENCE_FAULTS); do \
	    $(REFERENCE) --selftest --inject $$fault > $(BUILD)/reference_$$fault.log; \
	    status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q " failed$$" $(BUILD)/reference_$$fault.log; then \
	        echo "reference --inject $$fault: FAIL, the self-test did not fail (exit $$status)"; \
	        exit 1; \
	    fi; \
	    echo "reference --inject $$fault: self-test failed as expected, $$(tail -1 $(BUILD)/reference_$$fault.log)"; \
	done
