#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

# STEPS
# The bench and mutant checks need no layout, so they run beside the flow, on four
# cores against the flow's eight.
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@"; then
        echo "=== $name: PASS in $((SECONDS - start)) s"
    else
        echo "=== $name: FAIL in $((SECONDS - start)) s"
        return 1
    fi
}

step signoff-ci make signoff-ci > build/ci_signoff.log 2>&1 &
signoff_job=$!

step ci-flow make NUM_CORES=8 ci-flow || failures+=(ci-flow)
step signoff-early make NUM_CORES=8 signoff-early || failures+=(signoff-early)
step check-floorplan make NUM_CORES=8 check-floorplan || failures+=(check-floorplan)
step check-floorplan-bad make NUM_CORES=8 check-floorplan-bad || failures+=(check-floorplan-bad)
step own-checks make NUM_CORES=8 own-ci || failures+=(own-checks)

wait $signoff_job || failures+=(signoff-ci)
cat build/ci_signoff.log

# RESULT
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: ${#failures[@]} steps failed"
[ "${#failures[@]}" -eq 0 ]
