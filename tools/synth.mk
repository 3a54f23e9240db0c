# Kit copy, synthesis, equivalence and CI

FLOW_HOME ?= /opt/orfs/flow
KIT := $(BUILD)/platform/asap7
SYN := $(BUILD)/syn
SYN_THREADS := 4

# Liberty at the slow corner, in the order that tools/synth.tcl reads it
kit_libs = $(KIT)/lib/NLDM
cell_libs = $(foreach vt,RVT LVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(kit_libs)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) $(wildcard $(kit_libs)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
sram_libs = $(foreach name,fakeram7_128x64 fakeram_256x64 fakeram7_256x32,$(kit_libs)/$(name).lib)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
write_file_list = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json > $(2)

.PHONY: kit kit-test synth synth-port synth-top equiv equiv-synth equiv-placed equiv-final equiv-final-port equiv-final-top early early-port early-top ci FORCE


# Kit copy without the withdrawn SRAM

$(KIT)/MANIFEST: scripts/make_platform.sh
	scripts/make_platform.sh $(KIT)

kit: $(KIT)/MANIFEST

# The same file must fail against the copy and build against the installed kit, so a failure
# here can only come from the copy.
KIT_TEST := $(SYN)/kit_test
kit-test: $(KIT)/MANIFEST tools/synth.tcl tests/cases/withdrawn_sram.sv
	@rm -rf $(KIT_TEST)
	@mkdir -p $(KIT_TEST)
	@echo tests/cases/withdrawn_sram.sv > $(KIT_TEST)/files.f
	@if SYN_TOP=withdrawn_sram SYN_OUT=$(KIT_TEST)/copy SYN_KIT=$(KIT) SYN_FILES=$(KIT_TEST)/files.f \
	    SYN_THREADS=$(SYN_THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(KIT_TEST)/copy.log 2>&1; then \
	  echo "kit-test: FAIL, synthesis against $(KIT) accepted fakeram_256x128"; exit 1; fi
	@grep -q "SV-001.*'fakeram_256x128'" $(KIT_TEST)/copy.log || \
	  { echo "kit-test: FAIL, synthesis against $(KIT) stopped for another reason"; tail -5 $(KIT_TEST)/copy.log; exit 1; }
	@SYN_TOP=withdrawn_sram SYN_OUT=$(KIT_TEST)/installed SYN_KIT=$(FLOW_HOME)/platforms/asap7 SYN_FILES=$(KIT_TEST)/files.f \
	  SYN_THREADS=$(SYN_THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(KIT_TEST)/installed.log 2>&1 || \
	  { echo "kit-test: FAIL, the test design does not build against the installed kit"; tail -5 $(KIT_TEST)/installed.log; exit 1; }
	@grep -q "^ *fakeram_256x128 " $(KIT_TEST)/installed/withdrawn_sram.v || \
	  { echo "kit-test: FAIL, the installed kit gave no fakeram_256x128 instance"; exit 1; }
	@echo "kit-test: PASS, fakeram_256x128 is refused by $(KIT) and accepted by $(FLOW_HOME)/platforms/asap7"


# Synthesis
# A failed SDC command is only a warning (SDC-002) in gatesyn, so the log is searched for it.

PORT_SYN := $(SYN)/hpm_port
$(PORT_SYN)/hpm_port.v: $(KIT)/MANIFEST tools/synth.tcl designs/hpm_port.json constraints/hpm_port.func.sdc \
                        $(call design_files,hpm_port)
	@mkdir -p $(@D)
	@$(call write_file_list,hpm_port,$(@D)/files.f)
	SYN_TOP=hpm_port SYN_OUT=$(@D) SYN_KIT=$(KIT) SYN_FILES=$(@D)/files.f SYN_SDC=constraints/hpm_port.func.sdc \
	  SYN_RESETS=core_rst_n SYN_REGISTER_POLICY=free SYN_THREADS=$(SYN_THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || \
	  { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	@if grep -n "SDC-00[0-9]\|ERROR" $(@D)/synth.log; then rm -f $@; exit 1; fi
	@grep "FLOW-040" $(@D)/synth.log

# The top takes the partition as a black box, or as its hardened view when PORT_VIEW names
# that Liberty file.
TOP_SYN := $(SYN)/hpm_top
PORT_VIEW ?=
$(TOP_SYN)/view: FORCE
	@mkdir -p $(@D)
	@echo "$(PORT_VIEW)" | cmp -s - $@ || echo "$(PORT_VIEW)" > $@

$(TOP_SYN)/hpm_top.v: $(KIT)/MANIFEST tools/synth.tcl designs/hpm_top.json constraints/hpm_top.func.sdc \
                      $(call design_files,hpm_top) $(TOP_SYN)/view $(PORT_VIEW)
	@mkdir -p $(@D)
	@$(call write_file_list,hpm_top,$(@D)/files.f)
	SYN_TOP=hpm_top SYN_OUT=$(@D) SYN_KIT=$(KIT) SYN_FILES=$(@D)/files.f SYN_SDC=constraints/hpm_top.func.sdc \
	  SYN_BLACKBOX=hpm_port SYN_LIBS="$(PORT_VIEW)" SYN_RESETS="core_rst_n ring_rst_n" \
	  SYN_THREADS=$(SYN_THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || \
	  { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	@if grep -n "SDC-00[0-9]\|ERROR" $(@D)/synth.log; then rm -f $@; exit 1; fi
	@grep "FLOW-040" $(@D)/synth.log

synth-port: $(PORT_SYN)/hpm_port.v
	python3 scripts/cell_counts.py --top hpm_port $<

synth-top: $(TOP_SYN)/hpm_top.v
	python3 scripts/cell_counts.py --top hpm_top $<

synth: synth-port synth-top


# Equivalence of the partition's netlists with its RTL
# eqcheck refuses paths through a link and inputs in its working folder, so each job runs in the
# real folder with its inputs one level below. Only exit 0 is a pass.

PLACED_PORT ?= $(BUILD)/hpm_port/3_place.v
quoted_libs = $(subst $(eval) ,$(comma) ,$(foreach lib,$(realpath $(cell_libs) $(sram_libs)),'$(lib)'))
comma := ,

define prepare_eqcheck
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top hpm_port $(addprefix --lib ,$(cell_libs) $(sram_libs)) -f $(PORT_SYN)/files.f \
	  $(3) -o $(1)/in/ref.v --findings $(1)/findings.txt > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	cp -r $(PORT_SYN)/stages $(1)/in/stages
	sed -e "s|@LIBS@|$(quoted_libs)|" $(2) > $(1)/job.yaml
endef

# A job that outlives EQUIV_TIMEOUT seconds is ended (exit 124) and fails; make stops-fail shortens it
# to see that happen.
EQUIV_TIMEOUT ?= 900

define run_eqcheck
	cd "$$(readlink -f $(1))" && { timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log | tail -1; \
	  if [ $$status -eq 124 ]; then printf 'eqcheck: no verdict within %s s, ended (exit 124), not a pass (log in %s)\n' $(EQUIV_TIMEOUT) $(1); exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not a pass (log in $(1))"; exit 1; fi; }
	touch $(1)/pass
endef

$(PORT_SYN)/eq_synth/pass: $(PORT_SYN)/hpm_port.v tools/eqcheck/hpm_port.synth.yaml
	$(call prepare_eqcheck,$(PORT_SYN)/eq_synth,tools/eqcheck/hpm_port.synth.yaml,)
	cp $< $(PORT_SYN)/eq_synth/in/net.v
	$(call run_eqcheck,$(PORT_SYN)/eq_synth)

# The placed netlist holds scan flops: shift is held off, and scan_out leaves both sides.
$(PORT_SYN)/eq_placed/pass: $(PLACED_PORT) $(PORT_SYN)/hpm_port.v tools/eqcheck/hpm_port.placed.yaml tools/eqcheck/drop_ports.py
	$(call prepare_eqcheck,$(PORT_SYN)/eq_placed,tools/eqcheck/hpm_port.placed.yaml,--remove-port scan_out)
	python3 tools/eqcheck/drop_ports.py --top hpm_port --port scan_out $(PLACED_PORT) $(PORT_SYN)/eq_placed/in/net.v
	$(call run_eqcheck,$(PORT_SYN)/eq_placed)

# The final netlists, with scan flops, clock tree and hold buffers, against the RTL. The top's job
# takes the partitions as boxes and compares them at their pins, and runs on two clocks.
FINAL_PORT ?= $(BUILD)/hpm_port/final.v
FINAL_TOP ?= $(BUILD)/hpm_top/final.v

$(PORT_SYN)/eq_final/pass: $(FINAL_PORT) $(PORT_SYN)/hpm_port.v tools/eqcheck/hpm_port.final.yaml tools/eqcheck/drop_ports.py
	$(call prepare_eqcheck,$(PORT_SYN)/eq_final,tools/eqcheck/hpm_port.final.yaml,--remove-port scan_out)
	python3 tools/eqcheck/drop_ports.py --top hpm_port --port scan_out $(FINAL_PORT) $(PORT_SYN)/eq_final/in/net.v
	$(call run_eqcheck,$(PORT_SYN)/eq_final)

$(TOP_SYN)/eq_final/pass: $(FINAL_TOP) $(TOP_SYN)/hpm_top.v tools/eqcheck/hpm_top.final.yaml tools/eqcheck/drop_ports.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH_TOOL) ref --top hpm_top $(addprefix --lib ,$(cell_libs)) --blackbox hpm_port -f $(TOP_SYN)/files.f \
	  --remove-port scan_out -o $(@D)/in/ref.v --findings $(@D)/findings.txt > $(@D)/ref.log 2>&1 || { tail -5 $(@D)/ref.log; exit 1; }
	cp -r $(TOP_SYN)/stages $(@D)/in/stages
	sed -e "s|@LIBS@|$(quoted_libs)|" tools/eqcheck/hpm_top.final.yaml > $(@D)/job.yaml
	python3 tools/eqcheck/drop_ports.py --top hpm_top --port scan_out $(FINAL_TOP) $(@D)/in/net.v
	$(call run_eqcheck,$(@D))

equiv-synth: $(PORT_SYN)/eq_synth/pass
equiv-placed: $(PORT_SYN)/eq_placed/pass
equiv-final-port: $(PORT_SYN)/eq_final/pass
equiv-final-top: $(TOP_SYN)/eq_final/pass
equiv-final: equiv-final-port equiv-final-top
equiv: equiv-synth


# Early sign-off of the constraints: the partition on its placed DEF, the top on its netlist

PLACED_PORT_DEF ?= $(BUILD)/hpm_port/3_place.def
CI_OUT := $(BUILD)/ci

early-port:
	$(SIGNOFF) run signoff/hpm_port.toml -j 2 --early $(PLACED_PORT_DEF) --out $(CI_OUT)/hpm_port.early

early-top: $(TOP_SYN)/hpm_top.v
	$(SIGNOFF) run signoff/hpm_top.toml -j 2 --early $< --out $(CI_OUT)/hpm_top.early

early: early-port early-top


# CI
# The kit copy comes first. The top's mutant check sets the length of CI, so it starts first, on CPUs of
# its own when .ci/run hands out CI_CPUS_MUTANTS, and runs apart from the top's bench and coverage. The
# other steps share CI_CPUS_OTHER: the partition's sign-off checks, its placement followed by the three
# checks of the placed partition, the top's synthesis and early run, and the planted-fault twins. Make
# keeps going past a failure so that one run reports every failing step. Each step's wall and CPU time
# goes to build/ci/times.txt.

CI_CPUS_MUTANTS ?=
CI_CPUS_OTHER ?=
CI_JOBS_MUTANTS ?= 8
CI_JOBS_PORT ?= 4
ci_pin = $(if $(1),taskset -c $(1))
ci_other = $(call ci_pin,$(CI_CPUS_OTHER))

# The CPU time is that of the step's processes, from the shell's times builtin, which must run in the
# recipe's own shell: in a pipe or a command substitution it would count a subshell's children.
define timed
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); $(2); status=$$?; times > $(CI_OUT)/$(1).times; \
	  cpu=$$(awk 'END { split($$1, u, "[ms]"); split($$2, s, "[ms]"); printf "%d", 60 * (u[1] + s[1]) + u[2] + s[2] }' $(CI_OUT)/$(1).times); \
	  echo "$(1) $$(( $$(date +%s) - start )) s, cpu $$cpu s, exit $$status" >> $(CI_OUT)/times.txt; exit $$status
endef

.PHONY: ci-tools ci-mutants-top ci-bench-top ci-bench-port ci-place-port ci-equiv-port ci-early-port ci-check-port \
        ci-own-port ci-checks-fail ci-assertions ci-top

# The programs come with the machine, and a missing one fails CI at once.
ci-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) $(SIGNOFF) verilator openroad sta python3 rsync taskset; do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done

ci-mutants-top:
	$(call timed,mutants-top,$(call ci_pin,$(CI_CPUS_MUTANTS)) $(SIGNOFF) run signoff/hpm_top.toml -j $(CI_JOBS_MUTANTS) --only mutants --out $(CI_OUT)/hpm_top.mutants)

ci-bench-top:
	$(call timed,bench-top,$(ci_other) $(SIGNOFF) run signoff/hpm_top.toml -j 2 --only lock$(comma)design$(comma)bench$(comma)coverage --out $(CI_OUT)/hpm_top.bench)

ci-bench-port:
	$(call timed,bench-port,$(ci_other) $(SIGNOFF) run signoff/hpm_port.toml -j $(CI_JOBS_PORT) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/hpm_port.bench)

ci-place-port:
	$(call timed,synth-port,$(ci_other) $(MAKE) --no-print-directory synth-port)
	$(call timed,place-port,$(ci_other) $(MAKE) --no-print-directory place-port)

ci-equiv-port: ci-place-port
	$(call timed,equiv-placed,$(ci_other) $(MAKE) --no-print-directory equiv-placed)

ci-early-port: ci-place-port
	$(call timed,early-port,$(ci_other) $(MAKE) --no-print-directory early-port)

ci-check-port: ci-place-port
	$(call timed,check-floorplan,$(ci_other) $(MAKE) --no-print-directory check-floorplan check-floorplan-fail)

# Scan shift and four-state runs of the placed partition, whose chains are stitched at placement, and
# the planted-fault twins of the own checks
ci-own-port: ci-place-port
	$(call timed,sim-port,$(ci_other) $(MAKE) --no-print-directory sim-scan-port sim-xcheck-port sim-scan-fail sim-xcheck-fail SIM_PORT_NETLIST=$(BUILD)/hpm_port/3_place.v)

ci-checks-fail:
	$(call timed,checks-fail,$(ci_other) $(MAKE) --no-print-directory checks-fail)

ci-assertions:
	$(call timed,assertions-fail,$(ci_other) $(MAKE) --no-print-directory assertions-fail)

ci-top:
	$(call timed,kit-test,$(ci_other) $(MAKE) --no-print-directory kit-test)
	$(call timed,synth-top,$(ci_other) $(MAKE) --no-print-directory synth-top)
	$(call timed,early-top,$(ci_other) $(MAKE) --no-print-directory early-top)

# The long steps are named first, so that make starts them first.
ci:
	@rm -f $(CI_OUT)/times.txt
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory ci-tools kit && \
	  $(MAKE) --no-print-directory -j 8 -k --output-sync=target \
	    ci-mutants-top ci-bench-port ci-early-port ci-bench-top ci-top ci-equiv-port ci-check-port ci-own-port \
	    ci-checks-fail ci-assertions; status=$$?; \
	  echo "ci $$(( $$(date +%s) - start )) s, exit $$status" >> $(CI_OUT)/times.txt; \
	  cat $(CI_OUT)/times.txt; exit $$status
