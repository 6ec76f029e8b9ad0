#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pair_figure_selftest.sh : fitted-pair figure against a damaged design
# ---------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

OUT=build/pair_figure
BENCH=tb/btag_slice_tb.sv
LIMIT_SECONDS=120
FIGURE_LINE='^FIGURE fitted_pairs_per_jet '

# Lane 0 takes pairs 0 to 11 of each jet and never sees pairs 12 to 15
LANE_LINE='    .pair_valid   (pair_valid[0]),'
LANE_FAULT="    .pair_valid   (pair_valid[0] && (pair_index < 4'd12)),"

# CUT_CHI2 write of the workload, and the same write with the default cut
OPEN_CHI2=F001000000007FFF
CLOSED_CHI2=F00100000000012C

# The bench's own last line, without Verilator's closing report
verdict_of() {
  grep -v '^- ' "$1" | tail -n 1
}

fail() {
  echo "pair-figure: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Bench build on the RTL below ROOT
# ---------------------------------------------------------------------------

build() {
  local root=$1
  local work=$2
  local sources=()
  local file

  mkdir -p "$work" || return 1
  while read -r file; do
    [ -n "$file" ] && sources+=("$root/$file")
  done < rtl/files.f
  [ ${#sources[@]} -gt 0 ] || { echo "rtl/files.f names no file"; return 1; }

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
      --top-module btag_slice_tb --Mdir "$work/obj" -o bench \
      sim/ICGx2_ASAP7_75t_L.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv \
      "${sources[@]}" "$BENCH" > "$work/build.log" 2>&1; then
    echo "build error, see $work/build.log"
    return 1
  fi
}

# ---------------------------------------------------------------------------
# Workload run from the folder CASES, which holds tests/cases
# ---------------------------------------------------------------------------

run_workload() {
  local program=$1
  local cases=$2
  local log=$3
  local status

  (cd "$cases" && timeout "$LIMIT_SECONDS" "$program" +test=workload +period_ns=1.0396) > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] || { echo "time-out after $LIMIT_SECONDS s, see $log"; return 1; }
  grep -q '^BENCH \(PASS\|FAIL\)$' "$log" || { echo "no verdict (exit $status), see $log"; return 1; }
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$BENCH" ] || fail "$BENCH not found"
[ -f rtl/files.f ] || fail "rtl/files.f not found"

# ---------------------------------------------------------------------------
# Intact design: 16 pairs and a pass
# ---------------------------------------------------------------------------

rm -rf "$OUT"
mkdir -p "$OUT/intact" || fail "cannot create $OUT"
verdict=$(build . "$OUT/intact") || fail "intact design: $verdict"
verdict=$(run_workload "$PWD/$OUT/intact/obj/bench" . "$OUT/intact/run.log") || fail "intact design: $verdict"
grep -qx 'FIGURE fitted_pairs_per_jet 16' "$OUT/intact/run.log" \
  || fail "intact design does not give 16 pairs, see $OUT/intact/run.log"
verdict_of "$OUT/intact/run.log" | grep -qx 'BENCH PASS' || fail "intact design fails, see $OUT/intact/run.log"
echo "pair-figure: intact design"
grep -E "^workload:|$FIGURE_LINE" "$OUT/intact/run.log"

# ---------------------------------------------------------------------------
# Lane 0 cut short: fewer than 16 pairs
# ---------------------------------------------------------------------------

copy=$OUT/lane0_short
mkdir -p "$copy" || fail "cannot create $copy"
cp -r rtl "$copy/" || fail "cannot copy rtl to $copy"
count=$(grep -cxF -- "$LANE_LINE" rtl/btag_slice.sv)
[ "$count" = 1 ] || fail "'$LANE_LINE' found $count times in rtl/btag_slice.sv"
awk -v line="$LANE_LINE" -v fault="$LANE_FAULT" '$0 == line { print fault; next } { print }' \
  rtl/btag_slice.sv > "$copy/rtl/btag_slice.sv"
cmp -s rtl/btag_slice.sv "$copy/rtl/btag_slice.sv" && fail "the lane-0 fault was not applied"

verdict=$(build "$copy" "$copy/work") || fail "lane 0 cut short: $verdict"
verdict=$(run_workload "$PWD/$copy/work/obj/bench" . "$copy/run.log") || fail "lane 0 cut short: $verdict"
pairs=$(sed -n "s/$FIGURE_LINE//p" "$copy/run.log")
[ -n "$pairs" ] || fail "lane 0 cut short: no pair figure, see $copy/run.log"
[ "$pairs" -lt 16 ] || fail "lane 0 cut short: the figure stays at $pairs, see $copy/run.log"
echo "pair-figure: lane 0 cut short after pair 11"
grep -E "^workload:|$FIGURE_LINE|^run |^BENCH" "$copy/run.log"

# ---------------------------------------------------------------------------
# Workload with the default chi-square cut: no figure and a failure
# ---------------------------------------------------------------------------

cases=$OUT/closed_cuts
mkdir -p "$cases/tests/cases" || fail "cannot create $cases"
count=$(grep -c "$OPEN_CHI2" tests/cases/workload.stim.hex)
[ "$count" = 1 ] || fail "the CUT_CHI2 write $OPEN_CHI2 found $count times in the workload"
sed "s/$OPEN_CHI2/$CLOSED_CHI2/" tests/cases/workload.stim.hex > "$cases/tests/cases/workload.stim.hex"
cp tests/cases/workload.exp.hex "$cases/tests/cases/" || fail "cannot copy the expected file"

verdict=$(run_workload "$PWD/$OUT/intact/obj/bench" "$cases" "$cases/run.log") || fail "closed cuts: $verdict"
grep -q "$FIGURE_LINE" "$cases/run.log" && fail "closed cuts: a pair figure was printed, see $cases/run.log"
grep -q 'fitted pairs were not counted' "$cases/run.log" || fail "closed cuts: no reason given, see $cases/run.log"
verdict_of "$cases/run.log" | grep -qx 'BENCH FAIL' || fail "closed cuts: the run does not fail, see $cases/run.log"
echo "pair-figure: workload with CUT_CHI2 at 300"
grep -E "not counted|^run |^BENCH" "$cases/run.log"

echo "pair-figure: SELF-TEST PASS"
