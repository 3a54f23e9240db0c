#!/usr/bin/env bash
# Build's copy of the installed ASAP7 platform, without the withdrawn SRAM shape
set -euo pipefail

source_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
withdrawn="fakeram_256x128"

if [ ! -d "$source_dir/lib" ] || [ ! -d "$source_dir/lef" ]; then
  echo "make_platform: no ASAP7 platform at $source_dir" >&2
  exit 1
fi

# Copy into a scratch folder first, so that a failed run never leaves a half-made kit behind.
scratch="$target_dir.new"
rm -rf "$scratch"
mkdir -p "$(dirname "$target_dir")"
rsync -a --exclude "*${withdrawn}*" "$source_dir/" "$scratch/"

# Lists that name the shape
# The installed kit names it in no list, but a later release might. We drop such lines from plain
# text lists and refuse anything else, because a half-edited view is worse than none.
while IFS= read -r file; do
  case "$file" in
    *.cfg|*.txt|*.list|*.mk)
      grep -v "$withdrawn" "$file" > "$file.tmp" || true
      mv "$file.tmp" "$file"
      echo "make_platform: removed $withdrawn from ${file#"$scratch"/}"
      ;;
  esac
done < <(grep -rIl "$withdrawn" "$scratch" || true)

# Nothing may name it any more
leftover=$(grep -rl "$withdrawn" "$scratch" || true)
for packed in $(find "$scratch" -name "*.gz"); do
  if zgrep -q "$withdrawn" "$packed"; then
    leftover="$leftover $packed"
  fi
done
if [ -n "${leftover// /}" ]; then
  echo "make_platform: $withdrawn is still named in:" >&2
  for file in $leftover; do echo "  ${file#"$scratch"/}" >&2; done
  rm -rf "$scratch"
  exit 1
fi

# Record what was copied
(
  cd "$scratch"
  find . -type f ! -name MANIFEST -print0 | sort -z | xargs -0 sha256sum
) > "$scratch/MANIFEST"

rm -rf "$target_dir"
mv "$scratch" "$target_dir"
echo "make_platform: $target_dir holds $(wc -l < "$target_dir/MANIFEST") files from $source_dir, without $withdrawn"
