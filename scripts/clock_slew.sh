#!/bin/bash
# Clock-path slew at each corner of each mode whose SDC limits it: clock_slew.sh DATABASE SPEF OUT_DIR SDC...
set -euo pipefail

database=$1
spef=$2
out=$3
shift 3
mkdir -p "$out" "$(dirname "$spef")"

# Modes with a limit
# Sign-off's own clocks check holds clock-pin slew to 150 ps at the typical
# corner. Only a limit that an SDC sets for the clock path is ours to measure.
limited=()
for sdc in "$@"; do
  if grep -E "^\s*set_max_transition\b.*-clock_path" "$sdc" > /dev/null; then
    limited+=("$sdc")
  fi
done
if [ ${#limited[@]} -eq 0 ]; then
  if grep -n -i "clock.*slew\|slew.*clock" doc/plan.rst; then
    echo "clock-slew: doc/plan.rst names a clock slew, but no SDC sets set_max_transition -clock_path ($*)"
    exit 1
  fi
  echo "clock-slew: no SDC sets set_max_transition -clock_path ($*), so there is no clock-path limit to measure"
  exit 0
fi

failed=0
for sdc in "${limited[@]}"; do
  for corner in slow typical fast; do
    log=$out/$(basename "$sdc" .sdc)_$corner.log
    if ! PROJECT_DIR=$PWD CHECK_DB=$database CHECK_SDC=$sdc CHECK_CORNER=$corner CHECK_SPEF=$spef \
        nice openroad -no_init -no_splash -threads 4 -exit scripts/clock_slew.tcl > "$log" 2>&1; then
      failed=1
    fi
    grep -E "^clock_slew:|^  over:|Error" "$log"
  done
done
exit $failed
