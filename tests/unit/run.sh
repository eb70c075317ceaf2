#!/bin/sh
# usage: run.sh bank|seqgen [rtl folder]
set -e

unit=$1
rtl=${2:-rtl}
out=build/rtl_bank/$unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

case $unit in
    bank)
        files="$rtl/frer_bank.v $rtl/frer_sweep.v $rtl/frer_recover.v $rtl/frer_sram_256x32.v $rtl/frer_icg.v
               $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
        ;;
    seqgen)
        files="$rtl/frer_seqgen.v $rtl/frer_sram_256x16.v $rtl/frer_icg.v
               $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
        ;;
    *)
        echo "usage: run.sh bank|seqgen [rtl folder]" >&2
        exit 2
        ;;
esac

rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing -j 4 -DFUNCTIONAL --timescale 1ns/1ps \
    --Mdir "$out" --top-module "${unit}_tb" -o "${unit}_tb" \
    tests/unit/lint.vlt tests/unit/${unit}_tb.sv $files \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    exit 1
}
"$out/${unit}_tb"
