#!/usr/bin/env bash
# the landing checks; each step is counted, and the last line is the count
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $((SECONDS - start)) s"
        tail -n 30 "$out/$name.log"
    fi
}

# a check that must fail on its bad input
expect_failure() {
    ! "$@"
}

# the function runs go alongside the flow, four cores each
background() {
    local name=$1
    shift
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" ) &
}
collect() {
    local name=$1
    wait
    if [[ $(cat "$out/$name.status" 2>/dev/null) == 0 ]]; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
        tail -n 30 "$out/$name.log"
    fi
}
rm -f "$out"/*.status
background tile-function signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$out/mxu_tile.function"
background top-function signoff run signoff/mxu.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/mxu.function"
step tile-place make mxu_tile-place
step tile-gate scripts/flow_gate.sh flow/mxu_tile/config.mk build/mxu_tile 3_place.odb 3_place.sdc \
    sdc/mxu_tile.func.sdc
step tile-gate-shift env GATE_UNCONSTRAINED=0 scripts/flow_gate.sh flow/mxu_tile/config.mk build/mxu_tile \
    3_place.odb 3_place.sdc sdc/mxu_tile.shift.sdc
step tile-gate-bad-input expect_failure scripts/flow_gate.sh flow/mxu_tile/config.mk build/mxu_tile 3_place.odb \
    3_place.sdc tests/checks/unmatched.sdc
step tile-early signoff run signoff/mxu_tile.toml --early build/mxu_tile/placed.odb --out "$out/mxu_tile.early"
step tile-floorplan openroad -python -exit -no_splash scripts/check_floorplan.py mxu_tile build/mxu_tile/placed.odb \
    --floorplan build/mxu_tile/results/asap7/mxu_tile/base/2_floorplan.odb --config flow/mxu_tile/config.mk
step tile-floorplan-bad-input expect_failure openroad -python -exit -no_splash scripts/check_floorplan.py mxu_tile \
    build/mxu_tile/placed.odb --floorplan build/mxu_tile/results/asap7/mxu_tile/base/2_floorplan.odb --config tests/checks/tile_bad_config.mk
step tile-slvt python3 scripts/slvt_share.py build/mxu_tile/placed.odb
step top-synth make mxu_tile-views mxu-synth TILE_VIEWS_FROM=place
step top-early signoff run signoff/mxu.toml --early build/mxu/synth.v --out "$out/mxu.early"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=($lib/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* $lib/fakeram_256x128.lib build/mxu_tile/mxu_tile_slow.lib)
step top-reduction python3 scripts/reduction_stages.py build/mxu/synth.v --liberty "${liberty[@]}"
step top-reduction-bad-input expect_failure python3 scripts/reduction_stages.py tests/checks/deep_reduction.v \
    --liberty "${liberty[@]}"

step scan-tile make --no-print-directory check-scan-tile
step xreset make --no-print-directory check-xreset
step capture-fault make --no-print-directory check-capture-fault
step checks-bad-inputs make --no-print-directory check-selftest
step formal make --no-print-directory check-formal

collect tile-function
collect top-function

echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
