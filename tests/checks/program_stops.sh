#!/bin/bash
# A search path without one of the programs that CI calls
# Usage: program_stops.sh OUT   (CI_PROGRAMS lists the programs to offer, CI_MISSING the one left
# out, MAKE the make program)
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

finish "program stops"
