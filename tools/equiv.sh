#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh : eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------
# Words: working folder, top, netlist without scan outputs, synthesis stages,
# thread count, then the RTL files. EQUIV_LIBERTY lists the libraries.
set -euo pipefail

folder=$1 top=$2 netlist=$3 stages=$4 threads=$5
shift 5
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses links in the path and inputs in its own folder, so the
# inputs go one folder below the real path.
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/inputs"
cp "$netlist" "$folder/inputs/netlist.v"
cp -r "$stages" "$folder/inputs/stages"

# Reference
library_options=()
for file in $EQUIV_LIBERTY; do
    library_options+=(--lib "$file")
done
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
    --findings "$folder/inputs/findings.txt" -o "$folder/inputs/reference.v" "$@"

# An x in the reference (an out-of-range read, say) may take any value in
# the netlist, as synthesis was free to choose it.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/inputs/findings.txt"; then
    golden_x=dont_care
fi

# Job
liberty=$(printf "'%s', " $EQUIV_LIBERTY)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$threads|" \
    "$tools/equiv_job.yaml" > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
