# Layout stages in the router
# A stage runs again when the content of one of its inputs changes: each stage
# depends on a stamp of input hashes that is rewritten only when it differs.

LAYOUT_KIT ?= $(BUILD)/platform/asap7
PORT_NETLIST ?= $(BUILD)/syn/hpm_port/hpm_port.v
TOP_NETLIST ?= $(BUILD)/syn/hpm_top/hpm_top.v
PORT_SDC ?= constraints/hpm_port.func.sdc
TOP_SDC ?= constraints/hpm_top.func.sdc

PORT_DIR := $(BUILD)/hpm_port
TOP_DIR ?= $(BUILD)/hpm_top
PNR_DIR := $(BUILD)/pnr
PORT_LEF := $(PORT_DIR)/hpm_port.lef
PORT_LIBS := $(foreach corner,SS TT FF,$(PORT_DIR)/hpm_port_$(corner).lib)
LAYOUT_HOOKS := tools/layout_hooks.tcl
kit_lefs = $(LAYOUT_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach name,fakeram7_128x64 fakeram_256x64 fakeram7_256x32,$(LAYOUT_KIT)/lef/$(name).lef)
kit_gds = $(foreach flavour,R L SL,$(LAYOUT_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_COMMON := flow/common/settings.tcl flow/common/design.tcl flow/common/checks.tcl $(LAYOUT_HOOKS) $(LAYOUT_KIT)/MANIFEST

.PHONY: place place-port views-port cts-port route-port final-port place-top cts-top route-top final-top flat-top ir-top pictures run-pictures check-floorplan check-floorplan-top check-floorplan-fail FORCE

# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; echo "layout: missing input for $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(notdir $@) changed"; fi
endef

# $(call run_stage,LEVEL_DIR,SCRIPT,LOG,VARIABLES)
# A stage that stops leaves no database, so the next make starts it again.
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "layout: $(2) -> $(1)/logs/$(3).log"
	@start=$$(date +%s); \
	if env FLOW_DIR=flow PLATFORM_DIR=$(LAYOUT_KIT) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(4) \
	  taskset -c $(LAYOUT_CPUS) $(PNR_TOOL) -threads $(LAYOUT_THREADS) -exit $(2) > $(1)/logs/$(3).log 2>&1; then \
	  echo "$(3) $$(( $$(date +%s) - start )) s" >> $(1)/logs/times.txt; \
	else \
	  tail -20 $(1)/logs/$(3).log; rm -f $@; exit 1; \
	fi
endef

port_variables = NETLIST=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC) CORE_UTILIZATION=$(PORT_UTILIZATION) \
  CORE_WIDTH=$(word 1,$(PORT_CORE_SIZE)) CORE_HEIGHT=$(word 2,$(PORT_CORE_SIZE))


# Partition

$(PORT_DIR)/stamps/floorplan: FORCE $(LAYOUT_KIT)/MANIFEST $(PORT_NETLIST)
	$(call stamp,$(LAYOUT_COMMON) flow/common/scan_swap.tcl flow/hpm_port/floorplan.tcl $(PORT_NETLIST) $(PORT_SDC),$(PORT_UTILIZATION) $(PORT_CORE_SIZE))
$(PORT_DIR)/1_floorplan.odb: $(PORT_DIR)/stamps/floorplan
	$(call run_stage,$(PORT_DIR),flow/hpm_port/floorplan.tcl,1_floorplan,$(port_variables))

$(PORT_DIR)/stamps/pdn: FORCE $(PORT_DIR)/1_floorplan.odb
	$(call stamp,$(LAYOUT_COMMON) flow/hpm_port/pdn.tcl $(PORT_DIR)/1_floorplan.odb $(PORT_SDC))
$(PORT_DIR)/2_pdn.odb: $(PORT_DIR)/stamps/pdn
	$(call run_stage,$(PORT_DIR),flow/hpm_port/pdn.tcl,2_pdn,$(port_variables))

$(PORT_DIR)/stamps/place: FORCE $(PORT_DIR)/2_pdn.odb
	$(call stamp,$(LAYOUT_COMMON) flow/common/scan_stitch.tcl flow/common/reports.tcl flow/common/static_nets.tcl flow/hpm_port/place.tcl $(PORT_DIR)/2_pdn.odb $(PORT_SDC))
$(PORT_DIR)/3_place.odb: $(PORT_DIR)/stamps/place
	$(call run_stage,$(PORT_DIR),flow/hpm_port/place.tcl,3_place,$(port_variables))

place-port: $(PORT_DIR)/3_place.odb

# One session for each corner, so that no view takes another corner's delays.
$(PORT_DIR)/stamps/views: FORCE $(PORT_DIR)/3_place.odb
	$(call stamp,$(LAYOUT_COMMON) flow/common/views.tcl $(PORT_DIR)/3_place.odb $(PORT_SDC))
$(PORT_DIR)/hpm_port_%.lib: $(PORT_DIR)/stamps/views
	$(call run_stage,$(PORT_DIR),flow/common/views.tcl,views_$*,$(port_variables) CORNER=$* DESIGN_NAME=hpm_port VIEW_SOURCE=3_place)
$(PORT_LEF): $(PORT_DIR)/hpm_port_SS.lib
	@test -f $@ || { echo "layout: the SS session wrote no $@"; exit 1; }

views-port: $(PORT_LEF) $(PORT_LIBS)

port_stage_common := $(LAYOUT_COMMON) flow/common/corners.tcl flow/common/scan_stitch.tcl

$(PORT_DIR)/stamps/cts: FORCE $(PORT_DIR)/3_place.odb
	$(call stamp,$(port_stage_common) flow/hpm_port/cts.tcl $(PORT_DIR)/3_place.odb $(PORT_SDC),$(PORT_CTS_ARGS))
$(PORT_DIR)/4_cts.odb: $(PORT_DIR)/stamps/cts
	$(call run_stage,$(PORT_DIR),flow/hpm_port/cts.tcl,4_cts,$(port_variables) CTS_ARGS="$(PORT_CTS_ARGS)")

cts-port: $(PORT_DIR)/4_cts.odb

$(PORT_DIR)/stamps/route: FORCE $(PORT_DIR)/4_cts.odb
	$(call stamp,$(port_stage_common) flow/hpm_port/route.tcl $(PORT_DIR)/4_cts.odb $(PORT_SDC))
$(PORT_DIR)/5_route.odb: $(PORT_DIR)/stamps/route
	$(call run_stage,$(PORT_DIR),flow/hpm_port/route.tcl,5_route,$(port_variables))

route-port: $(PORT_DIR)/5_route.odb

# Final database, netlist and parasitics, the GDS, and the hand-off views of the routed partition
PORT_ROUTED_DIR := $(PORT_DIR)/routed
PORT_ROUTED_LIBS := $(foreach corner,SS TT FF,$(PORT_ROUTED_DIR)/hpm_port_$(corner).lib)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PORT_DIR)/stamps/final: FORCE $(PORT_DIR)/5_route.odb
	$(call stamp,$(port_stage_common) flow/common/final.tcl $(PORT_DIR)/5_route.odb $(PORT_SDC))
