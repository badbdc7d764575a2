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

# Steps that run side by side: each starts in the background and leaves its
# status in a file, which collect reads in the order of the starts.
started=()

start_step() {
    local name=$1
    shift
    started+=("$name")
    (
        local start=$SECONDS
        timeout 3600 "$@" > "build/ci/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "build/ci/$name.status"
    ) &
}

collect() {
    wait
    local name status seconds
    for name in "${started[@]}"; do
        status=1 seconds=0
        [ -f "build/ci/$name.status" ] && read -r status seconds < "build/ci/$name.status"
        if [ "$status" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS  $name ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
            tail -15 "build/ci/$name.log" | sed 's/^/      /'
        fi
    done
    started=()
}

# ============================================================================
# Model and cases
# ============================================================================

step model python3 -m pytest -q tests/test_model.py
step cases bash -c 'python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# ============================================================================
# Function: lock, design, testbench, coverage and mutants
# ============================================================================

# The released design and the speed grade with the locked run list, side by
# side at four jobs each, which keeps the two within the time of the longer
rm -f build/ci/*.status
start_step function signoff run signoff/ibc_rate.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function -j 4
start_step fast-function signoff run signoff/ibc_rate_fast.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_fast_function -j 4
collect

# The narrow-picture and stall cases with the probes in the feedback unit,
# on the RTL and on copies with the feedback unit of releases 1.0 and 1.1
step wrap-probe bash -c 'make wrap-fault && make wrap-probe'
step stall-probe bash -c 'make stall-fault && make stall-probe'

# Random streams under the feedback pace rules on the RTL, fewer than make
# signoff runs, and the streams that break them on release 1.1's feedback
# unit
step pace-search bash -c 'make pace-search PACE_SEEDS=400 && make pace-search-fault'

# Throughput and latency of uneven blocks and long or costly epochs, and the
# generated files of those cases against their generator
step perf-cases bash -c 'make perf-cases-current && make perf-cases'

# The candidate ring's scoreboard over the run list, the uneven-block cases
# and the narrow and stall cases, and on a ring that does not pass its holes
step ring-probe bash -c 'make ring-fault && make ring-probe'

# ============================================================================
# Flow through global placement, equivalence, scan and reset
# ============================================================================

step flow make ci-flow
step floorplan make floorplan-check
step equivalence make equivalence
step scan-shift make scan-shift
step reset-x make reset-x

# ============================================================================
# Early sign-off and the derivatives, side by side
# ============================================================================

# A step of a chain that runs in the background, its steps one after the
# other, each leaving its status in a file for collect.
chain_step() {
    local name=$1
    shift
    local start=$SECONDS
    timeout 3600 "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
}

# Three chains in build folders of their own, each about a third of the
# work. The derivatives' floorplans take their slot, or the edges and order
# of their pins, from the 1.06 GHz floorplan above; the slot checks hold the
# compact and register-file derivatives to their slot files. Each
# gate-activity bench counts the SRAM clock edges of its RTL in the workload,
# and must fail with one gate held open; the register-file derivative's also
# with a slice read and written at once.
rm -f build/ci/*.status
started+=(early fast-flow fast-floorplan fast-equivalence fast-early)
(
    chain_step early make early
    chain_step fast-flow make fast-ci-flow
    chain_step fast-floorplan make fast-floorplan-check
    chain_step fast-equivalence make fast-equivalence
    chain_step fast-early make fast-early
) &
started+=(compact-flow compact-floorplan compact-slot compact-equivalence compact-early)
started+=(lp-flow lp-floorplan lp-equivalence lp-early gate-activity)
(
    chain_step compact-flow make compact-ci-flow
    chain_step compact-floorplan make compact-floorplan-check
    chain_step compact-slot make compact-slot-check
    chain_step compact-equivalence make compact-equivalence
    chain_step compact-early make compact-early
    chain_step lp-flow make lp-ci-flow
    chain_step lp-floorplan make lp-floorplan-check
    chain_step lp-equivalence make lp-equivalence
    chain_step lp-early make lp-early
    chain_step gate-activity bash -c 'make gate-activity && make gate-activity-fault && make gate-activity-mutant'
) &
started+=(rf-flow rf-floorplan rf-slot rf-equivalence rf-early rf-gate-activity)
(
    chain_step rf-flow make rf-ci-flow
    chain_step rf-floorplan make rf-floorplan-check
    chain_step rf-slot make rf-slot-check
    chain_step rf-equivalence make rf-equivalence
    chain_step rf-early make rf-early
    chain_step rf-gate-activity bash -c 'make rf-gate-activity && make rf-gate-activity-fault && make rf-slice-fault'
) &
collect

echo "${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
