#!/usr/bin/env bash
# Simulation run
set -uo pipefail

top=""
log=""
options=()
show=""
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --cells) options+=(-v "$2"); shift 2 ;;
    # A netlist runs with zero delays and no timing checks
    --netlist) options+=(-nospecify); shift ;;
    # Registers start at 0, as in the testbench's own two-state runs
    --zero-start) options+=(--x-initial 0); shift ;;
    --include) options+=(-I "$2"); shift 2 ;;
    --build-threads) options+=(--build-threads "$2"); shift 2 ;;
    --plusarg) options+=("$2"); shift 2 ;;
    # Log lines to print besides the tests' own and the errors
    --show) show="$show|$2"; shift 2 ;;
    *) break ;;
  esac
done
if [ -z "$top" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
  echo "usage: $0 --top MODULE --log FILE [--cells FILE]... [--netlist] [--zero-start] [--include DIR]..." \
    "[--build-threads N] [--plusarg +WORD]... [--show REGEX]... SOURCE..." >&2
  exit 2
fi

# Run in four states with a fixed seed; the simulator exits 1 on an error or a fatal
mkdir -p "$(dirname "$log")"
echo "simulate: $top, log in $log"
poppy sim --top "$top" --seed 1 --threads 1 "${options[@]}" "$@" > "$log" 2>&1
status=$?
grep -E "^(four_state|scan_shift|idle_power):|^(ERROR|FATAL)$show" "$log" | head -40
if [ $status -ne 0 ]; then
  echo "simulate: $top failed (exit $status)"
  exit 1
fi
echo "simulate: $top passed"
