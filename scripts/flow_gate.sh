#!/usr/bin/env bash
# usage: flow_gate.sh CONFIG WORK_HOME DB SDC CONSTRAINT... (one mode's constraints a run)
# GATE_UNCONSTRAINED=0 leaves out the search for unconstrained endpoints
# the gate fails on any fault the Tcl side counts and on every warning of an unmatched or unconstrained object
set -uo pipefail
config=$1 work=$2 db=$3 sdc=$4
shift 4
log=$work/flow_gate.log
make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work" \
    run RUN_SCRIPT=scripts/flow_gate.tcl RUN_LOG_NAME_STEM=flow_gate \
    GATE_DB="$db" GATE_SDC="$sdc" GATE_CONSTRAINTS="$*" GATE_UNCONSTRAINED="${GATE_UNCONSTRAINED:-1}" > "$log" 2>&1
status=$?
# only what follows the re-read of the constraints counts as theirs
tail=$(sed -n '/^flow_gate: reading/,$p' "$log")
grep -E "flow_gate:|unconstrained|WARNING STA" <<< "$tail" | grep -v "STA-1111" | head -40
faults=$(sed -n 's/^flow_gate: \([0-9]*\) faults in the database$/\1/p' "$log")
unmatched=$(grep -E "WARNING STA-[0-9]+.*(not found|matched no|no .* objects|no objects)" <<< "$tail" | grep -vc "STA-1111")
unconstrained=$(grep -oE "There (is|are) [0-9]+ unconstrained endpoints?" "$log" | grep -oE "[0-9]+" | head -1)
if [[ $status -ne 0 || -z $faults ]]; then
    echo "flow_gate: FAIL the gate did not run to its end (status $status, log $log)"
    exit 1
fi
echo "flow_gate: $faults database faults, $unmatched unmatched names, ${unconstrained:-0} unconstrained endpoints"
if [[ $faults -ne 0 || $unmatched -ne 0 || ${unconstrained:-0} -ne 0 ]]; then
    echo "flow_gate: FAIL"
    exit 1
fi
echo "flow_gate: PASS"
