#!/bin/sh
# ============================================================================
# gating_fault.sh          layout report without the egress output clock gate
# ============================================================================

if [ $# -ne 3 ]; then
  echo "usage: gating_fault.sh SOURCE_ODB FLOW_BUILD OUTPUT_FOLDER" >&2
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
# Bypassed copy
# ----------------------------------------------------------------------------

# The egress framer output is one of the two smallest gated groups, so the
# share just drops below its limit
QDEC_BYPASS='u_link.u_egress_framer.u_out_gate*' QDEC_SOURCE_ODB=$source_odb QDEC_FAULT_ODB=$output/ungated.odb \
  openroad -no_init -exit "$root/tests/cases/layout_report/bypass_gates.tcl" || exit 1

# ----------------------------------------------------------------------------
# Report, which must fail on the gated share
# ----------------------------------------------------------------------------

if make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" \
     WORK_HOME="$flow_build" QDEC_BUILD="$flow_build" NUM_CORES="${NUM_CORES:-4}" \
     RUN_SCRIPT="$root/scripts/layout_report.tcl" RUN_LOG_NAME_STEM=layout_report_gating_fault \
     QDEC_LAYOUT_ODB="$output/ungated.odb" QDEC_LAYOUT_REPORT="$output/ungated_report.txt" \
     run > "$output/check.log" 2>&1; then
  echo "gating_fault: the layout report passed a database without the egress output clock gate" >&2
  exit 1
fi
grep '^FAIL  clock_gating' "$output/check.log" || {
  echo "gating_fault: the report failed, but not on the gated share (see $output/check.log)" >&2
  exit 1
}
