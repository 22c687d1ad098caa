#!/bin/bash
# Times the final database with the kit's cell Liberty and with the flow
# platform's, at the three corners in both modes, and writes a summary.
# Usage: kit_liberty.sh RESULTS_DIR OUT_DIR
# RESULTS_DIR holds 6_final.odb and the final stage's SPEF files. The
# summary is a report: it fails only where a session fails or a figure is
# missing, never on a slack.
set -u
results=$1
out=$2
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt

for file in 6_final.odb 6_final.slow.spef 6_final.spef 6_final.fast.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "kit_liberty: no $results/$file"
    exit 1
  fi
done

runs=()
for source in kit platform; do
  for corner in slow typical fast; do
    for mode in func shift; do
      runs+=("$source $corner $mode")
    done
  done
done

# Four sessions at a time, one thread each
status=0
pids=()
for run in "${runs[@]}"; do
  read -r source corner mode <<<"$run"
  case $corner in
    slow) spef=$results/6_final.slow.spef ;;
    typical) spef=$results/6_final.spef ;;
    fast) spef=$results/6_final.fast.spef ;;
  esac
  CHECK_DB=$results/6_final.odb CHECK_SPEF=$spef CHECK_SDC=constraints/nprach_$mode.sdc \
    KIT_CORNER=$corner KIT_SOURCE=$source \
    openroad -no_init -no_splash -threads 1 -exit scripts/kit_liberty.tcl \
    > "$out/${source}_${corner}_$mode.log" 2>&1 &
  pids+=($!)
  if [ ${#pids[@]} -ge 4 ]; then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

printf "%-9s %-8s %-6s %10s %10s %9s %10s %10s %9s\n" source corner mode setup_ns tns_ns failing \
  hold_ns tns_ns failing > "$out/summary.txt"
for run in "${runs[@]}"; do
  read -r source corner mode <<<"$run"
  log=$out/${source}_${corner}_$mode.log
  setup=$(grep -E "^kit_liberty: setup worst" "$log")
  hold=$(grep -E "^kit_liberty: hold worst" "$log")
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "kit_liberty: no slack figures in $log"
    status=1
    continue
  fi
  fields() {
    sed -E 's/.*worst (-?[0-9.]+) ns, tns (-?[0-9.]+) ns, ([0-9]+) endpoints.*/\1 \2 \3/' <<<"$1"
  }
  printf "%-9s %-8s %-6s %10s %10s %9s %10s %10s %9s\n" "$source" "$corner" "$mode" \
    $(fields "$setup") $(fields "$hold") >> "$out/summary.txt"
done
cat "$out/summary.txt"
for log in "$out"/kit_*.log; do
  grep -E "^kit_liberty:   " "$log" | sed "s|^|$(basename "$log" .log): |"
done
if [ $status -ne 0 ]; then
  echo "kit_liberty: a session failed or gave no figures"
fi
exit $status
