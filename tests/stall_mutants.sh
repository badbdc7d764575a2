#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stall_mutants.sh : hand-made mutants of the bypass age check
# ----------------------------------------------------------------------------
# Usage: tests/stall_mutants.sh BUILD [MUTANT...]

set -u
cd "$(dirname "$0")/.."

build=${1:?the build folder is the first word}
shift
mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
    mutants=(tests/stall_mutants/*.patch)
fi

make_files=(-f Makefile)

work=$build/stall_mutants
mkdir -p "$work"
results=$work/results.txt

# Runs the stall probe's list with the probe on one RTL folder,
# and prints the failed runs
run_list() {
    local name=$1 rtl=$2 log=$work/$1.log
    timeout 900 make "${make_files[@]}" --no-print-directory BUILD="$build" STALL_PROBE_RTL="$rtl" \
        STALL_LOGS="$work/$name" stall-probe > "$log" 2>&1
    local status=$?
    grep -h '^stall_probe: +' "$log" | grep -v ': pass, ' | sed 's/^stall_probe: //; s/, [0-9]* s, .*//'
    return $status
}

# The unchanged RTL must pass, or no mutant would count
if ! run_list control rtl > "$work/control.txt"; then
    echo "stall_mutants: the unchanged RTL fails its list, see $work/control.log"
    exit 1
fi

printf '%-28s %-9s %s\n' "Mutant" "Result" "Failed runs" | tee "$results"
caught=0
survived=0
for patch in "${mutants[@]}"; do
    name=$(basename "$patch" .patch)
    rm -rf "$work/$name.rtl"
    mkdir -p "$work/$name.rtl"
    cp rtl/*.v "$work/$name.rtl/"
    if ! patch -s -F0 -p2 --no-backup-if-mismatch -d "$work/$name.rtl" < "$patch"; then
        echo "stall_mutants: $patch does not apply"
        exit 1
    fi

    failed=$(run_list "$name" "$work/$name.rtl")
    status=$?
    if [ $status -eq 124 ]; then
        result=hung
        caught=$((caught + 1))
    elif [ $status -ne 0 ]; then
        result=caught
        caught=$((caught + 1))
    else
        result=survived
        survived=$((survived + 1))
    fi
    if [ $status -ne 0 ] && [ -z "$failed" ]; then
        failed="no run named, see $work/$name.log"
    fi
    printf '%-28s %-9s %s\n' "$name" "$result" "$(echo "$failed" | paste -sd ';' | sed 's/;/; /g')" | tee -a "$results"
done

echo "stall_mutants: $caught caught, $survived survived of ${#mutants[@]}" | tee -a "$results"
