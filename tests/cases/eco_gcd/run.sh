#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Post-route ECO sessions on the flow's routed gcd example
# -----------------------------------------------------------------------------
# Builds gcd through the flow on one thread in the folder given (default
# build/eco_gcd), then runs the slice's ECO sessions on it in the variant
# eco and prints the figures before and after. About 5 minutes.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/eco_gcd}
flow=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

orfs() {
  make --no-print-directory -f "$flow/Makefile" FLOW_HOME="$flow" WORK_HOME="$work" NUM_CORES=1 \
    DESIGN_CONFIG="$flow/designs/asap7/gcd/config.mk" "$@"
}

# The example is built as the flow ships it; the round sees both corners
eco_corners=(FLOW_VARIANT=eco CORNERS='slow fast' 'SLOW_LIB_FILES=$(WC_NLDM_LIB_FILES)' 'FAST_LIB_FILES=$(BC_NLDM_LIB_FILES)')
session() {
  local script=$1 stem=$2
  shift 2
  (
    export "$@" HTC_SDC_FILE="$here/constraint.sdc" HTC_ECO_TNS_END_PERCENT=100 HTC_ECO_HOLD_SETUP_ROOM_PS=60
    orfs "${eco_corners[@]}" run RUN_SCRIPT="$root/flow/lib/$script" RUN_LOG_NAME_STEM="$stem"
  ) > /dev/null
}

# Routed example
base=$work/results/asap7/gcd/base
eco=$work/results/asap7/gcd/eco
[ -f "$base/6_final.odb" ] || orfs finish > "$work/flow.log" 2>&1
mkdir -p "$eco"
spef="HTC_SPEF_SLOW=$base/6_final.spef HTC_SPEF_FAST=$base/6_final.spef"

# ECO round
session eco_report.tcl 6_0_eco_before HTC_ODB="$base/6_final.odb" $spef \
  HTC_REPORT="$eco/before.rpt" HTC_PATHS="$eco/before_paths.rpt"
session eco_timing.tcl 6_0_eco_timing HTC_ECO_IN="$base/6_final.odb" $spef HTC_ECO_OUT="$eco/6_0_eco_grt.odb"
session eco_route.tcl 6_0_eco_route HTC_ECO_IN="$eco/6_0_eco_grt.odb" HTC_ECO_OUT="$eco/6_1_fill.odb" \
  HTC_ECO_DRC="$eco/eco_route_drc.rpt"
cp "$base/6_final.sdc" "$eco/6_1_fill.sdc"
cp "$base/6_final.sdc" "$eco/6_final.sdc"
orfs "${eco_corners[@]}" do-6_report do-gds > "$work/final.log" 2>&1
session eco_report.tcl 6_0_eco_after HTC_ODB="$eco/6_final.odb" \
  HTC_SPEF_SLOW="$eco/6_final.spef" HTC_SPEF_FAST="$eco/6_final.spef" \
  HTC_REPORT="$eco/after.rpt" HTC_PATHS="$eco/after_paths.rpt"

awk 'NR == FNR { before[$1] = $2; next } { printf "%-20s %12s %12s\n", $1, before[$1], $2 }' \
  "$eco/before.rpt" "$eco/after.rpt"
grep -h 'DRT-0199' "$work/logs/asap7/gcd/eco/6_0_eco_route.log" | tail -1
