#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# yosys-abc hangs where TERM is unset or dumb and TMPDIR is long
export TMPDIR=/tmp
export TERM=xterm

threads=${CI_THREADS:-6}
logs=build/ci/logs

# build folder, a link to the machine's cache in a developer's checkout
if [ -L build ] && [ ! -e build ]; then
    mkdir -p "$(readlink build)"
elif [ ! -e build ]; then
    mkdir build
fi
mkdir -p "$logs"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1 </dev/null; then
        echo "pass  $name  $((SECONDS - start)) s"
        echo "$name pass" >>"$logs/results"
    else
        echo "FAIL  $name  $((SECONDS - start)) s, log in $logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/      /'
        echo "$name fail" >>"$logs/results"
    fi
}

tools_present() {
    local missing=0
    for tool in signoff openroad yosys verilator iverilog; do
        command -v "$tool" || { echo "$tool is not installed"; missing=1; }
    done
    return $missing
}

model_tests() {
    python3 -m pytest -q tests
}

sign_off() {
    local level=$1
    shift
    signoff run "signoff/$level.toml" -j "$threads" "$@"
}

flow_tile() {
    make THREADS="$threads" tile-stitch
}

flow_top() {
    make THREADS="$threads" top-synth
}

floorplan_tile() {
    LEVEL=dfse_tile DATABASE=build/dfse_tile/stitch.odb \
        openroad -no_splash -exit -threads "$threads" scripts/check_floorplan.tcl
}

rm -f "$logs/results"
step tools tools_present

# benches and mutants beside the flow
(
    step model model_tests
    step unit tests/unit/run.sh
    step tile_bench sign_off dfse_tile --only lock,design,bench,mutants,coverage --out build/ci/dfse_tile
    step top_bench sign_off dfse --only lock,design,bench,mutants,coverage --out build/ci/dfse
) &
(
    step tile_flow flow_tile
    step tile_early sign_off dfse_tile --early build/dfse_tile/global_place.odb --out build/ci/dfse_tile.early
    step tile_floorplan floorplan_tile
    step top_synthesis flow_top
    step top_early sign_off dfse --early build/dfse/synth.v --out build/ci/dfse.early
) &
wait

while read -r name result; do
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done <"$logs/results"
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
