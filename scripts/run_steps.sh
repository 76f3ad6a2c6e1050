#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_steps.sh : run make targets in turn and count the outcome
# ----------------------------------------------------------------------------
set -u

passed=0
failed=0
failed_steps=()
for step in "$@"; do
  start=$(date +%s)
  echo "==== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "==== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    echo "==== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
