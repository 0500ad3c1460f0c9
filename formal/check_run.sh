#!/usr/bin/env bash
# Run one rumur verifier and judge its log: check_run.sh VERIFIER LOG EXPECT
# EXPECT is "clean", or the property or assertion text the run must violate.
set -u

verifier=$1
log=$2
expect=$3
limit=${MODEL_TIMEOUT:-300}
name=$(basename "$verifier")

if [ ! -x "$verifier" ]; then
  echo "model: $name: verifier missing" >&2
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# the summary sits after the progress lines
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$/\1 states, \2 rules, \3 s/p' "$log" | tail -n 1)
violated=$(grep -A 2 'The following is the error trace' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "model: $name: FAIL, no result within $limit s" >&2
  exit 1
fi

if [ "$expect" = clean ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found\.' "$log" && [ -n "$states" ]; then
    echo "model: $name: pass, $states"
    exit 0
  fi
  echo "model: $name: FAIL (exit $status): ${violated:-no summary in $log}" >&2
  exit 1
fi

if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log" \
   && printf '%s\n' "$violated" | grep -qF -- "$expect"; then
  python3 "$(dirname "$0")/trace.py" "$log" > "${log%.log}.trace" || exit 1
  echo "model: $name: fails as expected, $violated, $states"
  exit 0
fi
echo "model: $name: FAIL, expected a violation of \"$expect\", got exit $status: ${violated:-none}" >&2
exit 1
