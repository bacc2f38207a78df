#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with the count of steps passed and failed.
set -u
steps=(tool-check model-test signoff-functions bench-revision-negative bench-withdraw-negative gds check-floorplan check-floorplan-negative check-flow check-flow-negative signoff-early
       equivalence-routed xprop xprop-bug scan-flush scan-flush-bug dout-load dout-load-negative
       kit-setup kit-eco-banned-negative native-place native-check-floorplan-placed
       fast-preprocess fast-preprocess-negative fast-lockstep fast-lockstep-negative fast-place fast-check-floorplan-placed)
passed=0
failed=0
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
