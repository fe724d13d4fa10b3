#!/usr/bin/env bash
# bad input for scripts/capture_fault: both tiles with every gate's test enable tied high, as when the gates were
# on test_mode, so capture loads column 5's weights whatever its enable and the check must fail for that reason
set -uo pipefail
cd "$(dirname "$0")/../.."
name=capture_fault_old_test_enable
out=${1:-build/checks/selftest/capture_fault}

rm -rf "$out"
mkdir -p "$out"
python3 scripts/capture_fault/capture_fault.py --old-test-enable --out "$out" --name capture_fault \
    > "$out/check.log" 2>&1
status=$?
last=$(tail -n 1 "$out/check.log")
echo "$name: expected: $last"
if [[ $status -eq 0 ]]; then
    echo "$name: FAIL the tiles with the test enable tied high passed"
    exit 1
fi
if [[ $last != "capture_fault: FAIL column 5 never differs, so the stuck enable is not seen in capture" ]]; then
    echo "$name: FAIL the check failed for another reason (log $out/check.log)"
    exit 1
fi
echo "$name: PASS"
