#!/bin/sh
# usage: tests/unit/run_front.sh lane_xbar|verdict [plusargs]
set -e

bench=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/rtl_front/$bench

cd "$root"
verilator --binary --timing -j 4 -Wno-fatal --top-module "${bench}_tb" \
    -f "tests/unit/$bench.f" -Mdir "$work" -o "${bench}_tb" > "$work.build.log" 2>&1 || {
    tail -30 "$work.build.log"
    exit 1
}
"$work/${bench}_tb" "$@"
