#!/usr/bin/env bash
# Rebuilds both levels from this checkout to GDS and their views, then runs the sign-off
# command on each level and the project's own checks. It takes hours and runs outside CI.
set -u
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-8}
logs=build/signoff_logs
mkdir -p "$logs"
failed=()

step() {
    local name=$1
    shift
    echo "$name ..."
    if "$@" >"$logs/$name.log" 2>&1 </dev/null; then
        echo "pass  $name"
    else
        echo "FAIL  $name, log in $logs/$name.log"
        tail -n 5 "$logs/$name.log" | sed 's/^/      /'
        failed+=("$name")
    fi
}

# layout
step tile_layout make THREADS="$threads" tile-gds tile-views
step top_layout make THREADS="$threads" top-gds

# hand-off views of both levels, the top's abstract and its models against its routed timing
step views make THREADS="$threads" views
step top_lef python3 scripts/check_lef.py build/dfse/views/dfse.lef --netlist build/dfse/views/dfse.v
step top_models_ss env CORNER=SS sta -exit scripts/check_models.tcl
step top_models_ff env CORNER=FF sta -exit scripts/check_models.tcl

# sign-off command, each level in its own folder
step tile_signoff signoff run signoff/dfse_tile.toml -j "$threads" --out build/signoff/dfse_tile
step top_signoff signoff run signoff/dfse.toml -j "$threads" --out build/signoff/dfse

# own checks
step tile_scan_shift python3 scripts/scan_shift.py dfse_tile build/dfse_tile/final.v \
    --chains build/dfse_tile/scan_chains.txt
step top_scan_shift python3 scripts/scan_shift.py dfse build/dfse/final.v \
    --block build/dfse_tile/final.v --chains build/dfse/scan_chains.txt
step tile_four_state python3 scripts/four_state.py dfse_tile
step top_four_state python3 scripts/four_state.py dfse
step tile_four_state_netlist python3 scripts/four_state.py dfse_tile --netlist build/dfse_tile/final.v \
    --out build/scripts/four_state_tile_netlist
step top_four_state_netlist python3 scripts/four_state.py dfse --netlist build/dfse/final.v \
    --block build/dfse_tile/final.v --out build/scripts/four_state_top_netlist
step tile_figures env LEVEL=dfse_tile DATABASE=build/dfse_tile/final.odb SPEF=build/dfse_tile/final.spef \
    openroad -no_splash -exit scripts/level_report.tcl
step top_figures env LEVEL=dfse DATABASE=build/dfse/final.odb SPEF=build/dfse/final.spef \
    openroad -no_splash -exit scripts/level_report.tcl
step flat_timing_ss env CORNER=SS sta -exit scripts/flat_timing.tcl
step flat_timing_ff env CORNER=FF sta -exit scripts/flat_timing.tcl

if ((${#failed[@]})); then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "every step passed"
