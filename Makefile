# Solwezi-HPM build
# Tool commands and their rules live in tools/*.mk.

PROJECT := $(CURDIR)
BUILD := build
THREADS ?= 4

.PHONY: all lint bench model kit synth place early check ci signoff clean

all: place

include flow/settings.mk
include tools/tools.mk
-include tools/sim.mk
-include tools/synth.mk
-include tools/layout.mk
-include tools/views.mk
-include model/murphi/model.mk
-include checks.mk
-include tools/stops.mk

# Whole sign-off from a clean checkout
# The partition is built first, since the top's layout reads its views
# without rebuilding them. Its sign-off then runs beside the top's layout,
# the top's sign-off beside the own checks that read no sign-off output, and
# flat timing last, on the sign-off outputs of both levels. Each level's run is recorded in
# runs/signoff.csv. Every step runs even after a failure, and the target
# fails if any step did.
SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?= --record
SIGNOFF_OWN_CHECKS := ir-top check-layout sim-checks equiv-final checks-fail stops-fail

.PHONY: signoff-port signoff-top signoff-top-built

signoff-port: final-port
	$(SIGNOFF) run signoff/hpm_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: final-top
	$(SIGNOFF) run signoff/hpm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The same run on a top that is already built. Beside the own checks it must
# not check the layout stages, whose stamps another make may be writing.
signoff-top-built:
	$(SIGNOFF) run signoff/hpm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Programs, Python modules and the kit that the steps below call. A missing
# one stops the target before its first stage rather than hours into it.
SIGNOFF_PROGRAMS = $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) $(SIGNOFF) verilator openroad sta python3 \
  rumur $(CC) taskset rsync
.PHONY: signoff-tools
signoff-tools:
	@for program in $(SIGNOFF_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "signoff: $$program is not installed"; exit 1; }; \
	done
	@$(GDS_PYTHON) -c 'import klayout.db' 2> /dev/null || { echo "signoff: $(GDS_PYTHON) has no klayout module"; exit 1; }
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "signoff: no ASAP7 platform in $(FLOW_HOME)"; exit 1; }

signoff: signoff-tools
	@mkdir -p $(BUILD)/logs
	@status=0; failed=""; \
	$(MAKE) --no-print-directory final-port || { status=1; failed="$$failed final-port"; }; \
	$(MAKE) --no-print-directory -k -j 2 signoff-port final-top || { status=1; failed="$$failed signoff-port/final-top"; }; \
	$(MAKE) --no-print-directory signoff-top-built > $(BUILD)/logs/signoff-top.log 2>&1 & top=$$!; \
	for step in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
	done; \
	wait $$top || { status=1; failed="$$failed signoff-top"; }; \
	cat $(BUILD)/logs/signoff-top.log; \
	$(MAKE) --no-print-directory flat-timing || { status=1; failed="$$failed flat-timing"; }; \
	if [ $$status -ne 0 ]; then echo "signoff: failed:$$failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
