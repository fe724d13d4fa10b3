#!/usr/bin/env bash
# bad input for scripts/reset_xcheck: a copy of the RTL in which the AXI read-held register keeps no reset, so
# arready and rvalid stay unknown after reset, and the check must fail for that reason
set -uo pipefail
cd "$(dirname "$0")/../.."
name=xreset_bad_rtl
out=${1:-build/checks/selftest/xreset}

rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
grep -v "^      read_held     <= 1'b0;$" rtl/mxu_regs.sv > "$out/rtl/mxu_regs.sv"
removed=$(( $(wc -l < rtl/mxu_regs.sv) - $(wc -l < "$out/rtl/mxu_regs.sv") ))
if [[ $removed -ne 1 ]]; then
    echo "$name: FAIL expected to remove one reset line from mxu_regs.sv, removed $removed"
    exit 1
fi

python3 scripts/reset_xcheck/xreset.py --rtl "$out/rtl" --out "$out/run" > "$out/xreset.log" 2>&1
status=$?
grep "FAIL" "$out/xreset.log" | head -n 2 | sed "s/^/$name: expected: /"
last=$(tail -n 1 "$out/xreset.log")
if [[ $status -eq 0 ]]; then
    echo "$name: FAIL the RTL without the read_held reset passed"
    exit 1
fi
if [[ $last != "xreset: FAIL "*"unknown handshake output"* ]] || ! grep -q "s_axi_arready is x" "$out/xreset.log"; then
    echo "$name: FAIL the check failed for another reason (log $out/xreset.log)"
    exit 1
fi
echo "$name: PASS"
