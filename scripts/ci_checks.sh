#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_checks.sh  Checks of every landing, with a count of passes
# ------------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

step "sign-off of the sources"             make ci-signoff
step "flow through global placement"       make ci-flow
step "equivalence of the placed netlist"   make eqcheck
step "sign-off early on the placed design" make early
step "floorplan and scan targets"          make check-floorplan
step "SLVT share and utilization"          make check-targets check-targets-bad
step "retimed list of the register record"  make retimed-list
step "failing cases of the report scripts"  make check-spares-bad gating-report-bad hold-report-bad \
                                            check-short-edges-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