$(PORT_DIR)/6_final.odb: $(PORT_DIR)/stamps/final
	$(call run_stage,$(PORT_DIR),flow/common/final.tcl,6_final,$(port_variables))

$(PORT_DIR)/final.gds: $(PORT_DIR)/6_final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $(PORT_DIR)/final.def --lyt $(LAYOUT_KIT)/KLayout/asap7.lyt \
	  $(foreach lef,$(kit_lefs),--lef $(lef)) $(foreach gds,$(kit_gds),--gds $(gds)) --allow-empty 'fakeram.*' \
	  --out $@ > $(PORT_DIR)/logs/6_gds.log 2>&1 || { tail -5 $(PORT_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(PORT_DIR)/logs/6_gds.log

$(PORT_DIR)/stamps/routed_views: FORCE $(PORT_DIR)/6_final.odb
	$(call stamp,$(LAYOUT_COMMON) flow/common/views.tcl $(PORT_DIR)/6_final.odb $(PORT_DIR)/final.spef $(PORT_SDC))
$(PORT_ROUTED_DIR)/hpm_port_%.lib: $(PORT_DIR)/stamps/routed_views
	$(call run_stage,$(PORT_DIR),flow/common/views.tcl,routed_views_$*,$(port_variables) CORNER=$* DESIGN_NAME=hpm_port \
	  VIEW_SOURCE=6_final VIEW_SPEF=$(PORT_DIR)/final.spef VIEW_DIR=$(PORT_ROUTED_DIR))
$(PORT_ROUTED_DIR)/hpm_port.lef: $(PORT_ROUTED_DIR)/hpm_port_SS.lib
	@test -f $@ || { echo "layout: the SS session wrote no $@"; exit 1; }

final-port: $(PORT_DIR)/final.gds $(PORT_ROUTED_DIR)/hpm_port.lef $(PORT_ROUTED_LIBS)


# Top, against the routed partition's abstract and timing views
# The partition's files are hashed into the top's stamps but are no make
# prerequisites, so no top target ever rebuilds a partition stage. TOP_PORT_BUILD
# names a folder laid out as $(PORT_DIR), for a copy of a finished partition.
TOP_PORT_BUILD ?= $(PORT_DIR)
TOP_PORT_LEF := $(TOP_PORT_BUILD)/routed/hpm_port.lef
TOP_PORT_LIBS := $(foreach corner,SS TT FF,$(TOP_PORT_BUILD)/routed/hpm_port_$(corner).lib)
TOP_PORT_VIEWS := $(TOP_PORT_LEF) $(TOP_PORT_LIBS)
TOP_LAYOUT_HOOKS := tools/layout_hooks_top.tcl
top_variables = NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) LAYOUT_HOOKS=$(TOP_LAYOUT_HOOKS) PORT_LEF=$(TOP_PORT_LEF) \
  PORT_LIB=$(TOP_PORT_BUILD)/routed/hpm_port_SS.lib \
  BLOCK_LIB_SS=$(TOP_PORT_BUILD)/routed/hpm_port_SS.lib BLOCK_LIB_FF=$(TOP_PORT_BUILD)/routed/hpm_port_FF.lib
top_stage_common := $(LAYOUT_COMMON) $(TOP_LAYOUT_HOOKS) flow/common/corners.tcl flow/common/scan_stitch.tcl flow/common/static_nets.tcl \
  flow/hpm_top/clock_reports.tcl

$(TOP_DIR)/stamps/floorplan: FORCE $(LAYOUT_KIT)/MANIFEST $(TOP_NETLIST)
	$(call stamp,$(LAYOUT_COMMON) $(TOP_LAYOUT_HOOKS) flow/common/scan_swap.tcl flow/hpm_top/floorplan.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOP_PORT_VIEWS))
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call run_stage,$(TOP_DIR),flow/hpm_top/floorplan.tcl,1_floorplan,$(top_variables))

