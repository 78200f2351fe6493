#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh: four-state reset simulation of tsu_tile in Icarus
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
out=build/xcheck
mkdir -p "$out"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit's cell models give harmless 'sorry' notes in Icarus.
iverilog -g2012 -o "$out/xcheck.vvp" -s tsu_tile_xcheck_tb \
    "$rtl_dir"/*.sv tb/models/fakeram_256x128.sv "$cells" tb/tsu_tile_xcheck_tb.sv \
    2> >(grep -v "sorry:" >&2)
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^xcheck: [0-9]* passed, 0 failed$" "$out/xcheck.log"
