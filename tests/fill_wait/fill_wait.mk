# Fill wait behind evictions, measured on a testbench of its own

FILL_WAIT_DIR := build/fill_wait
FILL_WAIT_BIN := $(FILL_WAIT_DIR)/obj/dtc_tb
FILL_WAIT_JOBS ?= 3
FILL_WAIT_SEEDS ?= 1-10

.PHONY: fill-wait test-fill-wait

# Build the testbench with the monitor bound in, apart from sign-off's
$(FILL_WAIT_BIN): $(BENCH_SOURCES) tb/dtc_tb.f tests/fill_wait/dtc_fill_wait.sv | bench-files
	@mkdir -p $(FILL_WAIT_DIR)
	@echo "verilator: building the fill wait testbench, log in $(FILL_WAIT_DIR)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(FILL_WAIT_JOBS) --output-split 20000 $(BENCH_X_FLAGS) -f tb/dtc_tb.f tests/fill_wait/dtc_fill_wait.sv \
	  $(KIT_SEQ_MODEL) --top-module dtc_tb -Mdir $(FILL_WAIT_DIR)/obj -o dtc_tb > $(FILL_WAIT_DIR)/build.log 2>&1 \
	  || { tail -30 $(FILL_WAIT_DIR)/build.log; exit 1; }

# Sweep the runs with misses and evictions over seeds
fill-wait: $(FILL_WAIT_BIN)
	$(PYTHON) tests/fill_wait/fill_wait.py --bench $(FILL_WAIT_BIN) --jobs $(FILL_WAIT_JOBS) \
	  --seeds $(FILL_WAIT_SEEDS) --out $(FILL_WAIT_DIR)/sweep

# Show the monitor failing when its own address is one off
test-fill-wait: $(FILL_WAIT_BIN)
	@mkdir -p $(FILL_WAIT_DIR)/checks
	@if $(FILL_WAIT_BIN) +test=misses +seed=1 +period_ns=$(CLK_PERIOD_NS) $(BENCH_RANDOM_STATE) \
	    +fill_wait_address_skew=1 > $(FILL_WAIT_DIR)/checks/address_skew.log 2>&1; then \
	  echo "fill wait: the monitor passed a wrong address"; exit 1; fi
	@grep -q "BENCH FAIL: \[fill wait\] read for slice" $(FILL_WAIT_DIR)/checks/address_skew.log \
	  || { echo "fill wait: the run with a wrong address failed for another reason"; exit 1; }
	@echo "fill wait: a wrong address rejected as expected (log in $(FILL_WAIT_DIR)/checks/address_skew.log)"
