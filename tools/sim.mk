# Testbench builds and runs: Verilator (bench) and Poppy (bench-sim)

.PHONY: bench bench-sim bench-build

SIM_BUILD := $(BUILD)/tb
BENCH_THREADS ?= 2
BENCH_PERIOD ?= 0.943
BENCH_RUNS ?= workload one_port latency host_stall random_stall flr_vf flr_pf timeout resets registers cases

# The cell models come last: their timescale directive would otherwise apply to the files after them.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL := rtl/hpm_pkg.sv $(filter-out rtl/hpm_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard model/macros/*.sv))
BENCH_TB := model/hpm_ref_model.sv tb/hpm_bench_pkg.sv tb/hpm_scoreboard.sv tb/hpm_host_agent.sv \
            tb/hpm_qm_agent.sv tb/hpm_ring_agent.sv tb/hpm_bench_env.sv tb/hpm_tb.sv

VERILATOR ?= verilator
VERILATOR_BIN := $(SIM_BUILD)/verilator/Vhpm_tb

$(VERILATOR_BIN): $(BENCH_RTL) $(BENCH_TB) tools/sim.mk
	@mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module hpm_tb -Mdir $(SIM_BUILD)/verilator -o Vhpm_tb \
	  $(BENCH_RTL) $(BENCH_TB) $(CELL_MODELS) > $(SIM_BUILD)/verilator_build.log 2>&1 \
	  || (tail -n 40 $(SIM_BUILD)/verilator_build.log; exit 1)

bench-build: $(VERILATOR_BIN)

# A run passes when its last line of its own (simulator reports aside) is BENCH PASS.
bench: $(VERILATOR_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_BUILD)/verilator_$$run.log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  printf '%-14s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep '^FIGURE' $$log || true; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

$(SIM_BUILD)/poppy.f: $(BENCH_RTL) $(BENCH_TB) tools/sim.mk
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) $(CELL_MODELS) > $@

bench-sim: $(SIM_BUILD)/poppy.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_BUILD)/poppy_$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_TOOL) sim -f $(SIM_BUILD)/poppy.f --top hpm_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) --cache $(SIM_BUILD)/poppy_cache +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^ *$$' $$log | grep -v '^$(SIM_TOOL):' | tail -n 1); \
	  printf '%-14s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  grep '^FIGURE' $$log || true; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
