#!/bin/bash
# The route gate of flow/droute_end.tcl and flow/eco.tcl (flow/route_gate.tcl), run on two databases of the build
# folder: ROUTE_GATE_BAD (default 5_route), a routed database with antenna violations such as a first pass
# (make route ROUTE_ITERATIONS=1) leaves, and ROUTE_GATE_CLEAN (default 5_route_grt), the route stage's database,
# whose global route its antenna rounds leave without violations. A full route's gate must fail on the first with no
# router violation, and a first pass's must carry its antennas on; on the second it must pass with no router
# violation and fail with one. A missing database, a crash or an unparsed log is a failure.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/sic}
bad=${ROUTE_GATE_BAD:-5_route}
clean=${ROUTE_GATE_CLEAN:-5_route_grt}
logs=$build/reports/route_gate
mkdir -p "$logs"
failed=0

# $1 case name, $2 database, $3 router count, $4 first pass, $5 expected exit code, $6 pattern the log must hold
gate_case() {
  local log=$logs/$1.log
  if [ ! -f "$build/$2.odb" ]; then
    echo "ROUTE GATE FAIL $1: no database $build/$2.odb"
    failed=1
    return
  fi
  BUILD_DIR=$build GATE_STAGE=$2 GATE_VIOLATIONS=$3 GATE_FIRST_PASS=$4 \
    openroad -no_init -exit tests/route_gate/gate.tcl > "$log" 2>&1
  local code=$?
  local found
  found=$(grep -E -m1 "$6" "$log")
  if [ "$code" -eq "$5" ] && [ -n "$found" ]; then
    echo "route gate pass $1: exit $code, $found"
  else
    echo "ROUTE GATE FAIL $1: exit $code (expected $5), pattern '$6' ${found:+found}${found:-not found}, see $log"
    failed=1
  fi
}

gate_case full_antennas "$bad" 0 0 1 "^ERROR: the test's database ends with 0 violations and [1-9][0-9]* antenna violations$"
gate_case first_pass_antennas "$bad" 0 1 0 "^FIRST PASS: 0 routing violations and [1-9][0-9]* antenna violations"
gate_case full_clean "$clean" 0 0 0 "^route gate: 0 violations, 0 antenna violations$"
gate_case full_router "$clean" 5 0 1 "^ERROR: the test's database ends with 5 violations and 0 antenna violations$"
rm -f "$build/gate_test_failed.odb"

if [ $failed -ne 0 ]; then
  echo "ROUTE GATE FAIL"
  exit 1
fi
echo "ROUTE GATE PASS"
