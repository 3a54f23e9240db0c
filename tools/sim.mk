# Testbench builds and runs: Verilator (bench) and Poppy (bench-sim)

.PHONY: bench bench-sim bench-build

SIM_BUILD := $(BUILD)/tb
BENCH_THREADS ?= 2
BENCH_PERIOD ?= 0.943
BENCH_RUNS ?= workload one_port latency host_stall random_stall flr_vf flr_pf timeout resets registers reset_access cases

# The cell models come last: their timescale directive would otherwise apply to the files after them.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL := rtl/hpm_pkg.sv $(filter-out rtl/hpm_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard model/macros/*.sv))
# reset_edges.sv binds a checker into the design, which the sign-off bench may not do, so only these builds take it
BENCH_TB := model/hpm_ref_model.sv tb/hpm_bench_pkg.sv tb/hpm_scoreboard.sv tb/hpm_host_agent.sv \
            tb/hpm_qm_agent.sv tb/hpm_ring_agent.sv tb/hpm_bench_env.sv tb/hpm_tb.sv tests/cases/reset_edges.sv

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


# ==========================================================================================
# Netlist checks: scan shift through every chain, and a four-state run through both resets
# ==========================================================================================

.PHONY: sim-scan-port sim-scan-top sim-xcheck-port sim-xcheck-top sim-scan-fail sim-scan-fail-top sim-xcheck-fail sim-checks

