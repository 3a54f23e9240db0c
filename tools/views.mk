# Hand-off views of both levels, and their read-back
# The views are made from the final outputs of the layout, which the
# VIEWS_*_BUILD folders hold (laid out as $(PORT_DIR) and $(TOP_DIR)), so that
# the views of a finished copy can be built in another folder.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_PORT_BUILD ?= $(TOP_PORT_BUILD)
VIEWS_TOP_BUILD ?= $(TOP_DIR)
VIEWS_KIT ?= $(LAYOUT_KIT)
VIEWS_CPUS ?= $(LAYOUT_CPUS)
VIEWS_PYTHON ?= $(GDS_PYTHON)
VIEWS_CORNERS := SS TT FF
VIEWS_HOOKS := tools/views_hooks.tcl
VIEWS_STA ?= sta
VIEWS_MODES := func scan

VIEWS_PORT := $(VIEWS_DIR)/hpm_port
VIEWS_TOP := $(VIEWS_DIR)/hpm_top
VIEWS_WORK := $(VIEWS_DIR)/work

# $(call level_views,FOLDER,LEVEL)
level_views = $(addprefix $(1)/$(2),.gds .lef .v .spef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),.$(mode).sdc))

VIEWS_PORT_FILES := $(call level_views,$(VIEWS_PORT),hpm_port)
VIEWS_TOP_FILES := $(call level_views,$(VIEWS_TOP),hpm_top)

.PHONY: views views-files views-level-port views-level-top views-check views-check-port views-check-top views-fail

# $(call view_session,SCRIPT,LOG,VARIABLES)
# A session that stops leaves no view behind.
define view_session
	@mkdir -p $(VIEWS_WORK)/logs $(@D)
	@echo "views: $(1) -> $(VIEWS_WORK)/logs/$(2).log"
	@if env FLOW_DIR=flow PLATFORM_DIR=$(VIEWS_KIT) RESULTS_DIR=$(VIEWS_WORK) REPORTS_DIR=$(VIEWS_WORK) VIEWS_HOOKS=$(VIEWS_HOOKS) $(3) \
	  taskset -c $(VIEWS_CPUS) $(PNR_TOOL) -threads 1 -exit $(1) > $(VIEWS_WORK)/logs/$(2).log 2>&1; then :; \
	else tail -20 $(VIEWS_WORK)/logs/$(2).log; rm -f $@; exit 1; fi
	@test -s $@ || { echo "views: $(1) wrote no $@"; exit 1; }
endef

# $(call copy_view,SOURCE)
# $(call sta_session,SCRIPT,LOG,VARIABLES): the same in sign-off's timer
define sta_session
	@mkdir -p $(VIEWS_WORK)/logs $(@D)
	@echo "views: $(1) -> $(VIEWS_WORK)/logs/$(2).log"
	@if env FLOW_DIR=flow PLATFORM_DIR=$(VIEWS_KIT) RESULTS_DIR=$(VIEWS_WORK) REPORTS_DIR=$(VIEWS_WORK) $(3) \
	  taskset -c $(VIEWS_CPUS) $(VIEWS_STA) -no_splash -exit $(1) > $(VIEWS_WORK)/logs/$(2).log 2>&1; then :; \
	else tail -20 $(VIEWS_WORK)/logs/$(2).log; rm -f $@; exit 1; fi
	@test -s $@ || { echo "views: $(1) wrote no $@"; exit 1; }
endef

define copy_view
	@mkdir -p $(@D)
	cp -f $(1) $@.part && mv -f $@.part $@
endef


# Partition
# Its GDS, netlist, parasitics and abstract are the routed flow's own. Its timing
# models are written here, in sign-off's way of timing (tools/views_hooks.tcl),
# not copied from the views that the top's layout reads.

$(VIEWS_PORT)/hpm_port.gds: $(VIEWS_PORT_BUILD)/final.gds
	$(call copy_view,$<)
$(VIEWS_PORT)/hpm_port.v: $(VIEWS_PORT_BUILD)/6_final.odb
	$(call copy_view,$(VIEWS_PORT_BUILD)/final.v)
$(VIEWS_PORT)/hpm_port.spef: $(VIEWS_PORT_BUILD)/6_final.odb
	$(call copy_view,$(VIEWS_PORT_BUILD)/final.spef)
$(VIEWS_PORT)/hpm_port.lef: $(VIEWS_PORT_BUILD)/routed/hpm_port.lef
	$(call copy_view,$<)
$(VIEWS_PORT)/hpm_port_%.lib: $(VIEWS_PORT_BUILD)/6_final.odb constraints/hpm_port.func.sdc flow/views/liberty.tcl \
                              $(VIEWS_HOOKS)
	$(call view_session,flow/views/liberty.tcl,hpm_port_$*_lib,CORNER=$* DESIGN_NAME=hpm_port VIEW_DIR=$(@D) \
	  VIEW_DB=$< VIEW_SPEF=$(VIEWS_PORT_BUILD)/final.spef SDC_FILE=constraints/hpm_port.func.sdc)

$(VIEWS_PORT)/hpm_port.%.sdc: $(VIEWS_PORT_BUILD)/6_final.odb constraints/hpm_port.%.sdc flow/views/sdc.tcl
	$(call sta_session,flow/views/sdc.tcl,hpm_port_$*_sdc,DESIGN_NAME=hpm_port VIEW_NETLIST=$(VIEWS_PORT_BUILD)/final.v \
	  VIEW_SPEF=$(VIEWS_PORT_BUILD)/final.spef SDC_FILE=constraints/hpm_port.$*.sdc VIEW_SDC=$@)