$(TOP_DIR)/stamps/pdn: FORCE $(TOP_DIR)/1_floorplan.odb
	$(call stamp,$(LAYOUT_COMMON) $(TOP_LAYOUT_HOOKS) flow/hpm_top/pdn.tcl $(TOP_DIR)/1_floorplan.odb $(TOP_SDC) $(TOP_PORT_VIEWS))
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call run_stage,$(TOP_DIR),flow/hpm_top/pdn.tcl,2_pdn,$(top_variables))

$(TOP_DIR)/stamps/place: FORCE $(TOP_DIR)/2_pdn.odb
	$(call stamp,$(LAYOUT_COMMON) $(TOP_LAYOUT_HOOKS) flow/common/scan_stitch.tcl flow/common/reports.tcl flow/common/static_nets.tcl flow/hpm_top/place.tcl $(TOP_DIR)/2_pdn.odb $(TOP_SDC) $(TOP_PORT_VIEWS))
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place
	$(call run_stage,$(TOP_DIR),flow/hpm_top/place.tcl,3_place,$(top_variables))

place-top: $(TOP_DIR)/3_place.odb
place: place-port place-top

$(TOP_DIR)/stamps/cts: FORCE $(TOP_DIR)/3_place.odb
	$(call stamp,$(top_stage_common) flow/hpm_top/cts.tcl $(TOP_DIR)/3_place.odb $(TOP_SDC) $(TOP_PORT_VIEWS),$(TOP_CTS_ARGS))
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call run_stage,$(TOP_DIR),flow/hpm_top/cts.tcl,4_cts,$(top_variables) CTS_ARGS="$(TOP_CTS_ARGS)")

