#!/bin/bash
# Proof that a patch to the sequencer changes none of its outputs: mutant_equiv.sh PATCH OUT_DIR
set -euo pipefail

patch_file=$(realpath "$1")
out=$2
name=$(basename "$patch_file" .patch)
rm -rf "$out"
mkdir -p "$out/gate"
cp -r rtl "$out/gate/"
patch -s -p1 -d "$out/gate" < "$patch_file"

# Miter of the two sequencers
# Both copies start from all zeros, and every input, the reset included, is
# free in every cycle. The sequencer has clock gates, so the clock becomes a
# signal of the model (clk2fflogic), with the gate's latch from its own
# model. Treating every flop as clocked on each step instead let a gate
# that never opens pass as equivalent.
yosys -q -l "$out/miter.log" -p "
  read_slang rtl/nprach_seq.sv rtl/nprach_clock_gate.sv scripts/clock_gate_model.v --top nprach_seq
  rename nprach_seq gold
  read_slang $out/gate/rtl/nprach_seq.sv rtl/nprach_clock_gate.sv scripts/clock_gate_model.v --top nprach_seq
  rename nprach_seq gate
  proc
  clk2fflogic
  miter -equiv -flatten gold gate miter
  hierarchy -top miter
  memory_map
  opt -fast
  techmap
  opt -fast
  dffunmap
  setundef -zero -init
  aigmap
  write_aiger -zinit $out/miter.aig" 2> "$out/miter.warnings"

# Sequential equivalence
timeout 1200 yosys-abc -c "read_aiger $out/miter.aig; dprove" > "$out/proof.log" 2>&1 || true
result=$(grep -E "^Networks are" "$out/proof.log" | tail -1)
echo "mutant_equiv: $name: ${result:-no result, see $out/proof.log}"
[ "$result" = "${result#Networks are equivalent}" ] && exit 1
exit 0
