#!/bin/bash
# builds and runs the CSR unit bench; a file list may be given in place of csr_tb.f
set -euo pipefail
cd "$(dirname "$0")/../.."

list=${1:-tests/unit/csr_tb.f}
out=build/rtl_top/csr_tb
seed=${SEED:-1}

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs 4 -f "$list" --top-module csr_tb -Mdir "$out" -o csr_tb >"$out.build.log" 2>&1 \
    || { tail -20 "$out.build.log"; exit 1; }
"$out/csr_tb" +verilator+seed+"$seed"
