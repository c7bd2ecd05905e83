#!/usr/bin/env bash
# Simulation run
set -uo pipefail

top=""
log=""
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --cells) options+=(-v "$2"); shift 2 ;;
    # A netlist runs with zero delays and no timing checks
    --netlist) options+=(-nospecify); shift ;;
    *) break ;;
  esac
done
if [ -z "$top" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
  echo "usage: $0 --top MODULE --log FILE [--cells FILE]... [--netlist] SOURCE..." >&2
  exit 2
fi

# Run in four states with a fixed seed; the simulator exits 1 on an error or a fatal
mkdir -p "$(dirname "$log")"
echo "simulate: $top, log in $log"
poppy sim --top "$top" --seed 1 --threads 1 "${options[@]}" "$@" > "$log" 2>&1
status=$?
grep -E "^(four_state|scan_shift):|^(ERROR|FATAL)" "$log" | head -40
if [ $status -ne 0 ]; then
  echo "simulate: $top failed (exit $status)"
  exit 1
fi
echo "simulate: $top passed"
