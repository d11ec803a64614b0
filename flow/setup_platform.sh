#!/usr/bin/env bash
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
withdrawn="fakeram_256x128"

rm -rf "$target_dir"
mkdir -p "$target_dir"
rsync -a --exclude "*${withdrawn}*" "$source_dir/" "$target_dir/"

# The copy must name the withdrawn shape nowhere, neither as a view nor in a list.
if find "$target_dir" -name "*${withdrawn}*" | grep -q .; then
  echo "ERROR: $withdrawn view left in $target_dir" >&2
  exit 1
fi
if grep -rlI --exclude-dir=gds "$withdrawn" "$target_dir" | grep -q .; then
  echo "ERROR: $withdrawn named in $target_dir:" >&2
  grep -rlI --exclude-dir=gds "$withdrawn" "$target_dir" >&2
  exit 1
fi
echo "platform copy in $target_dir without $withdrawn"
