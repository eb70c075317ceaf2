#!/bin/bash
# every step runs; the summary line counts them and any failure fails the run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step signoff-function signoff run signoff/frer.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
step model-tests make -C model test PYTHON="${CI_PYTHON:-python3}"
step flow make ci-flow
step eco make eco physical-frozen-negative eco-count-negative
step clock-groups make clock-groups clock-groups-negative
step netlist-checks make verify verify-negative NETLIST_STAGE=final
step eco-netlist-checks make verify-eco
step equivalence signoff run signoff/frer.toml --only equiv,rtl --out build/signoff/ci-logic
step eco-equivalence signoff run signoff/frer_eco.toml --only equiv,rtl,frozen --out build/signoff/ci-logic-eco
step metal-fill make fill fill-timing-check fill-timing-check-negative metal-fill-negative
step views make views
step fill-negative make fill-gds-negative
step power-groups-negative make power-groups-negative

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
