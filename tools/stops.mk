# Planted inputs for the stops of the kit test, synthesis, equivalence, layout flow, floorplan check,
# report scripts, protocol models, chain trace and netlist simulations. Every case must fail with its
# own message. The cases copy what they read from STOPS_FROM, the build folder of a finished flow,
# and fail when it is missing.

STOPS_DIR := $(BUILD)/stops
STOPS_FROM ?= $(BUILD)
STOPS_THREADS ?= 2
STOPS_LAYOUT_CASES ?=
STOPS_PORT := $(STOPS_FROM)/hpm_port
STOPS_TOP := $(STOPS_FROM)/hpm_top
STOPS_GROUPS := kit netlist layout stage_rules floorplan reports model chains sim programs

# Group commands
STOPS_kit = KIT=$(KIT) MAKE="$(MAKE)" bash tests/checks/kit_stops.sh $(STOPS_DIR)/kit
STOPS_netlist = PORT_REMOVAL="python3 $(CURDIR)/tools/eqcheck/drop_ports.py" SYN_FROM=$(STOPS_FROM)/syn \
  FINAL_PORT=$(STOPS_PORT)/final.v FINAL_TOP=$(STOPS_TOP)/final.v MAKE="$(MAKE)" bash tests/checks/netlist_stops.sh $(STOPS_DIR)/netlist
STOPS_layout = ROUTER="$(PNR_TOOL) -threads $(STOPS_THREADS) -exit" KIT=$(LAYOUT_KIT) PORT_DIR=$(STOPS_PORT) \
  PORT_NETLIST=$(STOPS_FROM)/syn/hpm_port/hpm_port.v TOP_NETLIST=$(STOPS_FROM)/syn/hpm_top/hpm_top.v \
  PORT_VIEWS=$(STOPS_PORT)/routed BASE_HOOKS=$(LAYOUT_HOOKS) TOP_HOOKS=$(TOP_LAYOUT_HOOKS) PORT_CORE_SIZE="$(PORT_CORE_SIZE)" \
  PORT_UTILIZATION=$(PORT_UTILIZATION) bash tests/checks/layout_stops.sh $(STOPS_DIR)/layout $(STOPS_LAYOUT_CASES)
STOPS_stage_rules = KIT=$(LAYOUT_KIT) PORT_NETLIST=$(STOPS_FROM)/syn/hpm_port/hpm_port.v MAKE="$(MAKE)" \
  bash tests/checks/stage_rules.sh $(STOPS_DIR)/stage_rules
STOPS_floorplan = KIT=$(LAYOUT_KIT) PORT_DEF=$(STOPS_PORT)/3_place.def TOP_DEF=$(STOPS_TOP)/3_place.def \
  PORT_LEF=$(STOPS_PORT)/routed/hpm_port.lef MAKE="$(MAKE)" bash tests/checks/floorplan_stops.sh $(STOPS_DIR)/floorplan
STOPS_reports = KIT=$(LAYOUT_KIT) GDS_PYTHON=$(GDS_PYTHON) bash tests/checks/report_stops.sh $(STOPS_DIR)/reports
STOPS_model = MAKE="$(MAKE)" bash tests/checks/model_stops.sh $(STOPS_DIR)/model
STOPS_chains = rm -rf $(STOPS_DIR)/chains && python3 tests/checks/chain_cases.py --out $(STOPS_DIR)/chains && \
  bash tests/checks/run_cases.sh stops-chains $(STOPS_DIR)/chains python3 $(CURDIR)/scripts/scan_chains.py netlist.v \
  --top chk_chain --chains 4
# The placed netlists, since the verdicts do not depend on routing and their runs are shorter
STOPS_sim = PORT_NETLIST=$(STOPS_PORT)/3_place.v TOP_NETLIST=$(STOPS_TOP)/3_place.v MAKE="$(MAKE)" \
  bash tests/checks/sim_stops.sh $(STOPS_DIR)/sim
# The programs of ci-tools, with rsync left off the search path, and those of make signoff without rumur
STOPS_programs = CI_PROGRAMS="$(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) $(SIGNOFF) verilator openroad sta python3 rsync taskset" \
  CI_MISSING=rsync SIGNOFF_PROGRAMS="$(SIGNOFF_PROGRAMS)" SIGNOFF_MISSING=rumur MAKE="$(MAKE)" \
  bash tests/checks/program_stops.sh $(STOPS_DIR)/programs

.PHONY: stops-fail $(addprefix stops-,$(STOPS_GROUPS))

# $(call stops_group,NAME): runs one group script, keeps its output and sets status
define stops_group
group_start=$$(date +%s); { $(STOPS_$(1)); } > $(STOPS_DIR)/$(1).log 2>&1; code=$$?; \
cat $(STOPS_DIR)/$(1).log; echo "stops-$(1): $$(( $$(date +%s) - group_start )) s, exit $$code"; [ $$code -eq 0 ]
endef

$(addprefix stops-,$(STOPS_GROUPS)): stops-%: $(KIT)/MANIFEST
	@mkdir -p $(STOPS_DIR)
	@$(call stops_group,$*)

# Every group runs, and a group that misses a case fails the target.
stops-fail: $(KIT)/MANIFEST
	@mkdir -p $(STOPS_DIR)
	@status=0; passed=0; failed=0; start=$$(date +%s); \
	$(foreach group,$(STOPS_GROUPS),if $(call stops_group,$(group)); then passed=$$((passed + 1)); \
	  else status=1; failed=$$((failed + 1)); fi; ) \
	echo "stops-fail: $$(( $$(date +%s) - start )) s"; \
	echo "stops-fail: $$passed passed, $$failed failed"; \
	exit $$status