cts-top: $(TOP_DIR)/4_cts.odb

top_route_common := $(top_stage_common) flow/hpm_top/route_checks.tcl
$(TOP_DIR)/stamps/route: FORCE $(TOP_DIR)/4_cts.odb
	$(call stamp,$(top_route_common) flow/hpm_top/route.tcl $(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TOP_PORT_VIEWS))
$(TOP_DIR)/5_3_route.odb: $(TOP_DIR)/stamps/route
	$(call run_stage,$(TOP_DIR),flow/hpm_top/route.tcl,5_route,$(top_variables))

# ECO of the routed database
$(TOP_DIR)/stamps/eco: FORCE $(TOP_DIR)/5_3_route.odb
	$(call stamp,$(top_route_common) flow/hpm_top/eco.tcl $(TOP_DIR)/5_3_route.odb $(TOP_SDC) $(TOP_PORT_VIEWS))
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/eco
	$(call run_stage,$(TOP_DIR),flow/hpm_top/eco.tcl,5_eco,$(top_variables))

route-top: $(TOP_DIR)/5_route.odb

# Final database, netlist and parasitics, the GDS with the partition's GDS in
# each of the eight places, and timing across both levels
$(TOP_DIR)/stamps/final: FORCE $(TOP_DIR)/5_route.odb
	$(call stamp,$(top_stage_common) flow/common/final.tcl $(TOP_DIR)/5_route.odb $(TOP_SDC) $(TOP_PORT_VIEWS))
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/stamps/final
	$(call run_stage,$(TOP_DIR),flow/common/final.tcl,6_final,$(top_variables))

$(TOP_DIR)/final.gds: $(TOP_DIR)/6_final.odb scripts/merge_gds.py
	@test -f $(TOP_PORT_BUILD)/final.gds || { echo "layout: no partition GDS in $(TOP_PORT_BUILD)"; exit 1; }
	$(GDS_PYTHON) scripts/merge_gds.py --def $(TOP_DIR)/final.def --lyt $(LAYOUT_KIT)/KLayout/asap7.lyt \
	  $(foreach lef,$(kit_lefs) $(TOP_PORT_LEF),--lef $(lef)) $(foreach gds,$(kit_gds),--gds $(gds)) \
	  --gds $(TOP_PORT_BUILD)/final.gds --allow-empty 'fakeram.*' \
	  --out $@ > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -5 $(TOP_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_DIR)/logs/6_gds.log

# Feed points of the bump array on the M9 straps, as sign-off's power sources
$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/6_final.odb flow/hpm_top/bumps.tcl
	$(call run_stage,$(TOP_DIR),flow/hpm_top/bumps.tcl,6_bumps,)

# One session for each corner, as sign-off times them
top_flat_inputs := $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_PORT_BUILD)/final.v $(TOP_PORT_BUILD)/final.spef
$(TOP_DIR)/stamps/flat: FORCE $(TOP_DIR)/6_final.odb
	$(call stamp,$(LAYOUT_COMMON) flow/hpm_top/flat.tcl $(top_flat_inputs) $(TOP_SDC))
