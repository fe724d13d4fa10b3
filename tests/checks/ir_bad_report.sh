#!/usr/bin/env bash
# bad inputs for scripts/ir_total.py: a top report whose VDD drop with the tile's passes 3%, and a tile report
# without its VSS figure; each must make the check fail for its own reason
set -uo pipefail
cd "$(dirname "$0")/../.."
name=ir_bad_report
out=${1:-build/checks/selftest/ir}
failed=0

rm -rf "$out"
mkdir -p "$out"

# over the limit
python3 scripts/ir_total.py --tile tests/checks/ir_tile_report.json --top tests/checks/ir_top_over_report.json \
    --name ir_over > "$out/over.log" 2>&1
status=$?
last=$(tail -n 1 "$out/over.log")
echo "$name: expected: $last"
if [[ $status -eq 0 ]]; then
    echo "$name: FAIL a VDD drop of 3.2% in all passed"
    failed=1
elif [[ $last != "ir_over: FAIL VDD drops 3.221% in all, over 3%" ]]; then
    echo "$name: FAIL the check failed for another reason (log $out/over.log)"
    failed=1
fi

# a missing figure
python3 - "$out/tile_without_vss.json" <<'PYTHON'
import json, sys
with open("tests/checks/ir_tile_report.json") as handle:
    report = json.load(handle)
report["checks"]["ir"]["items"] = [item for item in report["checks"]["ir"]["items"] if item["name"] != "drop/VSS"]
with open(sys.argv[1], "w") as handle:
    json.dump(report, handle, indent=1)
PYTHON
python3 scripts/ir_total.py --tile "$out/tile_without_vss.json" --top tests/checks/ir_top_over_report.json \
    --name ir_missing > "$out/missing.log" 2>&1
status=$?
last=$(tail -n 1 "$out/missing.log")
echo "$name: expected: $last"
if [[ $status -eq 0 ]]; then
    echo "$name: FAIL a report without its VSS figure passed"
    failed=1
elif [[ $last != "ir_missing: FAIL "*"has no drop figure for VSS" ]]; then
    echo "$name: FAIL the check failed for another reason (log $out/missing.log)"
    failed=1
fi

if [[ $failed -ne 0 ]]; then
    exit 1
fi
echo "$name: PASS"
