#!/bin/bash
# A search path without one of the programs that CI calls
# Usage: program_stops.sh OUT   (CI_PROGRAMS and SIGNOFF_PROGRAMS list the programs to offer to
# ci-tools and to make signoff, CI_MISSING and SIGNOFF_MISSING the one left out of each, MAKE the
# make program)
set -u
out=$(realpath -m "$1")
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
make_program=$(command -v "${MAKE:-make}")
missing=${CI_MISSING:?}
source "$here/expect.sh"

rm -rf "$out"
mkdir -p "$out/bin"
for program in ${CI_PROGRAMS:?}; do
  [ "$program" = "$missing" ] && continue
  path=$(command -v "$program") && ln -s "$path" "$out/bin/$program" || echo "program stops: $program is not installed here"
done

expect without_$missing "$out/run.log" "ci: $missing is not installed" \
  env PATH="$out/bin" "$make_program" --no-print-directory -C "$project" ci-tools

# The same for the programs of make signoff, which must stop before its first stage
signoff_missing=${SIGNOFF_MISSING:?}
mkdir -p "$out/signoff_bin"
for program in ${SIGNOFF_PROGRAMS:?}; do
  [ "$program" = "$signoff_missing" ] && continue
  path=$(command -v "$program") && ln -sf "$path" "$out/signoff_bin/$program" || echo "program stops: $program is not installed here"
done

expect signoff_without_$signoff_missing "$out/signoff.log" "signoff: $signoff_missing is not installed" \
  env PATH="$out/signoff_bin" "$make_program" --no-print-directory -C "$project" signoff BUILD="$out/build"

finish "program stops"
