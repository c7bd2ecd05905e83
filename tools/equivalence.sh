#!/usr/bin/env bash
# Netlist to RTL equivalence
set -euo pipefail

top=balingen_mmu
wall=1800
threads=4
bank_macro=fakeram_256x64
netlist=""
out=""
hints=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --hints) hints=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --bank-macro) bank_macro=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ -z "$netlist" ] || [ -z "$out" ] || [ $# -eq 0 ]; then
  echo "usage: $0 --netlist FILE --out DIR [--hints DIR] [--wall SECONDS] [--threads N] [--bank-macro NAME] RTL..." >&2
  exit 2
fi
if [ ! -s "$netlist" ]; then
  echo "equivalence: FAIL, no netlist at $netlist"
  exit 1
fi
here=$(dirname "$(readlink -f "$0")")

# Start an empty run folder. The checker refuses a path through a symbolic link.
if [ "$(readlink -m "$out")" != "$out" ]; then
  echo "equivalence: $out is not an absolute path free of symbolic links" >&2
  exit 2
fi
rm -rf "$out"
mkdir -p "$out/in"

# Collect the libraries of every cell the flow may place, and the macros'
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in R L SL; do
  for file in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
      AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    liberty+=("$libs/asap7sc7p5t_$file")
  done
done
liberty+=("$libs/$bank_macro.lib" "$libs/fakeregfile_32x46.lib")

# Write the reference from the RTL, without the scan outputs that only the chains drive
echo "equivalence: writing the reference from $# RTL files"
ref_libs=()
for file in "${liberty[@]}"; do
  ref_libs+=(--lib "$file")
done
gatesyn ref --top "$top" "${ref_libs[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$out/in/reference.findings" -o "$out/in/reference.v" "$@" > "$out/reference.log" 2>&1 \
  || { tail -20 "$out/reference.log"; echo "equivalence: FAIL, the reference was not written"; exit 1; }
if grep -Eq "^(x|z|undriven|full_case|parallel_case|latch|stop) " "$out/in/reference.findings"; then
  grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop) " "$out/in/reference.findings" | head -20
  echo "equivalence: FAIL, the reference has findings that the job does not cover"
  exit 1
fi

# Copy the netlist with scan_out made an internal wire
python3 - "$netlist" "$out/in/netlist.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equivalence: module {top} not found in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equivalence: {top} in {source} has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[11:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"equivalence: no declaration 'output [11:0] scan_out' in {source}")
open(target, "w").write(text)
PYTHON

# Copy the synthesis stages of this netlist beside the inputs, to guide the search
hint_list=""
if [ -n "$hints" ]; then
  if [ ! -s "$hints/hints.lec" ]; then
    echo "equivalence: FAIL, no hints.lec in $hints"
    exit 1
  fi
  cp -r "$hints" "$out/in/stages"
  hint_list="'in/stages'"
fi

# Fill in the job
quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" \
  -e "s|@HINTS@|$hint_list|" "$here/equivalence.yaml" > "$out/job.yaml"

# Prove; only exit 0 is a proof, and 2 (no answer) fails like 1 (not equivalent)
echo "equivalence: proving $netlist against the RTL, at most $wall s on $threads threads"
start=$(date +%s)
set +e
(cd "$out" && eqcheck --config job.yaml) > "$out/eqcheck.out" 2>&1
status=$?
set -e
tail -15 "$out/eqcheck.out"
echo "equivalence: exit $status after $(( $(date +%s) - start )) s, log in $out"
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, not equivalent"; exit 1 ;;
  2) echo "equivalence: FAIL, no answer within the budget"; exit 1 ;;
  *) echo "equivalence: FAIL, the check could not run"; exit 1 ;;
esac
