#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# route_spots_selftest.sh : eco/route_spots.py and eco/def_patches.py on
# written cases
# ---------------------------------------------------------------------------
# The ECO's route rounds (eco/eco.mk) take the nets of the next round and
# the keep-out boxes from the markers of the router and of the rule check
# after each splice. Each case below gives the script a log and report from
# tests/cases and names the exit status, a line that it must print and,
# where it sends nets, the list and the number of keep-outs. The rounds'
# line-end patches are added to the spliced DEF by def_patches.py, whose
# cases name the exit status and a line of its output or of the DEF that
# it writes. The rule check's filter of corner spacings on the checker's
# tile edges (flow/eco_drc.tcl, eco_drc_facing) runs on the corner pairs of
# tests/cases/eco_drc_facing.tcl. A case that does not give them fails the
# self-test.

set -u
cases=tests/cases
work=${1:-build/selftest_route_spots}
rm -rf "$work"
mkdir -p "$work" || { echo "route-spots-selftest: cannot create $work"; exit 1; }
failed=0

# run NAME MODE LOG REPORT STATUS TEXT [NETS KEEPOUTS]
run() {
  local name=$1 mode=$2 log=$3 report=$4 status=$5 text=$6
  local again=$work/$name.again keepouts=$work/$name.keepouts out=$work/$name.out
  : > "$keepouts"
  python3 eco/route_spots.py $mode "$cases/$log" "$cases/$report" "$cases/route_spots_changed.txt" \
    --again "$again" --keepouts "$keepouts" > "$out" 2>&1
  local got=$?
  if [ $got -ne "$status" ] || ! grep -qF "$text" "$out"; then
    echo "route-spots-selftest: $name FAILED: exit $got, expected $status with '$text' (see $out)"
    failed=$((failed + 1))
    return
  fi
  if [ $# -ge 8 ]; then
    local nets keep
    nets=$(tr '\n' ' ' < "$again" | sed 's/ $//')
    keep=$(wc -l < "$keepouts")
    if [ "$nets" != "$7" ] || [ "$keep" -ne "$8" ]; then
      echo "route-spots-selftest: $name FAILED: sent '$nets' with $keep keep-outs, expected '$7' with $8"
      failed=$((failed + 1))
      return
    fi
  fi
  echo "route-spots-selftest: $name gave exit $got ($text)"
}

# A corner spacing sends the routed net with its box, a short of a held
# net over a cell sends the held net with none; an end-of-line keep-out and
# a marker between held nets send nothing
run mixed   --check route_spots_four.log     route_spots_mixed.rpt      10 "4 markers: 2 name a routed net or a cell, 1 held nets only, 1 Lef58EolKeepOut not counted" \
  "held_d routed_a" 1
# End-of-line keep-outs and held nets alone leave the round clean
run eol     --check route_spots_two.log    route_spots_eol.rpt        0  "0 name a routed net or a cell" "" 0
# The router's report is counted from the last count in its log; a short
# that the router left between a routed and a held net sends the held net,
# with no keep-out, and a marker of held nets alone leaves the round clean
run short   ""      route_spots_router.log   route_spots_short.rpt      10 "1 markers: 1 name a routed net or a cell" "held_b" 0
run router  ""      route_spots_router.log   route_spots_held.rpt     0  "1 markers: 0 name a routed net"
# An unparsed line, a count that the report does not hold and a log
# without a count stop the script
run unparsed --check route_spots_one.log   route_spots_unparsed.rpt 1  "unparsed line"
run count   --check route_spots_one.log    route_spots_corner.rpt   1  "2 markers in"
run nocount --check route_spots_nocount.log route_spots_corner.rpt  1  "gives no count of violations"

# patch NAME LIST STATUS TEXT [DEF-LINE]
patch() {
  local name=$1 list=$2 status=$3 text=$4
  local out=$work/$name.out def=$work/$name.def
  python3 eco/def_patches.py "$cases/$list" "$cases/def_patches.def" "$def" > "$out" 2>&1
  local got=$?
  if [ $got -ne "$status" ] || ! grep -qF "$text" "$out"; then
    echo "route-spots-selftest: $name FAILED: exit $got, expected $status with '$text' (see $out)"
    failed=$((failed + 1))
    return
  fi
  if [ $# -ge 5 ] && ! grep -qF -- "$5" "$def"; then
    echo "route-spots-selftest: $name FAILED: '$5' not in $def"
    failed=$((failed + 1))
    return
  fi
  echo "route-spots-selftest: $name gave exit $got ($text)"
}

# A patch joins its net's routing; a net without routing, a net that the
# DEF does not hold and a short line stop the script
patch patch-good   def_patches_good.txt   0 "1 patches on 1 nets" "NEW M3 ( 3000 4000 ) RECT ( -9 0 9 12 )"
patch patch-plain  def_patches_plain.txt  1 "net plain has no routing"
patch patch-absent def_patches_absent.txt 1 "1 nets not found"
patch patch-short  def_patches_short.txt  1 "unparsed line"

# The rule check's tile-edge filter (flow/eco_drc.tcl) keeps a corner
# spacing where both nets' corners face each other, level ones included
out=$work/eco_drc_facing.out
${OPENROAD:-openroad -exit -no_init} $cases/eco_drc_facing.tcl > "$out" 2>&1
got=$?
if [ $got -ne 0 ] || ! grep -qF "5 cases, 0 failed" "$out"; then
  echo "route-spots-selftest: eco_drc_facing FAILED: exit $got (see $out)"
  failed=$((failed + 1))
else
  echo "route-spots-selftest: eco_drc_facing gave exit 0 (5 cases, 0 failed)"
fi

echo "route-spots-selftest: $failed failed"
test $failed -eq 0