$(TOP_DIR)/reports/flat_%.rpt: $(TOP_DIR)/stamps/flat
	$(call run_stage,$(TOP_DIR),flow/hpm_top/flat.tcl,flat_$*,CORNER=$* NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final.spef \
	  SDC_FILE=$(TOP_SDC) PORT_NETLIST=$(TOP_PORT_BUILD)/final.v PORT_SPEF=$(TOP_PORT_BUILD)/final.spef)

flat-top: $(TOP_DIR)/reports/flat_SS.rpt $(TOP_DIR)/reports/flat_FF.rpt

final-top: $(TOP_DIR)/final.gds $(TOP_DIR)/power_sources.toml flat-top

# Static drop of the top grid at the bump points, each partition drawing the
# power of its own sign-off run
PORT_SIGNOFF_REPORT ?= $(BUILD)/signoff/hpm_port/report.json
# It reads the routed top as it stands and builds nothing, so that it can run beside the top's sign-off.
ir-top:
	@test -f $(TOP_DIR)/power_sources.toml || { echo "layout: no routed top with feed points in $(TOP_DIR)"; exit 1; }
	@test -f $(PORT_SIGNOFF_REPORT) || { echo "layout: no partition sign-off report $(PORT_SIGNOFF_REPORT)"; exit 1; }
	$(call run_stage,$(TOP_DIR),flow/hpm_top/ir.tcl,6_ir,SDC_FILE=$(TOP_SDC) PORT_LIB_TT=$(TOP_PORT_BUILD)/routed/hpm_port_TT.lib \
	  PORT_POWER_MW=$$(python3 scripts/report_figure.py $(PORT_SIGNOFF_REPORT) power_mw))
	@grep -h "Percentage drop\|Worstcase IR" $(TOP_DIR)/logs/6_ir.log


# Pictures, drawn by OpenROAD from the placed or routed DEF

# $(call picture,DEF,EXTRA_LEFS,HIDDEN_LAYERS,PNG,WIDTH)
define picture
	@mkdir -p $(PNR_DIR)/runtime
	env PICTURE_LEFS="$(kit_lefs) $(2)" PICTURE_DEF=$(1) PICTURE_HIDE="$(3)" PICTURE_WIDTH=$(5) PICTURE_FILE=$(abspath $(4)) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR)/runtime) \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(4:.png=.log) 2>&1 || { tail -5 $(4:.png=.log); exit 1; }
	@test -s $(4) || { echo "layout: no picture in $(4)"; exit 1; }
endef

$(PORT_DIR)/hpm_port_place.png: $(PORT_DIR)/3_place.odb scripts/picture.tcl
	$(call picture,$(PORT_DIR)/3_place.def,,M1 M2 M3 M4 M6,$@,2400)
$(TOP_DIR)/hpm_top_place.png: $(TOP_DIR)/3_place.odb scripts/picture.tcl
	$(call picture,$(TOP_DIR)/3_place.def,$(TOP_PORT_LEF),M1 M2 M3 M4 M6 M7 M8 M9,$@,3200)

$(PORT_DIR)/hpm_port_route.png: $(PORT_DIR)/6_final.odb scripts/picture.tcl
	$(call picture,$(PORT_DIR)/final.def,,M1 M2,$@,2400)
$(TOP_DIR)/hpm_top_route.png: $(TOP_DIR)/6_final.odb scripts/picture.tcl
	$(call picture,$(TOP_DIR)/final.def,$(TOP_PORT_LEF),M1 M2 M8 M9,$@,3200)

pictures: $(PORT_DIR)/hpm_port_place.png $(TOP_DIR)/hpm_top_place.png

# Reduced copies for runs/, each labelled with the run that drew it: make run-pictures PORT_RUN=K TOP_RUN=M,
# make runs/hpm_port-route.png PORT_RUN=O for the routed partition
# and make runs/hpm_top-route.png TOP_RUN=T for the routed top
PORT_RUN ?=
TOP_RUN ?=

