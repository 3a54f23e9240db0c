# Own sign-off checks across the levels: flat timing, and the partition outline, channels, SLVT share and
# routing layers of the routed databases. Each has a twin that must fail on planted faults.

CHECK_DIR := $(BUILD)/chk
CHECK_THREADS ?= 2
CHECK_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: flat-timing flat-timing-fail check-layout check-layout-port check-layout-top check-layout-fail checks-fail


# Flat timing, from the sign-off runs of both levels by default, one session for each mode and corner.
# CORNER in a parasitics path stands for SS, TT or FF.
FLAT_PORT_RUN ?= $(BUILD)/signoff/hpm_port
FLAT_TOP_RUN ?= $(BUILD)/signoff/hpm_top
FLAT_PORT_NETLIST ?= $(FLAT_PORT_RUN)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_PORT_SPEF ?= $(FLAT_PORT_RUN)/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef
FLAT_SDCS ?= func=constraints/hpm_top.func.sdc scan=constraints/hpm_top.scan.sdc
FLAT_CORNERS ?= SS TT FF
FLAT_SESSIONS ?= 3
FLAT_DIR := $(CHECK_DIR)/flat

# The timer that runs the sessions, and the lines that it may print
include tools/flat.mk

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); \
	python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --port-netlist $(FLAT_PORT_NETLIST) \
	  --top-spef "$(FLAT_TOP_SPEF)" --port-spef $(FLAT_PORT_SPEF) $(foreach sdc,$(FLAT_SDCS),--sdc $(sdc)) \
	  --corners $(FLAT_CORNERS) --timer $(FLAT_TIMER) --log-patterns $(FLAT_TIMER_LOG) --kit $(CHECK_KIT) \
	  --threads $(FLAT_SESSIONS) --out $(FLAT_DIR) > $(FLAT_DIR)/flat_timing.log 2>&1; \
	code=$$?; cat $(FLAT_DIR)/flat_timing.log; echo "flat-timing: $$(( $$(date +%s) - start )) s"; exit $$code

# A small two-level design, clean and with one fault per case, written by tests/checks/flat_cases.py
# Its cells are all RVT, so the other flavours' Liberty is left unread to keep the twin's 72 sessions short.
FLAT_CASES := $(CHECK_DIR)/flat_cases
flat-timing-fail:
	@rm -rf $(FLAT_CASES)
	@python3 tests/checks/flat_cases.py --out $(FLAT_CASES)
	@bash tests/checks/run_cases.sh flat-timing-fail $(FLAT_CASES) python3 $(CURDIR)/scripts/flat_timing.py --top chk_top \
	  --partition chk_port --top-netlist top.v --port-netlist port.v --top-spef top_CORNER.spef --port-spef port_CORNER.spef \
	  --sdc func=func.sdc --sdc scan=scan.sdc --srams-per-copy 0 --flavours RVT --timer $(FLAT_TIMER) \
	  --log-patterns $(abspath $(FLAT_TIMER_LOG)) --kit $(abspath $(CHECK_KIT)) --threads $(CHECK_THREADS) --out run


# Partition outline, channels, SLVT share and routing layers of the routed levels
LAYOUT_PORT_DEF ?= $(BUILD)/hpm_port/final.def
LAYOUT_TOP_DEF ?= $(BUILD)/hpm_top/final.def
LAYOUT_PORT_LEF ?= $(BUILD)/hpm_port/routed/hpm_port.lef

check-layout-port:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_layout.py --level hpm_port --def $(LAYOUT_PORT_DEF) --kit $(CHECK_KIT) --core-size $(PORT_CORE_SIZE)

check-layout-top:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_layout.py --level hpm_top --def $(LAYOUT_TOP_DEF) --kit $(CHECK_KIT) --lef $(LAYOUT_PORT_LEF)

# Both levels run, and either failing fails the target.
check-layout:
	@status=0; \
	$(MAKE) --no-print-directory check-layout-port || status=1; \
	$(MAKE) --no-print-directory check-layout-top || status=1; \
	exit $$status

# Small routed DEFs of both levels, clean and with one fault per case, written by tests/checks/layout_cases.py
LAYOUT_CASES := $(CHECK_DIR)/layout_cases
check-layout-fail:
	@rm -rf $(LAYOUT_CASES)
	@python3 tests/checks/layout_cases.py --kit $(CHECK_KIT) --out $(LAYOUT_CASES)
	@status=0; \
	bash tests/checks/run_cases.sh check-layout-fail $(LAYOUT_CASES)/port python3 $(CURDIR)/scripts/check_layout.py \
	  --level hpm_port --def design.def --kit $(abspath $(CHECK_KIT)) --core-size 16.2 5.4 || status=1; \
	bash tests/checks/run_cases.sh check-layout-fail $(LAYOUT_CASES)/top python3 $(CURDIR)/scripts/check_layout.py \
	  --level hpm_top --def design.def --kit $(abspath $(CHECK_KIT)) --lef $(abspath $(LAYOUT_CASES))/hpm_port.lef || status=1; \
	exit $$status

checks-fail:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing-fail || status=1; \
	$(MAKE) --no-print-directory check-layout-fail || status=1; \
	exit $$status
