#!/usr/bin/env bash
# Usage: scripts/run_scan_shift.sh --out DIR --def FILE --chains FILE [--swap A,B --expect TEXT]
# SIMULATOR holds the four-state simulator command and SIMULATOR_GATE_OPTIONS
# its options for a netlist; both are set by the make include under tools/.
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/check_lib.sh

out=""
def=""
chains=""
swap=""
expect=""
read_options scan_shift "out def chains swap expect" "$@"
if [ -z "$out" ] || [ -z "$def" ] || [ -z "$chains" ] || [ -z "${SIMULATOR:-}" ]; then
  echo "scan_shift: FAIL, --out, --def, --chains and SIMULATOR must be given"
  exit 2
fi
for file in "$def" "$chains" "${MEMORY_LIST:?}"; do
  test -f "$file" || { echo "scan_shift: FAIL, no $file"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# NETLIST OF THE PLACED DESIGN
netlist="$out/xgtc_rx_placed.v"
cat > "$out/write_netlist.tcl" <<EOF
source $MEMORY_LIST
read_lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $PLATFORM_DIR/lef/asap7sc7p5t_28_\${tag}_1x_220121a.lef
}
foreach lef \$memory_lefs {
  read_lef \$lef
}
read_def $def
write_verilog $netlist
EOF
openroad -no_splash -exit -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || { tail -20 "$out/write_netlist.log"; echo "scan_shift: FAIL, no netlist from $def"; exit 1; }

# BROKEN CHAIN
# A bad input swaps two scan inputs in a copy of the netlist.
if [ -n "$swap" ]; then
  python3 - "$netlist" "$swap" <<'EOF'
import re
import sys

path, pair = sys.argv[1], sys.argv[2].split(",")
text = open(path).read()
first, second = (f"scan_in[{index}]" for index in pair)
for name in (first, second):
    if text.count(name) == 0:
        sys.exit(f"scan_shift: FAIL, {name} is not connected in {path}")
text = re.sub(re.escape(first) + "|" + re.escape(second), lambda m: second if m.group(0) == first else first, text)
open(path, "w").write(text)
print(f"scan_shift: {first} and {second} swapped in {path}")
EOF
fi

# CHAIN LENGTHS AND POLARITY
# Every stitched flop drives the next SI from QN, which the chain file states
# in its header. A chain then inverts when its length is odd.
python3 - "$chains" > "$out/chains.args" <<'EOF'
import re
import sys

path = sys.argv[1]
lengths = {}
members = {}
inverting = False
chain = None
for number, line in enumerate(open(path), 1):
    line = line.strip()
    if not line:
        continue
    if line.startswith("#"):
        inverting |= "inverted once per flop" in line
        continue
    match = re.fullmatch(r"chain (\d+) clock (\w+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)", line)
    if match:
        chain = int(match.group(1))
        if int(match.group(3)) != chain or int(match.group(4)) != chain:
            sys.exit(f"scan_shift: FAIL, chain {chain} is not on its own scan pins ({path}:{number})")
        lengths[chain] = int(match.group(5))
        members[chain] = 0
    elif chain is None or " " in line:
        sys.exit(f"scan_shift: FAIL, unparsed line {path}:{number}: {line}")
    else:
        members[chain] += 1
if not inverting:
    sys.exit(f"scan_shift: FAIL, {path} does not state the polarity of a stage")
if sorted(lengths) != list(range(16)):
    sys.exit(f"scan_shift: FAIL, {path} lists chains {sorted(lengths)}, not 0 to 15")
for chain, length in sorted(lengths.items()):
    if members[chain] != length:
        sys.exit(f"scan_shift: FAIL, chain {chain} lists {members[chain]} flops for length {length}")
    print(f"+length{chain}={length} +invert{chain}={length % 2}")
EOF

# FILES
files="$out/files.f"
{ gate_models "$out"; ls tb/models/fakeram*.sv; echo "$netlist"; echo tests/xgtc_rx_idle.sv; echo tests/scan_shift_tb.sv; } > "$files"

# RUN
status=0
$SIMULATOR -f "$files" --top scan_shift_tb ${SIMULATOR_GATE_OPTIONS:-} $(cat "$out/chains.args") \
  > "$out/sim.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
design="$def${swap:+ with scan_in[${swap/,/] and scan_in[}] swapped}"

# VERDICT
grep -E "^scan_shift:|scan_out\[[0-9]+\] is" "$out/sim.log" | sed 's/^[A-Z]*: [^ ]*: //' || true
check_verdict scan_shift "$out/sim.log" "$status" "$seconds" "$design" "$expect" "broken chain"
