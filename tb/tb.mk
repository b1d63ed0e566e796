# Testbench build and runs

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := tme_tb
BENCH_RUNS := workload core_reset config_reset backpressure reports fences registers stress
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES := model/tme_model.sv tb/tme_tb_pkg.sv tb/tme_tb.sv
BENCH_DESIGN = $(wildcard rtl/*.v) $(wildcard tb/models/*.v) $(BENCH_CELLS)
BENCH_PLUSARGS ?=

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

# The cell library has its own timescale, so files without one get 1ns/1ps.
$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_DESIGN)
	@test -n "$(FLOW_HOME)" || { echo "bench: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(abspath $@) \
	  $(BENCH_SOURCES) $(BENCH_DESIGN) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Run every test and fail if any run's last line is not BENCH PASS
bench: $(BENCH_DIR)/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/$(BENCH_TOP) +test=$$run +period_ns=1.176 $(BENCH_PLUSARGS) +verilator+quiet > $(BENCH_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/  /'; \
	  printf 'bench: %-14s %-11s %6d ms\n' "$$run" "$$verdict" "$$milliseconds"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then \
	    grep -E '^(ERROR|failed case)' $(BENCH_DIR)/$$run.log | head -n 12 | sed 's/^/  /'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
