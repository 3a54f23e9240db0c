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
-include model/murphi/model.mk
-include checks.mk
-include tools/stops.mk

# Whole sign-off from a clean checkout
# Both levels are built to GDS, the sign-off command runs whole on each, and
# the own checks follow on its outputs. Every step runs even after a failure,
# and the target fails if any step did.
SIGNOFF_JOBS ?= 6
SIGNOFF_STEPS := signoff-port signoff-top flat-timing check-layout sim-checks checks-fail stops-fail

.PHONY: signoff-port signoff-top $(SIGNOFF_STEPS)

signoff-port: final-port
	$(SIGNOFF) run signoff/hpm_port.toml -j $(SIGNOFF_JOBS)

signoff-top: final-top
	$(SIGNOFF) run signoff/hpm_top.toml -j $(SIGNOFF_JOBS)

signoff:
	@status=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: failed:$$failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
