#!/bin/bash
# Gate-level runs of a netlist with SAIF of the workload, idle and beats windows: power_sim.sh NETLIST OUT_DIR [whole]
set -euo pipefail

netlist=$1
out=$2
mode=${3:-all}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
test -f "$netlist" || { echo "power_sim: no netlist $netlist"; exit 1; }
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.log "$out"/*.record "$out"/*.outputs "$out"/runs.txt

step_start=$SECONDS
step() {
  echo "power_sim: $1, $((SECONDS - step_start)) s"
  step_start=$SECONDS
}

fail() {
  echo "power_sim: $1"
  exit 1
}

# Cell models from the Liberty functions, with the kit's SRAM models and the
# clock gate model that Yosys cannot build from its statetable
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
models="$out/cells.v scripts/clock_gate_model.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# $1 build folder, then options and sources
verilate() {
  local name=$1
  shift
  rm -rf "$out/$name"
  nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --top-module nprach_power_top -j 4 -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/$name" \
    "$@" tb/nprach_power_top.sv "$netlist" $models > "$out/$name.build.log" 2>&1 || {
    grep -m 10 "%Error" "$out/$name.build.log"
    fail "$name build failed"
  }
}
traced="--trace-saif --trace-underscore scripts/power_trace.vlt"

# The window runs stop at the window's end, so the register reads after it
# are checked in a whole run of each test without SAIF.
whole_runs() {
  for test in idle beats; do
    "$out/stimulus/Vnprach_power_top" +test=$test > "$out/$test.whole.log" 2>&1 || true
    grep -q "^BENCH PASS" "$out/$test.whole.log" || {
      grep -E "BENCH FAIL" "$out/$test.whole.log" || tail -3 "$out/$test.whole.log"
      fail "the $test stimulus failed on the netlist"
    }
  done
  step "idle and beats stimulus whole, with the register reads after the window"
}

# The whole runs alone, for the check's own test
if [ "$mode" = whole ]; then
  verilate stimulus -DBENCH=nprach_idle_tb $traced tb/nprach_idle_tb.sv
  step "idle stimulus built"
  whole_runs
  exit 0
fi

# Workload
# Verilator 5.046 stops with an internal error (V3Localize, "AstVarRef not
# under function") when the locked bench is built with any tracing. The bench
# therefore runs untraced on the netlist and records the design's inputs, and
# nprach_replay_tb plays them back to the same netlist with tracing. Both
# runs log the outputs at every falling clock edge, and the logs must match.
verilate bench -DBENCH=nprach_tb tb/nprach_tb.sv
step "locked bench built"
"$out/bench/Vnprach_power_top" +test=workload +period_ns=7.14 +record="$out/workload.record" \
  +outputs="$out/workload.outputs" > "$out/workload.bench.log" 2>&1 || true
grep -E "^(case|BENCH|FIGURE|[0-9]+ report beats)" "$out/workload.bench.log" | sed "s/^/power_sim: /"
grep -q "^BENCH PASS" "$out/workload.bench.log" || fail "the locked bench failed on the netlist"
step "workload run"

verilate replay -DBENCH=nprach_replay_tb $traced tb/nprach_replay_tb.sv
step "replay built"
"$out/replay/Vnprach_power_top" +replay="$out/workload.record" +outputs="$out/workload.replay.outputs" \
  +saif="$out/workload.saif" > "$out/workload.replay.log" 2>&1 || true
replay=$(grep -E "^REPLAY [0-9]+ lines" "$out/workload.replay.log") || {
  tail -3 "$out/workload.replay.log"
  fail "the replay failed"
}
echo "power_sim: $replay"
cmp "$out/workload.outputs" "$out/workload.replay.outputs" || fail "the replay's outputs differ from the bench run's"
step "workload replayed with SAIF"

# Idle and beats windows
# Each window is recorded twice from time 0, once stopped at its start and
# once at its end, and scripts/saif_window.py takes the difference.
verilate stimulus -DBENCH=nprach_idle_tb $traced tb/nprach_idle_tb.sv
step "idle stimulus built"
# The beats group also runs at half the field's rate (beats_half), which
# gives the energy of a beat from two runs whose registers pass through the
# same states.
for run in idle:idle:389 beats:beats:389 beats_half:beats:778; do
  IFS=: read -r name test beat_cycles <<< "$run"
  for stop in start end; do
    "$out/stimulus/Vnprach_power_top" +test=$test +beat_cycles=$beat_cycles +stop=$stop +saif="$out/$name.$stop.saif" \
      > "$out/$name.$stop.log" 2>&1 || true
    grep -q "^WINDOW $test start" "$out/$name.$stop.log" || {
      grep -E "FAIL" "$out/$name.$stop.log" || tail -3 "$out/$name.$stop.log"
      fail "$name run to the window's $stop failed"
    }
  done
  window=$(grep "^WINDOW" "$out/$name.end.log")
  echo "power_sim: $window"
  [[ $window =~ ^WINDOW\ $test\ start\ ([0-9]+)\ ps\ end\ ([0-9]+)\ ps,\ ([0-9]+)\ clk\ cycles,\ ([0-9]+)\ beats$ ]] ||
    fail "unparsed: $window"
  start=${BASH_REMATCH[1]}
  end=${BASH_REMATCH[2]}
  beats=${BASH_REMATCH[4]}
  [ "$(grep "^WINDOW" "$out/$name.start.log")" = "WINDOW $test start $start ps" ] || fail "$name windows start apart"
  python3 scripts/saif_window.py "$out/$name.start.saif" "$out/$name.end.saif" "$out/$name.saif" \
    --start-ps "$start" --end-ps "$end"
  echo "${name}_window_ps $((end - start))" >> "$out/runs.txt"
  if [ "$test" = beats ]; then
    echo "${name}_sent $beats" >> "$out/runs.txt"
  fi
done
step "idle and beats windows"
whole_runs

# Workload figures
[[ $replay =~ ^REPLAY\ [0-9]+\ lines,\ end\ ([0-9]+)\ ps,\ ([0-9]+)\ beats,\ ([0-9]+)\ report\ beats$ ]] ||
  fail "unparsed: $replay"
duration=${BASH_REMATCH[1]}
beats=${BASH_REMATCH[2]}
reports=${BASH_REMATCH[3]}
case_beats=$(grep -v "^#" tests/cases/workload.in | grep -c "^0")
[ "$beats" = "$case_beats" ] || fail "the replay took $beats beats, the workload case holds $case_beats"
updates=$(sed -nE 's/^([0-9]+) report beats match, ([0-9]+) updates$/\2/p' "$out/workload.bench.log")
[ -n "$updates" ] && [ $((updates * 96)) = "$reports" ] || fail "$reports report beats against ${updates:-no} updates"
grep -q "^(DURATION $duration)$" "$out/workload.saif" || fail "the workload SAIF does not end at $duration ps"
{
  echo "workload_duration_ps $duration"
  echo "workload_beats $beats"
  echo "workload_updates $updates"
} >> "$out/runs.txt"
