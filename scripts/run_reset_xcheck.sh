#!/usr/bin/env bash
# Usage: scripts/run_reset_xcheck.sh --out DIR [--netlist FILE] [--patch FILE --expect TEXT]
# SIMULATOR holds the four-state simulator command and SIMULATOR_GATE_OPTIONS
# its options for a netlist; both are set by the make include under tools/.
set -euo pipefail
cd "$(dirname "$0")/.."

out=""
netlist=""
patch_file=""
expect=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --patch) patch_file="$2"; shift 2 ;;
    --expect) expect="$2"; shift 2 ;;
    *) echo "reset_xcheck: unknown argument $1"; exit 2 ;;
  esac
done
if [ -z "$out" ] || [ -z "${SIMULATOR:-}" ]; then
  echo "reset_xcheck: FAIL, --out and SIMULATOR must be given"
  exit 2
fi
if [ -n "$patch_file" ] && [ -n "$netlist" ]; then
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
  if [ -n "$patch_file" ]; then
    mkdir -p "$out/copy"
    for file in $rtl_files; do
      mkdir -p "$out/copy/$(dirname "$file")"
      cp "$file" "$out/copy/$file"
    done
    patch --batch --forward -p1 -d "$out/copy" < "$patch_file" > "$out/patch.log" \
      || { cat "$out/patch.log"; echo "reset_xcheck: FAIL, $patch_file does not apply"; exit 1; }
    rtl_files=$(for file in $rtl_files; do echo "$out/copy/$file"; done)
  fi
  { echo "$rtl_files"; ls tb/models/*.sv; } > "$files"
else
  # The netlist takes the kit's clock gate model, so only the macro models
  # come from the bench.
  test -f "$netlist" || { echo "reset_xcheck: FAIL, no netlist $netlist"; exit 1; }
  cells="${PLATFORM_DIR:?}/verilog/stdcell"
  kit_models=$(ls "$cells"/asap7sc7p5t_*.v "$cells/empty.v")
  python3 scripts/make_vt_models.py --output "$out/vt_models.v" --suffix L --suffix SL $kit_models
  { echo "$kit_models"; echo "$out/vt_models.v"; ls tb/models/fakeram*.sv; echo "$netlist"; } > "$files"
  gate_options="${SIMULATOR_GATE_OPTIONS:-}"
fi
echo tests/reset_xcheck_tb.sv >> "$files"

# RUN
start=$(date +%s)
status=0
$SIMULATOR -f "$files" --top reset_xcheck_tb $gate_options "+cycles=${RESET_XCHECK_CYCLES:-3000}" \
  > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
design="${netlist:-RTL${patch_file:+ with $patch_file}}"

# VERDICT
# A run passes only with exit 0 and the bench's own PASS line. A bad input
# must end in the bench's FAIL line and name the expected output.
grep -E "is [01xz]+ at|^reset_xcheck:" "$out/sim.log" | sed 's/^[A-Z]*: [^ ]*: //' || true
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "^reset_xcheck: PASS" "$out/sim.log"; then
    echo "reset_xcheck: PASS on $design in $seconds s"
    exit 0
  fi
  grep -q "^reset_xcheck: FAIL" "$out/sim.log" || tail -5 "$out/sim.log"
  echo "reset_xcheck: FAIL on $design (exit $status, $seconds s), log in $out/sim.log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q "^reset_xcheck: FAIL" "$out/sim.log" && grep -q "$expect" "$out/sim.log"; then
  echo "reset_xcheck: bad input caught on $design in $seconds s"
  exit 0
fi
echo "reset_xcheck: FAIL, the bad input $design was not caught as '$expect' (exit $status)"
exit 1
