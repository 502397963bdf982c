#!/bin/bash
# A file given as an argument replaces the RTL file of the same name, so that a
# faulty copy can be shown to fail.
set -u
cd "$(dirname "$0")/../.."

build=build/tb/unit
replacements=("$@")
for replacement in "${replacements[@]}"; do
  if [ ! -f "$replacement" ]; then
    echo "FAIL  no file $replacement"
    exit 1
  fi
done

rm -rf "$build"
mkdir -p "$build"
failed=0

# bench name, then its design files
unit() {
  local name=$1
  shift
  local sources=(rtl/dfse_pkg.sv rtl/dfse_sync.sv rtl/dfse_clock_gate.sv sim/ICGx1_ASAP7_75t_R.v "$@")
  for replacement in "${replacements[@]}"; do
    for i in "${!sources[@]}"; do
      if [ "$(basename "${sources[$i]}")" = "$(basename "$replacement")" ]; then
        sources[$i]=$replacement
      fi
    done
  done

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --Mdir "$build/$name" --top-module "$name" -o "$name" \
       "${sources[@]}" "tests/unit/$name.sv" > "$build/${name}_build.log" 2>&1; then
    tail -20 "$build/${name}_build.log"
    echo "FAIL  $name did not build"
    failed=1
    return
  fi
  timeout 300 "$build/$name/$name" > "$build/$name.log" 2>&1
  local status=$?
  grep -E "ERROR|switch at|blocks since|sweep|lead|PENDING reads" "$build/$name.log"
  if [ $status -ne 0 ] || [ "$(grep -v '^-' "$build/$name.log" | grep -v '^$' | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL  $name (log in $build/$name.log)"
    failed=1
    return
  fi
  echo "PASS  $name"
}

# wrap of the block number, and the commit's landing around a dispatch
unit dfse_wrap_tb rtl/dfse_commit.sv rtl/dfse_feeder.sv

# register block, W1C, reads and COMMIT at the edges of its two handshakes
unit dfse_regs_tb rtl/dfse_regs.sv

# top's decision write queues, two tiles on one buffer and the drain first
unit dfse_decision_write_tb rtl/dfse_decision_write.sv rtl/dfse_sram_256x64.sv sim/fakeram_256x64.v

exit $failed
