#!/usr/bin/env bash
# Runs each CI step as a make target, goes on after a failure, and ends with the count.
# A failing step that signoff/pending lists under its own name (a key without a colon)
# is a listed miss: it is counted as failed, printed with its reason, and does not
# fail the run. Any other failure does.
set -u
passed=0
failed=0
unlisted=()
mkdir -p "build/${RUN_NAME:-ci}"

pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

for step in "$@"; do
  log="build/${RUN_NAME:-ci}/${step}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  elif reason=$(pending_reason "$step"); then
    failed=$((failed + 1))
    verdict="FAIL (listed in signoff/pending: $reason)"
  else
    failed=$((failed + 1))
    unlisted+=("$step")
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  tail -n 15 "$log" | sed 's/^/    /'
done

if [ "${#unlisted[@]}" -gt 0 ]; then
  echo "failed and not listed as pending: ${unlisted[*]}"
fi
echo "${RUN_NAME:-ci}: $passed passed, $failed failed"
[ "${#unlisted[@]}" -eq 0 ]
