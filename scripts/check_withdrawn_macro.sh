#!/usr/bin/env bash
set -euo pipefail

withdrawn="fakeram_256x128"

if [ "$#" -eq 0 ]; then
  echo "usage: $0 NETLIST..." >&2
  exit 2
fi

status=0
for netlist in "$@"; do
  if [ ! -r "$netlist" ] || ! zgrep -q -w "module" "$netlist"; then
    echo "FAIL $netlist: not a readable netlist"
    status=1
  elif zgrep -n -F "$withdrawn" "$netlist"; then
    echo "FAIL $netlist: names $withdrawn"
    status=1
  else
    echo "PASS $netlist"
  fi
done
exit "$status"
