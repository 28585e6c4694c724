# Testbench, reference model and their runs

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/dtc_tb
BENCH_TESTS := workload sustained throughput_row0 throughput_row1 throughput_row2 throughput_row3 return_grants \
  return_shares backlog_split idle misses lines stalls flush core_reset apb_reset format registers protocol line_order random
BENCH_SEED := 1
CLK_PERIOD_NS := 0.909
BENCH_JOBS ?= 4

# Start every register from a random value, so that a reset held off by a clock gate shows
BENCH_X_FLAGS := --x-assign unique --x-initial unique
BENCH_RANDOM_STATE := +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

# Kit model of the clock-gate cell, read where the kit keeps it
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_SOURCES := $(shell cat tb/dtc_tb.f)

.PHONY: bench bench-build bench-files bench-sim bench-cases model-test

# Fail when an RTL file is missing from the file list or the kit model is absent
bench-files:
	@missing=$$(for f in rtl/*.sv; do grep -qx "$$f" tb/dtc_tb.f || echo $$f; done); \
	if [ -n "$$missing" ]; then echo "tb/dtc_tb.f lacks: $$missing"; exit 1; fi
	@test -f "$(KIT_SEQ_MODEL)" || { echo "kit cell model not found: $(KIT_SEQ_MODEL)"; exit 1; }

$(BENCH_BIN): $(BENCH_SOURCES) tb/dtc_tb.f | bench-files
	@mkdir -p $(BENCH_DIR)
	@echo "verilator: building the testbench, log in $(BENCH_DIR)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --output-split 20000 $(BENCH_X_FLAGS) -f tb/dtc_tb.f $(KIT_SEQ_MODEL) --top-module dtc_tb \
	  -Mdir $(BENCH_DIR)/obj -o dtc_tb > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# A run passes when its last line of its own is BENCH PASS and nothing says BENCH FAIL
# $(call bench_runs,COMMAND,LOG FOLDER,EXTRA ARGUMENTS)
define bench_runs
	@mkdir -p $(2); failed=0; start=$$(date +%s.%N); \
	for t in $(BENCH_TESTS); do \
	  args="+test=$$t"; [ $$t = random ] && args="$$args +seed=$(BENCH_SEED)"; \
	  t0=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(CLK_PERIOD_NS) $(3) > $(2)/$$t.log 2>&1 || true; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^ *$$' $(2)/$$t.log | tail -1 || true); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$t.log; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-16s %s %6.2f s\n' $$t $$verdict $$(echo "$$t1 - $$t0" | bc); \
	  { grep -h '^FIGURE' $(2)/$$t.log || true; } | sed 's/^/    /'; \
	  if [ $$verdict = FAIL ]; then { grep -m 5 -e '^ERROR' -e 'Error' -e 'Fatal' $(2)/$$t.log || true; } | sed 's/^/    /'; fi; \
	done; \
	end=$$(date +%s.%N); \
	printf 'all runs: %.2f s, %d failed\n' $$(echo "$$end - $$start" | bc) $$failed; \
	test $$failed -eq 0
endef

# Every run in Verilator, as sign-off gives them
bench: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR)/verilator,$(BENCH_RANDOM_STATE))

# Every run in the four-state simulator; SIM_RUN comes from the tool include
bench-sim: bench-files
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set"; exit 1; }
	$(call bench_runs,$(SIM_RUN) -f tb/dtc_tb.f $(KIT_SEQ_MODEL) --top dtc_tb,$(BENCH_DIR)/sim)

# Each monitor of the bench fails on its planted fault, in the four-state simulator
# $(call bench_case,NAME,PATCH OR NOTHING,PLUS-ARGS,LINE THAT THE FAILURE PRINTS)
BENCH_CASES := $(BENCH_DIR)/cases

define bench_case
	@echo "case $(1): expected to fail"
	@rm -rf $(BENCH_CASES)/$(1) && mkdir -p $(BENCH_CASES)/$(1) && cp -r rtl $(BENCH_CASES)/$(1)/
	@$(if $(2),patch --quiet -d $(BENCH_CASES)/$(1) -p1 < $(2),true)
	@sed 's|^rtl/|$(BENCH_CASES)/$(1)/rtl/|' tb/dtc_tb.f > $(BENCH_CASES)/$(1)/files.f
	@if $(SIM_RUN) -f $(BENCH_CASES)/$(1)/files.f $(KIT_SEQ_MODEL) --top dtc_tb $(3) +period_ns=$(CLK_PERIOD_NS) \
	  > $(BENCH_CASES)/$(1)/run.log 2>&1; then echo "case $(1): the bench passed a bad input"; exit 1; fi
	@grep -q -E "$(4)" $(BENCH_CASES)/$(1)/run.log \
	  || { tail -5 $(BENCH_CASES)/$(1)/run.log; echo "case $(1): failed, but not on the planted fault"; exit 1; }
	@grep -m 1 -E "$(4)" $(BENCH_CASES)/$(1)/run.log | sed 's/^/    /'
	@echo "case $(1): failed as expected (log in $(BENCH_CASES)/$(1)/run.log)"
endef

bench-cases: bench-files
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set"; exit 1; }
	$(call bench_case,gate_test_enable,tests/cases/bench_gate_test_enable.patch,+test=idle,BENCH FAIL: \[root clock gate\])
	$(call bench_case,lane2_write,tests/cases/bench_lane2_write.patch,+test=misses,BENCH FAIL: \[SRAM writes\])
	$(call bench_case,rsp_wait_bound,,+test=workload +rsp_wait_max=1,BENCH FAIL: \[slice response wait\])
	$(call bench_case,read_under_write,tests/cases/bench_read_under_write.patch,+test=line_order,BENCH FAIL: \[read under write\])
	$(call bench_case,write_under_read,tests/cases/bench_write_under_read.patch,+test=line_order,BENCH FAIL: \[read under write\])

# Reference model self-test, and its mapping check seen to fail on a wrong rule
model-test:
	@mkdir -p $(BENCH_DIR)
	python3 model/dtc_model.py --self-test
	python3 tests/test_dtc_model.py
	@if python3 model/dtc_model.py --self-test --mapping tests/cases/set_from_low_tile_bits.py \
	  > $(BENCH_DIR)/bad_mapping.log 2>&1; then \
	  echo "the mapping check passed a wrong set rule"; exit 1; \
	else echo "wrong set rule rejected as expected (log in $(BENCH_DIR)/bad_mapping.log)"; fi
