#!/bin/bash
# Clock figures of one layout: LAYOUT_DIR (an ORFS results folder), STAGE (4_cts or 6_final),
# PARASITICS (placement or extracted), DESIGN_CONFIG, WORK_HOME (our own folder), SCRIPT (optional)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
: "${LAYOUT_DIR:?}" "${STAGE:?}" "${PARASITICS:?}" "${DESIGN_CONFIG:?}" "${WORK_HOME:?}"
script=${SCRIPT:-$here/clock_figures.tcl}

# The layout is linked, never written: the reports go to WORK_HOME/analysis
results=$WORK_HOME/results/asap7/culcairn_scu/base
mkdir -p "$results" "$WORK_HOME/analysis"
for suffix in odb sdc $([ "$PARASITICS" = extracted ] && echo spef); do
  ln -sf "$LAYOUT_DIR/$STAGE.$suffix" "$results/$STAGE.$suffix"
done

SCU_REPORT_STAGE=$STAGE SCU_PARASITICS=$PARASITICS CTS_OUT=$WORK_HOME/analysis \
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$DESIGN_CONFIG" WORK_HOME="$WORK_HOME" NUM_CORES=1 \
  RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="clock_figures_$STAGE" run
