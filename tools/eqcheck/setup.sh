#!/bin/bash
# Usage: setup.sh JOB_FOLDER TOP FILE_LIST NETLIST STAGES "CLOCKS" "CONSTANTS" "REMOVED_OUTPUTS"
# Environment: SYNTH_LIBS (cells, then macros), EQUIVALENCE_THREADS, EQUIVALENCE_BUDGET_S.
# The checker refuses paths through links and inputs in its own folder, so the job folder is taken
# by its real path and the inputs go one folder below it. Compressed Liberty is unpacked there.
set -euo pipefail
job=$1 top=$2 file_list=$3 netlist=$4 stages=$5 clocks=$6 constants=$7 removed=$8
tools=$(cd "$(dirname "$0")/.." && pwd)

mkdir -p "$job"
job=$(realpath "$job")
rm -rf "$job/in" "$job/job.yaml" "$job/report.json" "$job/eqcheck.log" "$job/check.log"
mkdir -p "$job/in/lib"

# libraries
lib_args=()
for lib in $SYNTH_LIBS; do
    lib_args+=(--lib "$lib")
    case $lib in
        *.gz) zcat "$lib" > "$job/in/lib/$(basename "$lib" .gz)" ;;
        *) cp "$lib" "$job/in/lib/" ;;
    esac
done

# reference from the RTL, without the outputs that the netlist drives otherwise
remove_args=()
for port in $removed; do
    remove_args+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
    --findings "$job/in/findings.txt" -o "$job/in/ref.v" $(grep -v '^#' "$file_list") > "$job/reference.log" 2>&1

# netlist and synthesis stages
python3 "$tools/drop_outputs.py" "$netlist" "$job/in/netlist.v" "$top" $removed
cp -r "$stages" "$job/in/stages"

# An x that the reference holds (a read past the end of an array, say) may take any value in the
# netlist, as the reference writer's findings advise; otherwise the netlist must agree for all.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$job/in/findings.txt"; then
    golden_x=dont_care
fi

# job
libs=$(cd "$job" && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g')
clock_list=$(for clock in $clocks; do printf "'%s'\n" "$clock"; done | paste -sd, - | sed 's/,/, /g')
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBS@|$libs|" \
    -e "s|@CLOCKS@|$clock_list|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$EQUIVALENCE_THREADS|" \
    -e "s|@BUDGET@|$EQUIVALENCE_BUDGET_S|" \
    "$tools/eqcheck/job.yaml.in" > "$job/job.yaml"
