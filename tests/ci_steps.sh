#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh : checks run on every landing
# ----------------------------------------------------------------------------
# Each step runs to the end even when an earlier one failed. A step that
# cannot run (missing tool or file, crash, time-out) fails.

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if timeout 3600 "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/      /'
    fi
}

# ============================================================================
# Model and cases
# ============================================================================

step model python3 -m pytest -q tests/test_model.py
step cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# ============================================================================
# Function: lock, design, testbench, coverage and mutants
# ============================================================================

step function signoff run signoff/ibc_rate.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function -j 8

# The patched design of release 1.1, and the narrow-picture runs of the
# frozen and the patched RTL with the probe in the feedback unit
step wrap-function bash -c 'make wrap-rtl && signoff run signoff/ibc_rate_wrap.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff_wrap_function -j 8'
step wrap-probe bash -c 'make wrap-fault && make wrap-probe'

# Random streams under the feedback pace rules on both releases, fewer than
# make signoff runs, and the two streams that break rules 2 and 3
step pace-search bash -c 'make pace-search PACE_SEEDS=400 && make pace-search-fault'

# ============================================================================
# Flow through global placement, equivalence, early sign-off
# ============================================================================

step flow make ci-flow
step floorplan make floorplan-check
step equivalence make equivalence
step early make early
step scan-shift make scan-shift
step reset-x make reset-x

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
