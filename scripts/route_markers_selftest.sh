#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# route_markers_selftest.sh : eco/route_markers.py --check on written cases
# ---------------------------------------------------------------------------
# The held-wire routes (make hold-route, eco/eco.mk) release held nets from
# the markers of the rule check after each splice. Each case below gives
# the script a check log and report from tests/cases and names the exit
# status and the line that it must give. A case that does not, fails the
# self-test.

set -u
cases=tests/cases
work=${1:-build/selftest_route_markers}
rm -rf "$work"
mkdir -p "$work" || { echo "route-markers-selftest: cannot create $work"; exit 1; }
failed=0

# run NAME LOG REPORT STATUS TEXT
run() {
  local name=$1 log=$2 report=$3 status=$4 text=$5
  local released=$work/$name.released out=$work/$name.out
  : > "$released"
  python3 eco/route_markers.py --check "$cases/$log" "$cases/$report" \
    "$cases/route_markers_changed.txt" "$released" > "$out" 2>&1
  local got=$?
  if [ $got -eq "$status" ] && grep -qF "$text" "$out"; then
    echo "route-markers-selftest: $name gave exit $got ($text)"
  else
    echo "route-markers-selftest: $name FAILED: exit $got, expected $status with '$text' (see $out)"
    failed=$((failed + 1))
  fi
}

# A corner spacing between a routed and a held net releases the held net,
# and a marker of held nets alone releases none
run corner  route_markers_two.log     route_markers_corner.rpt   10 "1 between a routed and a held net; 1 held nets released now"
if [ "$(cat "$work/corner.released" 2>/dev/null)" != "held_b" ]; then
  echo "route-markers-selftest: corner FAILED: released '$(cat "$work/corner.released" 2>/dev/null)', expected held_b"
  failed=$((failed + 1))
fi
# Markers between held nets alone leave the round clean
run held    route_markers_one.log     route_markers_held.rpt     0  "held nets only: Metal Spacing held_c"
# An unparsed report line, a count that the report does not hold and a log
# without a count stop the script
run unparsed route_markers_one.log    route_markers_unparsed.rpt 1  "unparsed line"
run count   route_markers_one.log     route_markers_corner.rpt   1  "2 markers in"
run nocount route_markers_nocount.log route_markers_corner.rpt   1  "gives no count of violations"

echo "route-markers-selftest: $failed failed"
test $failed -eq 0
