#!/bin/bash
# builds and runs the smoke testbench of the whole top on the files of design.json
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/rtl_top/top_smoke
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs 4 --top-module top_smoke_tb -Mdir "$out" -o top_smoke_tb \
    tests/unit/csr_gate_cell.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $files tests/unit/top_smoke_tb.sv >"$out.build.log" 2>&1 \
    || { grep -E "%Error" "$out.build.log" | head -20; exit 1; }
"$out/top_smoke_tb"