views-level-port: $(VIEWS_PORT_FILES)


# Top
# The top's abstract, timing models and constraints are written here from its
# routed database, with the partition's views linked in each of its places.

$(VIEWS_TOP)/hpm_top.gds: $(VIEWS_TOP_BUILD)/final.gds
	$(call copy_view,$<)
$(VIEWS_TOP)/hpm_top.v: $(VIEWS_TOP_BUILD)/6_final.odb
	$(call copy_view,$(VIEWS_TOP_BUILD)/final.v)
$(VIEWS_TOP)/hpm_top.spef: $(VIEWS_TOP_BUILD)/6_final.odb
	$(call copy_view,$(VIEWS_TOP_BUILD)/final.spef)

$(VIEWS_TOP)/hpm_top.lef: $(VIEWS_TOP_BUILD)/6_final.odb flow/views/abstract.tcl
	$(call view_session,flow/views/abstract.tcl,hpm_top_lef,VIEW_DB=$< VIEW_LEF=$@)

$(VIEWS_TOP)/hpm_top_%.lib: $(VIEWS_TOP_BUILD)/6_final.odb $(VIEWS_PORT)/hpm_port_%.lib constraints/hpm_top.func.sdc \
                            flow/views/liberty.tcl $(VIEWS_HOOKS)
	$(call view_session,flow/views/liberty.tcl,hpm_top_$*_lib,CORNER=$* DESIGN_NAME=hpm_top VIEW_DIR=$(@D) \
	  VIEW_DB=$< VIEW_SPEF=$(VIEWS_TOP_BUILD)/final.spef SDC_FILE=constraints/hpm_top.func.sdc \
	  BLOCK_LIB=$(VIEWS_PORT)/hpm_port_$*.lib)

$(VIEWS_TOP)/hpm_top.%.sdc: $(VIEWS_TOP_BUILD)/6_final.odb $(VIEWS_PORT)/hpm_port_SS.lib constraints/hpm_top.%.sdc \
                            flow/views/sdc.tcl
	$(call sta_session,flow/views/sdc.tcl,hpm_top_$*_sdc,DESIGN_NAME=hpm_top VIEW_NETLIST=$(VIEWS_TOP_BUILD)/final.v \
	  VIEW_SPEF=$(VIEWS_TOP_BUILD)/final.spef SDC_FILE=constraints/hpm_top.$*.sdc VIEW_SDC=$@ \
	  BLOCK_LIB=$(VIEWS_PORT)/hpm_port_SS.lib)

views-level-top: $(VIEWS_TOP_FILES)

views-files: views-level-port views-level-top


# Read-back
# Every view is read by a tool other than the one that wrote it, and each
# level's timing models are held to its flat netlist at each corner.

VIEWS_CHECK_ARGS ?=
VIEWS_CHECKS := $(VIEWS_WORK)/check

# $(call check_level,LEVEL)
check_level = mkdir -p $(VIEWS_CHECKS)/$(1) && start=$$(date +%s) && \
  { taskset -c $(VIEWS_CPUS) $(VIEWS_PYTHON) scripts/check_views.py --level $(1) --views $(VIEWS_DIR) --kit $(VIEWS_KIT) \
    --out $(VIEWS_CHECKS)/$(1) $(VIEWS_CHECK_ARGS) > $(VIEWS_CHECKS)/$(1).log 2>&1; code=$$?; cat $(VIEWS_CHECKS)/$(1).log; \
    echo "views-check $(1): $$(( $$(date +%s) - start )) s"; test $$code -eq 0; }

views-check-port: $(VIEWS_PORT_FILES)
	@$(call check_level,hpm_port)

views-check-top: $(VIEWS_TOP_FILES) $(VIEWS_PORT_FILES)
	@$(call check_level,hpm_top)

# Both levels are read back even when the first fails.
views views-check: $(VIEWS_PORT_FILES) $(VIEWS_TOP_FILES)
	@status=0; \
	$(call check_level,hpm_port) || status=1; \
	$(call check_level,hpm_top) || status=1; \
	if [ $$status -ne 0 ]; then echo "views: FAIL, a view failed its read-back"; else echo "views: PASS, every view built and read back"; fi; \
	exit $$status

# Planted faults
# Every check must fail on a copy of the views with one bad view, and name it.
# The model cases reuse the flat sessions of the last read-back, so
# views-check runs first.
VIEWS_CASES ?= $(VIEWS_WORK)/cases
VIEWS_FAIL_LEVELS ?= hpm_port hpm_top
# --plant-cases NAME... runs a few cases only
VIEWS_FAIL_CASES ?=

views-fail: $(VIEWS_PORT_FILES) $(if $(filter hpm_top,$(VIEWS_FAIL_LEVELS)),$(VIEWS_TOP_FILES))
	@rm -rf $(VIEWS_CASES)
	@$(VIEWS_PYTHON) scripts/check_views.py --plant $(VIEWS_CASES) --plant-levels $(VIEWS_FAIL_LEVELS) $(VIEWS_FAIL_CASES) --views $(VIEWS_DIR) \
	  --kit $(VIEWS_KIT) --flat-from $(VIEWS_CHECKS) --python $(VIEWS_PYTHON)
	@taskset -c $(VIEWS_CPUS) bash tests/checks/run_cases.sh views-fail $(VIEWS_CASES) bash run.sh
