#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content hash of a stage's inputs
# ============================================================================

# usage: stamp.sh OUTPUT SETTINGS FILE...
# OUTPUT is rewritten only when the hash of the files, the settings string
# and any earlier stamp among the files changes, so make reruns a stage on
# content alone.
set -euo pipefail

output=$1
settings=$2
shift 2

mkdir -p "$(dirname "$output")"
{
  printf '%s\n' "$settings"
  for file in "$@"; do
    printf '%s\n' "$file"
    cat "$file"
  done
} | sha256sum > "$output.new"

if cmp -s "$output.new" "$output"; then
  rm -f "$output.new"
else
  mv "$output.new" "$output"
fi