SIM_CHECK_DIR := $(BUILD)/sim
SIM_CHECK_THREADS ?= 2
SIM_CHECK_TIMEOUT ?= 1800
SIM_PORT_NETLIST ?= $(BUILD)/hpm_port/final.v
SIM_TOP_NETLIST ?= $(BUILD)/hpm_top/final.v
SIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACROS := $(sort $(wildcard model/macros/*.sv))

# Chain lengths of the plan (chains:flops)
SCAN_PLAN_PORT ?= 0-7:1305-1306
SCAN_PLAN_TOP ?= 0-63:1305-1306 64-70:1313-1314 71:98

# The planted faults: one flop left out of partition chain 3 and of top chain 66, and host_rx_ready driven
# from an open input
SCAN_FAIL_CHAIN := 3
SCAN_FAIL_TOP_CHAIN := 66
SCAN_FAIL_POSITION := 600
XCHECK_FAIL_PORT := host_rx_ready

# $(call sim_prepare,DIR,NETLISTS): stripped netlist copies and cell models in DIR
define sim_prepare
	@mkdir -p $(1)
	@test -n "$(FLOW_HOME)" -a -d "$(SIM_KIT_MODELS)" || { echo "no kit cell models in '$(SIM_KIT_MODELS)'"; exit 1; }
	@for netlist in $(2); do test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	python3 scripts/sim_cells.py --kit $(SIM_KIT_MODELS) $(addprefix --own ,$(SIM_MACROS)) \
	  --cells $(1)/cells.v --out $(1) $(2)
endef

# $(call sim_run,DIR,NAME,TOP,BENCH FILES,NETLISTS,VERDICT): runs a bench and checks its last line
define sim_run
	@printf '%s\n' +incdir+$(1) $(4) $(5) $(SIM_MACROS) $(1)/cells.v > $(1)/$(2).f
	@start=$$(date +%s); \
	timeout $(SIM_CHECK_TIMEOUT) $(SIM_TOOL) sim -f $(1)/$(2).f --top $(3) --timescale 1ns/1ps -nospecify \
	  --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS) --cache $(1)/cache > $(1)/$(2).log 2>&1; \
	code=$$?; \
	last=$$(grep -v '^ *$$' $(1)/$(2).log | grep -v '^$(SIM_TOOL):' | tail -n 1); \
	grep -E '^(SCAN|XCHECK) FAIL' $(1)/$(2).log | head -n 20; \
	echo "$(2) in $(1): $$last (exit $$code, $$(( $$(date +%s) - start )) s)"; \
	[ $$code -eq 124 ] && echo "$(2): timed out after $(SIM_CHECK_TIMEOUT) s"; \
	[ $$code -eq 0 ] && [ "$$last" = "$(6)" ]
endef

# Scan shift
sim-scan-port:
	$(call sim_prepare,$(SIM_CHECK_DIR)/port,$(SIM_PORT_NETLIST))
	python3 scripts/scan_chains.py $(SIM_CHECK_DIR)/port/hpm_port.v --top hpm_port --chains 8 \
	  $(addprefix --plan ,$(SCAN_PLAN_PORT)) --table $(SIM_CHECK_DIR)/port/chains.txt \
	  --order $(SIM_CHECK_DIR)/port/chains_order.txt --header $(SIM_CHECK_DIR)/port/chains.svh
	$(call sim_run,$(SIM_CHECK_DIR)/port,scan,hpm_port_scan_tb,tb/scan/hpm_port_scan_tb.sv tb/scan/hpm_scan_shift.sv,$(SIM_CHECK_DIR)/port/hpm_port.v,SCAN PASS)

sim-scan-top:
	$(call sim_prepare,$(SIM_CHECK_DIR)/top,$(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST))
	python3 scripts/scan_chains.py $(SIM_CHECK_DIR)/top/hpm_top.v --top hpm_top --chains 72 \
	  --block $(SIM_CHECK_DIR)/top/hpm_port.v --block-chains 8 $(addprefix --plan ,$(SCAN_PLAN_TOP)) \
	  --table $(SIM_CHECK_DIR)/top/chains.txt --order $(SIM_CHECK_DIR)/top/chains_order.txt \
	  --header $(SIM_CHECK_DIR)/top/chains.svh
	$(call sim_run,$(SIM_CHECK_DIR)/top,scan,hpm_top_scan_tb,tb/scan/hpm_top_scan_tb.sv tb/scan/hpm_scan_shift.sv,$(SIM_CHECK_DIR)/top/hpm_top.v $(SIM_CHECK_DIR)/top/hpm_port.v,SCAN PASS)

# Four-state run
sim-xcheck-port:
	$(call sim_prepare,$(SIM_CHECK_DIR)/port,$(SIM_PORT_NETLIST))
	$(call sim_run,$(SIM_CHECK_DIR)/port,xcheck,hpm_port_xcheck_tb,tb/xcheck/hpm_port_xcheck_tb.sv tb/xcheck/hpm_output_watch.sv,$(SIM_CHECK_DIR)/port/hpm_port.v,XCHECK PASS)

sim-xcheck-top:
	$(call sim_prepare,$(SIM_CHECK_DIR)/top,$(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST))
	$(call sim_run,$(SIM_CHECK_DIR)/top,xcheck,hpm_top_xcheck_tb,tb/xcheck/hpm_top_xcheck_tb.sv tb/xcheck/hpm_output_watch.sv,$(SIM_CHECK_DIR)/top/hpm_top.v $(SIM_CHECK_DIR)/top/hpm_port.v,XCHECK PASS)

# Planted faults. Each target passes only when the check fails on its fault and for that reason.

# $(call scan_fail_verdict,DIR,CHAIN,CHAINS,RUN TARGET,TOP,TRACE OPTIONS): the trace and the shift run
# must both fail on CHAIN alone
define scan_fail_verdict
	@if python3 scripts/scan_chains.py $(1)/$(5).v --top $(5) --chains $(3) $(6) > $(1)/trace.log 2>&1; then \
	  echo "$@: FAIL, the chain trace passed the broken netlist"; exit 1; fi
	@grep "^FAIL chain $(2): " $(1)/trace.log || { echo "$@: FAIL, the chain trace did not name chain $(2)"; exit 1; }
	@if $(MAKE) --no-print-directory $(4); then echo "$@: FAIL, the shift run passed the broken netlist"; exit 1; fi
	@grep -q "^SCAN FAIL on 1 of $(3) chains" $(1)/scan.log && grep -q "^SCAN FAIL chain $(2): " $(1)/scan.log \
	  || { echo "$@: FAIL, the shift run failed, but not on chain $(2) alone"; exit 1; }
	@echo "$@: PASS, the trace and the shift run both failed on chain $(2)"
endef

sim-scan-fail:
	$(call sim_prepare,$(SIM_CHECK_DIR)/scan_fail/good,$(SIM_PORT_NETLIST))
	python3 scripts/scan_chains.py $(SIM_CHECK_DIR)/scan_fail/good/hpm_port.v --top hpm_port --chains 8 \
	  --order $(SIM_CHECK_DIR)/scan_fail/order.txt --header $(SIM_CHECK_DIR)/scan_fail/chains.svh
	python3 tests/checks/plant_sim_fault.py $(SIM_CHECK_DIR)/scan_fail/good/hpm_port.v $(SIM_CHECK_DIR)/scan_fail/broken.v \
	  --skip-link $(SIM_CHECK_DIR)/scan_fail/order.txt $(SCAN_FAIL_CHAIN) $(SCAN_FAIL_POSITION)
	$(call sim_prepare,$(SIM_CHECK_DIR)/scan_fail,$(SIM_CHECK_DIR)/scan_fail/broken.v)
	$(call scan_fail_verdict,$(SIM_CHECK_DIR)/scan_fail,$(SCAN_FAIL_CHAIN),8,sim-scan-fail-run,hpm_port,)

sim-scan-fail-top:
	$(call sim_prepare,$(SIM_CHECK_DIR)/scan_fail_top/good,$(SIM_TOP_NETLIST) $(SIM_PORT_NETLIST))
	python3 scripts/scan_chains.py $(SIM_CHECK_DIR)/scan_fail_top/good/hpm_top.v --top hpm_top --chains 72 \
	  --block $(SIM_CHECK_DIR)/scan_fail_top/good/hpm_port.v --block-chains 8 \
	  --order $(SIM_CHECK_DIR)/scan_fail_top/order.txt --header $(SIM_CHECK_DIR)/scan_fail_top/chains.svh
	python3 tests/checks/plant_sim_fault.py $(SIM_CHECK_DIR)/scan_fail_top/good/hpm_top.v \
	  $(SIM_CHECK_DIR)/scan_fail_top/broken.v \
	  --skip-link $(SIM_CHECK_DIR)/scan_fail_top/order.txt $(SCAN_FAIL_TOP_CHAIN) $(SCAN_FAIL_POSITION)
	$(call sim_prepare,$(SIM_CHECK_DIR)/scan_fail_top,$(SIM_CHECK_DIR)/scan_fail_top/broken.v $(SIM_PORT_NETLIST))
	$(call scan_fail_verdict,$(SIM_CHECK_DIR)/scan_fail_top,$(SCAN_FAIL_TOP_CHAIN),72,sim-scan-fail-top-run,hpm_top,--block $(SIM_CHECK_DIR)/scan_fail_top/hpm_port.v --block-chains 8)

# The shift runs of the broken netlists against the lengths of the good ones
.PHONY: sim-scan-fail-run sim-scan-fail-top-run
sim-scan-fail-run:
	$(call sim_run,$(SIM_CHECK_DIR)/scan_fail,scan,hpm_port_scan_tb,tb/scan/hpm_port_scan_tb.sv tb/scan/hpm_scan_shift.sv,$(SIM_CHECK_DIR)/scan_fail/hpm_port.v,SCAN PASS)

sim-scan-fail-top-run:
	$(call sim_run,$(SIM_CHECK_DIR)/scan_fail_top,scan,hpm_top_scan_tb,tb/scan/hpm_top_scan_tb.sv tb/scan/hpm_scan_shift.sv,$(SIM_CHECK_DIR)/scan_fail_top/hpm_top.v $(SIM_CHECK_DIR)/scan_fail_top/hpm_port.v,SCAN PASS)

sim-xcheck-fail:
	@mkdir -p $(SIM_CHECK_DIR)/xcheck_fail
	python3 tests/checks/plant_sim_fault.py $(SIM_PORT_NETLIST) $(SIM_CHECK_DIR)/xcheck_fail/broken.v \
	  --float-output $(XCHECK_FAIL_PORT)
	$(call sim_prepare,$(SIM_CHECK_DIR)/xcheck_fail,$(SIM_CHECK_DIR)/xcheck_fail/broken.v)
	@if $(MAKE) --no-print-directory sim-xcheck-fail-run; then \
	  echo "sim-xcheck-fail: FAIL, the four-state run passed the broken netlist"; exit 1; fi
	@grep -q "^XCHECK FAIL core_clk outputs $(XCHECK_FAIL_PORT) unknown" $(SIM_CHECK_DIR)/xcheck_fail/xcheck.log \
	  || { echo "sim-xcheck-fail: FAIL, the four-state run failed, but not on $(XCHECK_FAIL_PORT)"; exit 1; }
	@echo "sim-xcheck-fail: PASS, the four-state run found $(XCHECK_FAIL_PORT) unknown"

.PHONY: sim-xcheck-fail-run
sim-xcheck-fail-run:
	$(call sim_run,$(SIM_CHECK_DIR)/xcheck_fail,xcheck,hpm_port_xcheck_tb,tb/xcheck/hpm_port_xcheck_tb.sv tb/xcheck/hpm_output_watch.sv,$(SIM_CHECK_DIR)/xcheck_fail/hpm_port.v,XCHECK PASS)

# Every check and twin; keeps going past a failure, so that one call shows them all
sim-checks:
	@mkdir -p $(SIM_CHECK_DIR); status=0; \
	for target in sim-scan-port sim-xcheck-port sim-scan-fail sim-xcheck-fail sim-scan-top sim-xcheck-top sim-scan-fail-top; do \
	  $(MAKE) --no-print-directory $$target > $(SIM_CHECK_DIR)/$$target.log 2>&1 && result=pass || { result=FAIL; status=1; }; \
	  printf '%-18s %s\n' $$target $$result; \
	done; \
	exit $$status


# ==========================================================================================
# RTL assertions: each one driven to fail once by the harnesses in tests/assertions
# ==========================================================================================

.PHONY: assertions-fail

ASSERT_DIR := $(BUILD)/assertions
ASSERT_BIN := $(ASSERT_DIR)/verilator/Vassertion_tb
ASSERT_TB := tests/assertions/assertion_tb.sv $(sort $(wildcard tests/assertions/*_harness.sv))

$(ASSERT_BIN): $(BENCH_RTL) $(ASSERT_TB) tools/sim.mk
	@mkdir -p $(ASSERT_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module assertion_tb -Mdir $(ASSERT_DIR)/verilator -o Vassertion_tb \
	  $(BENCH_RTL) $(ASSERT_TB) $(CELL_MODELS) > $(ASSERT_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(ASSERT_DIR)/build.log; exit 1)

# Passes only when every assertion of rtl/ has a case and each stops its run with its own message
assertions-fail: $(ASSERT_BIN)
	@bash tests/assertions/run_cases.sh $(ASSERT_BIN) tests/assertions/cases.txt $(ASSERT_DIR)/runs
