#!/usr/bin/env bash
# Usage: scripts/run_reset_xcheck.sh --out DIR [--netlist FILE] [--patch FILE --expect TEXT]
# SIMULATOR holds the four-state simulator command and SIMULATOR_GATE_OPTIONS
# its options for a netlist; both are set by the make include under tools/.
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/check_lib.sh

out=""
netlist=""
patch=""
expect=""
read_options reset_xcheck "out netlist patch expect" "$@"
if [ -z "$out" ] || [ -z "${SIMULATOR:-}" ]; then
  echo "reset_xcheck: FAIL, --out and SIMULATOR must be given"
  exit 2
fi
if [ -n "$patch" ] && [ -n "$netlist" ]; then
  echo "reset_xcheck: FAIL, a patch applies to the RTL only"
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"
files="$out/files.f"
gate_options=""

# DESIGN FILES
if [ -z "$netlist" ]; then
  rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  if [ -n "$patch" ]; then
    mkdir -p "$out/copy"
    for file in $rtl_files; do
      mkdir -p "$out/copy/$(dirname "$file")"
      cp "$file" "$out/copy/$file"
    done
    patch --batch --forward -p1 -d "$out/copy" < "$patch" > "$out/patch.log" \
      || { cat "$out/patch.log"; echo "reset_xcheck: FAIL, $patch does not apply"; exit 1; }
    rtl_files=$(for file in $rtl_files; do echo "$out/copy/$file"; done)
  fi
  { echo "$rtl_files"; ls tb/models/*.sv; } > "$files"
else
  # The netlist takes the kit's clock gate model, so only the macro models
  # come from the bench.
  test -f "$netlist" || { echo "reset_xcheck: FAIL, no netlist $netlist"; exit 1; }
  { gate_models "$out"; ls tb/models/fakeram*.sv; echo "$netlist"; } > "$files"
  gate_options="${SIMULATOR_GATE_OPTIONS:-}"
fi
printf '%s\n' tests/xgtc_rx_idle.sv tests/reset_xcheck_tb.sv >> "$files"

# RUN
start=$(date +%s)
status=0
$SIMULATOR -f "$files" --top reset_xcheck_tb $gate_options "+cycles=${RESET_XCHECK_CYCLES:-3000}" \
  > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
design="${netlist:-RTL${patch:+ with $patch}}"

# VERDICT
grep -E "is [01xz]+ at|^reset_xcheck:" "$out/sim.log" | sed 's/^[A-Z]*: [^ ]*: //' || true
check_verdict reset_xcheck "$out/sim.log" "$status" "$seconds" "$design" "$expect" "bad input"
