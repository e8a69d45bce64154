#!/bin/sh
# ============================================================================
# slvt_fault.sh          layout report on a database with 40% SLVT
# ============================================================================

if [ $# -ne 3 ]; then
  echo "usage: slvt_fault.sh SOURCE_ODB FLOW_BUILD OUTPUT_FOLDER" >&2
  exit 2
fi
source_odb=$1
flow_build=$(cd "$2" && pwd) || exit 1
output=$3
root=$(cd "$(dirname "$0")/../../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

mkdir -p "$output"
output=$(cd "$output" && pwd)

# ----------------------------------------------------------------------------
# Swapped copy
# ----------------------------------------------------------------------------

QDEC_SOURCE_ODB=$source_odb QDEC_FAULT_ODB=$output/slvt.odb \
  openroad -no_init -exit "$root/tests/cases/layout_report/swap_slvt.tcl" || exit 1

# ----------------------------------------------------------------------------
# Report, which must fail on the SLVT share
# ----------------------------------------------------------------------------

if make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" \
     WORK_HOME="$flow_build" QDEC_BUILD="$flow_build" NUM_CORES="${NUM_CORES:-4}" \
     RUN_SCRIPT="$root/scripts/layout_report.tcl" RUN_LOG_NAME_STEM=layout_report_slvt_fault \
     QDEC_LAYOUT_ODB="$output/slvt.odb" QDEC_LAYOUT_REPORT="$output/slvt_report.txt" \
     run > "$output/check.log" 2>&1; then
  echo "slvt_fault: the layout report passed a database with 40% SLVT" >&2
  exit 1
fi
grep '^FAIL  slvt_share' "$output/check.log" || {
  echo "slvt_fault: the report failed, but not on the SLVT share (see $output/check.log)" >&2
  exit 1
}
