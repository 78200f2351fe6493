#!/bin/bash
# ==============================================================================
# handoff_check.sh: hand-off views of both levels read back
# ==============================================================================
# Each level's LEF, Liberty and GDS pins are compared (handoff_check.py),
# and its netlist is linked and read with its SPEF and each mode's SDC in a
# session of its own (handoff_check.tcl). Any warning or error after the Liberty files are read
# fails the level, as does a run that stops before its last line.

set -u
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python}
HANDOFF=${HANDOFF:-build/handoff}

flow_value() {
  make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/tsu_port/config.mk" \
    WORK_HOME=/tmp/handoff_check "print-$1" | sed -n "s/^$1: //p"
}
cells=$(flow_value WC_NLDM_LIB_FILES)
platform=$(flow_value PLATFORM_DIR)
[ -n "$cells" ] && [ -n "$platform" ] || { echo "FAIL: no Liberty list from the flow"; exit 1; }

status=0
for level in tsu_port tsu_tile; do
  folder=$HANDOFF/$level
  libs="$cells"
  [ $level = tsu_tile ] && libs="$libs $platform/lib/NLDM/fakeram_256x128.lib $HANDOFF/tsu_port/tsu_port_slow.lib"

  "$PYTHON_EXE" scripts/handoff_check.py $level "$folder" || status=1

  for mode in func shift; do
    log=$HANDOFF/check_${level}_$mode.log
    HANDOFF_LEVEL=$level HANDOFF_DIR=$folder HANDOFF_MODE=$mode HANDOFF_LIBS="$libs" \
      sta -no_init -no_splash -exit scripts/handoff_check.tcl > "$log" 2>&1
    if ! grep -q "^HANDOFF READ $level $mode$" "$log"; then
      echo "FAIL $level $mode: the read-back stopped early ($log)"
      status=1
      continue
    fi
    complaints=$(sed -n '/^HANDOFF LIBERTY READ$/,$p' "$log" | grep -E '\[(WARNING|ERROR) |^Warning|^Error')
    if [ -n "$complaints" ]; then
      echo "FAIL $level $mode: netlist, SPEF or SDC read with complaints ($log):"
      echo "$complaints" | head -20
      status=1
    else
      echo "PASS $level $mode: netlist linked, SPEF and SDC read without a complaint"
    fi
  done
done
exit $status
