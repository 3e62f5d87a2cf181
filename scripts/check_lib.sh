# Shell functions shared by the reset and scan simulation checks. Sourced, not run.

# OPTIONS
# Sets the variable NAME for each --NAME VALUE pair, for the names listed only.
# Usage: read_options TOOL "NAME ..." "$@"
read_options() {
  local tool="$1" names="$2" name
  shift 2
  while [ $# -gt 0 ]; do
    name="${1#--}"
    if [ "--$name" != "$1" ] || [[ " $names " != *" $name "* ]]; then
      echo "$tool: unknown argument $1"
      exit 2
    fi
    [ $# -ge 2 ] || { echo "$tool: $1 needs a value"; exit 2; }
    printf -v "$name" '%s' "$2"
    shift 2
  done
}

# GATE MODELS
# Prints the kit's cell models, one a line, and writes the LVT and SLVT
# wrappers of the RVT models into OUT/vt_models.v, whose name it prints last.
gate_models() {
  local out="$1"
  local cells="${PLATFORM_DIR:?}/verilog/stdcell"
  local kit_models
  kit_models=$(ls "$cells"/asap7sc7p5t_*.v "$cells/empty.v")
  python3 scripts/make_vt_models.py --output "$out/vt_models.v" --suffix L --suffix SL $kit_models >&2
  echo "$kit_models"
  echo "$out/vt_models.v"
}

# VERDICT
# A run passes only with exit 0 and the bench's own PASS line. A bad input
# must end in the bench's FAIL line and name the expected text.
# Usage: check_verdict NAME LOG STATUS SECONDS DESIGN EXPECT BAD_INPUT_NAME
check_verdict() {
  local name="$1" log="$2" status="$3" seconds="$4" design="$5" expect="$6" bad="$7"
  if [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q "^$name: PASS" "$log"; then
      echo "$name: PASS on $design in $seconds s"
      return 0
    fi
    grep -q "^$name: FAIL" "$log" || tail -5 "$log"
    echo "$name: FAIL on $design (exit $status, $seconds s), log in $log"
    return 1
  fi
  if [ "$status" -ne 0 ] && grep -q "^$name: FAIL" "$log" && grep -q "$expect" "$log"; then
    echo "$name: $bad caught on $design in $seconds s"
    return 0
  fi
  echo "$name: FAIL, the $bad of $design was not caught as '$expect' (exit $status)"
  return 1
}
