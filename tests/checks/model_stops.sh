#!/bin/bash
# Planted rule lists, models and time limits for make model and make model-faults
# Usage: model_stops.sh OUT   (MAKE names the make program)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
make_program=${MAKE:-make}
source "$here/expect.sh"

model_make() {
  "$make_program" --no-print-directory -C "$project" "$@"
}

rm -rf "$out"
mkdir -p "$out"
command -v rumur > /dev/null || echo "model stops: rumur is not installed, so every case below fails"

# A rule that the model does not have
expect faults_unknown_rule "$out/faults_unknown_rule.log" "hpm_messages: no rule NO_SUCH_RULE" \
  model_make model-faults BUILD="$out/unknown_rule" hpm_messages_RULES=NO_SUCH_RULE hpm_tracker_pipeline_RULES=

# Small planted models in place of the pipeline model: a counter with a rule constant that nothing
# reads, so that turning the rule off changes nothing. Counting to a billion outlasts a short limit.
planted_model() {
  mkdir -p "$1"
  cat > "$1/hpm_tracker_pipeline.m" <<MODEL
-- Planted model: a counter with a rule constant that nothing reads
const
  LIMIT: $2;
  SPARE_RULE: true;

var
  count: 0..LIMIT;

startstate "reset"
begin
  count := 0;
end;

rule "step" count < LIMIT ==>
begin
  count := count + 1;
end;

rule "wrap" count = LIMIT ==>
begin
  count := 0;
end;

invariant "count in range"
  count <= LIMIT;
MODEL
}

planted_model "$out/spare_rule" 3
expect faults_no_error "$out/faults_no_error.log" "hpm_tracker_pipeline without SPARE_RULE: no error found" \
  model_make model-faults BUILD="$out/no_error" MODEL_DIR="$out/spare_rule" hpm_messages_RULES= \
  hpm_tracker_pipeline_RULES=SPARE_RULE

planted_model "$out/long_count" 1000000000
expect faults_no_verdict "$out/faults_no_verdict.log" "hpm_tracker_pipeline without SPARE_RULE: no verdict" \
  model_make model-faults BUILD="$out/no_verdict" MODEL_DIR="$out/long_count" MODEL_TIME_LIMIT=2 \
  hpm_messages_RULES= hpm_tracker_pipeline_RULES=SPARE_RULE

# make model on a message model with its quarantine rule off
mkdir -p "$out/broken_models"
cp "$project"/model/murphi/*.m "$out/broken_models/"
sed -i 's/^  QUARANTINE: true;/  QUARANTINE: false;/' "$out/broken_models/hpm_messages.m"
expect model_error "$out/model_error.log" "hpm_messages: model check failed or ran past 300 s" \
  model_make model BUILD="$out/model_error" MODEL_DIR="$out/broken_models"

# make model with a verifier that ends without a verdict, left where the rule builds its own
mkdir -p "$out/no_verdict_model/model"
printf '#!/bin/sh\necho "verifier of a planted model"\n' > "$out/no_verdict_model/model/hpm_messages"
chmod +x "$out/no_verdict_model/model/hpm_messages"
expect model_no_verdict "$out/model_no_verdict.log" "hpm_messages: no verdict in $out/no_verdict_model/model/hpm_messages.log" \
  model_make model BUILD="$out/no_verdict_model"

finish "model stops"
