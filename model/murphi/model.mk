# Murphi models of the partition's protocol (make model, make model-faults)

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
# a stuck state fails the liveness property, so rumur's own deadlock check is not needed
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODELS := hpm_messages hpm_tracker_pipeline

# design rules that model-faults turns off one at a time
hpm_messages_RULES := QUARANTINE LAST_ENDS_QUARANTINE OWN_BARRIER BARRIER_BYPASS \
  REJECT_RETURNS_TAG_CREDIT FIFO_CREDIT_ON_POP CREDIT_AFTER_QUARANTINE \
  RESET_RETURNS_FIFO_CREDITS TIMER_BUSY_ONLY PF_DISCARD_COVERS_VFS DONE_ENDS_FLR \
  CREDIT_ON_LAST_ONLY
hpm_tracker_pipeline_RULES := FORWARD_R1 FORWARD_R2 FORWARD_SRAM_STAGE FORWARD_R3 \
  POST_ONLY_IN_FREE_SLOT QUARANTINE LAST_ENDS_QUARANTINE OWN_BARRIER BARRIER_COUNTS_R4 \
  DONE_AFTER_DISCARD FLR_WAITS READY_COUNTS_FLIGHT EXPIRY_RETURNS_CREDIT DONE_ENDS_FLR \
  DISCARD_BUSY_ONLY CREDIT_ON_LAST_ONLY LATE_END_RETURNS_CREDIT QM_KEEPS_CREDITS

.PHONY: model model-faults model-force
.SECONDARY:

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-force:

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# a run passes only on the checker's own verdict within the time limit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/% model-force
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1 || \
	  { tail -n 60 $<.log; echo "$*: model check failed or ran past $(MODEL_TIME_LIMIT) s"; exit 1; }; \
	echo "$*: $$(( $$(date +%s) - start )) s wall" > $@.time
	@grep -q "No error found" $<.log || { echo "$*: no verdict in $<.log"; exit 1; }
	@grep -E "states, .* rules fired" $<.log | sed 's/^[[:space:]]*/$*: /' > $@.tmp
	@cat $@.tmp $@.time | tee $@
	@rm -f $@.tmp $@.time

# every design rule turned off must give an error trace
model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	@set -e; \
	for model in $(MODELS); do \
	  case $$model in \
	    hpm_messages) rules="$(hpm_messages_RULES)";; \
	    hpm_tracker_pipeline) rules="$(hpm_tracker_pipeline_RULES)";; \
	  esac; \
	  for rule in $$rules; do \
	    variant=$(MODEL_BUILD)/faults/$$model.$$rule; \
	    sed "s/^  $$rule: true;/  $$rule: false;/" $(MODEL_DIR)/$$model.m > $$variant.m; \
	    grep -q "^  $$rule: false;" $$variant.m || { echo "$$model: no rule $$rule"; exit 1; }; \
	    rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m > /dev/null; \
	    $(CC) -O2 -mcx16 -o $$variant $$variant.c -lpthread; \
	    if timeout $(MODEL_TIME_LIMIT) $$variant > $$variant.log 2>&1; then \
	      echo "$$model without $$rule: no error found"; exit 1; \
	    fi; \
	    grep -q "error(s) found" $$variant.log || { echo "$$model without $$rule: no verdict"; exit 1; }; \
	    message=$$(grep -m1 -A2 'error trace for' $$variant.log | tail -n 1); \
	    [ -n "$$message" ] || message=$$(grep -m1 'liveness property' $$variant.log); \
	    printf '%-22s %-26s %s\n' $$model $$rule "$$(echo $$message | sed 's/: [^ ]*\.m:[0-9.-]*: /: /')"; \
	  done; \
	done
