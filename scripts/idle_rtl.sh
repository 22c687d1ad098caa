#!/bin/bash
# The idle and beats stimulus on the RTL, whole, with the register reads after each window: idle_rtl.sh SOURCE_ROOT OUT_DIR
set -euo pipefail

root=$1
out=$2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out"/*.log

files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('design.json'))['files']))")
nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --top-module nprach_idle_tb -j 4 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" \
  tb/nprach_idle_tb.sv $files scripts/clock_gate_model.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$out/verilator.log" 2>&1 || {
  grep -m 10 "%Error" "$out/verilator.log"
  exit 1
}

failed=0
for test in idle beats; do
  "$out/obj/Vnprach_idle_tb" +test=$test > "$out/$test.log" 2>&1 || failed=1
  grep -E "^(WINDOW|BENCH)" "$out/$test.log" | sed "s/^/idle_rtl: /"
  grep -q "^BENCH PASS" "$out/$test.log" || failed=1
done
exit $failed
