#!/bin/bash
# Conjugate product rows of a flow run, global route against routed: lane_study.sh RUN_RESULTS OUT_DIR
set -euo pipefail

export PROJECT_DIR=$(cd "$(dirname "$0")/.." && pwd)
export RUN_RESULTS=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
cd "$PROJECT_DIR"
openroad_run() {
  openroad -no_init -no_splash -threads 2 -exit "$@"
}

# Paths, routed first, then the same pins on the global route
LANE_OUT=$out LANE_STAGE=routed openroad_run scripts/lane_paths.tcl > "$out/routed.log"
LANE_OUT=$out LANE_STAGE=grt openroad_run scripts/lane_paths.tcl > "$out/grt.log"

# The sign-off capacitance scale taken out of the routed design and put into the estimate
mkdir -p "$out/unscaled" "$out/scaled"
LANE_OUT=$out/unscaled LANE_STAGE=routed LANE_PATHS=$out/paths.list LANE_SPEF=$RUN_RESULTS/5_3_eco.0.spef \
  openroad_run scripts/lane_paths.tcl > "$out/unscaled/routed.log"
LANE_OUT=$out/scaled LANE_STAGE=grt LANE_PATHS=$out/paths.list LANE_CAP_SCALE=1.12 \
  openroad_run scripts/lane_paths.tcl > "$out/scaled/grt.log"

# Nets, area, congestion and wire capacitance
LANE_OUT=$out openroad -python -no_init -no_splash -threads 2 -exit scripts/lane_nets.py > "$out/nets.log"
LANE_OUT=$out LANE_DB=5_2_route openroad -python -no_init -no_splash -threads 2 -exit scripts/lane_area.py > "$out/area.log"
LANE_OUT=$out openroad_run scripts/lane_map.tcl > "$out/map.log"
LANE_OUT=$out python3 scripts/lane_congestion.py > /dev/null
LANE_OUT=$out openroad -python -no_init -no_splash -threads 2 -exit scripts/lane_wire_cap.py > "$out/wire_cap.log"

# The worst path's window before and after the clock tree
for stage in 3_global_place 3_place 4_cts 5_2_route; do
  mkdir -p "$out/$stage"
  cp "$out/paths.list" "$out/$stage/"
  LANE_OUT=$out/$stage LANE_DB=$stage LANE_WINDOW="1458 358 1608 558" \
    openroad -python -no_init -no_splash -threads 2 -exit scripts/lane_area.py > "$out/$stage/area.log"
done