# $(call run_picture,PICTURE,LEVEL,RUN,WIDTH,STAGE)
define run_picture
	@test -n "$(3)" || { echo "layout: name the run of $(2) that drew $(1)"; exit 1; }
	convert $(1) -resize $(4)x -background white -fill black -font DejaVu-Sans -gravity south -splice 0x28 \
	  -pointsize 16 -annotate +0+5 "$(2), run $(3): $(5) DEF drawn by scripts/picture.tcl, reduced by make run-pictures" \
	  -colors 32 -set comment "$(2) run $(3), generated by make run-pictures from $(1)" PNG8:$@
endef

runs/hpm_port-place.png: $(PORT_DIR)/hpm_port_place.png FORCE
	$(call run_picture,$<,hpm_port,$(PORT_RUN),1000,placed)
runs/hpm_top-place.png: $(TOP_DIR)/hpm_top_place.png FORCE
	$(call run_picture,$<,hpm_top,$(TOP_RUN),1400,placed)
runs/hpm_port-route.png: $(PORT_DIR)/hpm_port_route.png FORCE
	$(call run_picture,$<,hpm_port,$(PORT_RUN),1000,routed)
runs/hpm_top-route.png: $(TOP_DIR)/hpm_top_route.png FORCE
	$(call run_picture,$<,hpm_top,$(TOP_RUN),1400,routed)

run-pictures: runs/hpm_port-place.png runs/hpm_top-place.png


# Floorplan and scan targets of the placed partition, and the same check seen to fail on a broken copy

check-floorplan: $(PORT_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level hpm_port --def $(PORT_DIR)/3_place.def --kit $(LAYOUT_KIT)

check-floorplan-top: $(TOP_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level hpm_top --def $(TOP_DIR)/3_place.def --kit $(LAYOUT_KIT) --lef $(TOP_PORT_LEF)

# The same check on a broken copy of the placed partition must fail: the D0 bank turned to R0,
# one host pin moved to the north edge and the routing limit raised in a copy of the settings.
BROKEN_DIR := $(PNR_DIR)/broken
check-floorplan-fail: $(PORT_DIR)/3_place.odb
	@mkdir -p $(BROKEN_DIR)
	sed -E -e 's/^(    - u_function_table\.u_d0\.u_macro fakeram7_128x64 .*\)) FN ;/\1 N ;/' \
	  -e '/^    - host_rx_data\[0\] /,/PLACED/s/\+ PLACED \( ([0-9]+) [0-9]+ \)/+ PLACED ( \1 99999999 )/' \
	  $(PORT_DIR)/3_place.def > $(BROKEN_DIR)/hpm_port.def
	sed 's/hpm_port M6/hpm_port M7/' flow/common/settings.tcl > $(BROKEN_DIR)/settings.tcl
	@planted=$$(diff $(PORT_DIR)/3_place.def $(BROKEN_DIR)/hpm_port.def | grep -c '^>'); \
	  settings=$$(diff flow/common/settings.tcl $(BROKEN_DIR)/settings.tcl | grep -c '^>'); \
	  if [ "$$planted" -ne 2 ] || [ "$$settings" -ne 1 ]; then \
	    echo "check-floorplan-fail: FAIL, planted $$planted of 2 DEF faults and $$settings of 1 settings fault"; exit 1; fi
	@if python3 scripts/check_floorplan.py --level hpm_port --def $(BROKEN_DIR)/hpm_port.def --kit $(LAYOUT_KIT) \
	    --settings $(BROKEN_DIR)/settings.tcl > $(BROKEN_DIR)/check.log; then \
	  echo "check-floorplan-fail: FAIL, the check passed a broken floorplan"; exit 1; fi
	@for rule in "orientation u_function_table.u_d0" "pins host on south edge" "flow routing layers"; do \
	  grep -q "^FAIL $$rule" $(BROKEN_DIR)/check.log || { echo "check-floorplan-fail: FAIL, '$$rule' not caught"; exit 1; }; done
	@grep "^FAIL" $(BROKEN_DIR)/check.log
	@echo "check-floorplan-fail: PASS, every planted fault was caught"
