#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state_check.sh : Icarus reset check from an all-X start
# ---------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

OUT=build/four_state
BENCH=tests/four_state/four_state_tb.sv
LIMIT_SECONDS=120

fail() {
  echo "four-state: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# One simulation of the RTL below ROOT; status 0 only on a clean pass
# ---------------------------------------------------------------------------

simulate() {
  local root=$1
  local work=$2
  local sources=()
  local file

  mkdir -p "$work" || return 1
  while read -r file; do
    [ -n "$file" ] && sources+=("$root/$file")
  done < rtl/files.f
  [ ${#sources[@]} -gt 0 ] || { echo "rtl/files.f names no file"; return 1; }

  if ! iverilog -g2012 -s four_state_tb -o "$work/sim" \
      sim/*.sv "${sources[@]}" "$BENCH" > "$work/compile.log" 2>&1; then
    echo "compile error, see $work/compile.log"
    return 1
  fi

  timeout "$LIMIT_SECONDS" vvp -n "$work/sim" > "$work/run.log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "time-out after $LIMIT_SECONDS s, see $work/run.log"
    return 1
  fi
  if [ $status -ne 0 ]; then
    echo "vvp exited with $status, see $work/run.log"
    return 1
  fi

  # The verdict must be the bench's own last line, with no error before it
  grep -v '\$finish called' "$work/run.log" | tail -n 1 | grep -qx 'FOUR-STATE PASS' \
    || { echo "no pass verdict, see $work/run.log"; return 1; }
  if grep -Eq '^(ERROR|FATAL|Error|Fatal)' "$work/run.log"; then
    echo "errors in $work/run.log"
    return 1
  fi
  return 0
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$BENCH" ] || fail "$BENCH not found"
[ -f rtl/files.f ] || fail "rtl/files.f not found"

# ---------------------------------------------------------------------------
# Self-test: each damaged RTL copy must fail with its own message
# ---------------------------------------------------------------------------

# case name | file | reset line removed | message the bench must print
SELF_TEST_CASES=(
  "output_reset|rtl/dec_tx.sv|      dec_valid <= 1'b0;|unknown dec_valid"
  "register_reset|rtl/cfg_regs.sv|      state_q.cut_chi2  <= 15'h0400;|unknown dec_data"
  "scan_tie|rtl/btag_slice.sv|  assign scan_out = 16'h0000;|scan_out is"
)

self_test() {
  local entry name file line message copy count
  for entry in "${SELF_TEST_CASES[@]}"; do
    IFS='|' read -r name file line message <<< "$entry"
    copy=$OUT/self_test/$name
    rm -rf "$copy"
    mkdir -p "$copy" || fail "cannot create $copy"
    cp -r rtl "$copy/" || fail "cannot copy rtl to $copy"

    count=$(grep -cxF -- "$line" "$copy/$file")
    [ "$count" = 1 ] || fail "self-test $name: '$line' found $count times in $file"
    grep -vxF -- "$line" "$file" > "$copy/$file"

    if simulate "$copy" "$copy/work" > "$copy/verdict.txt"; then
      fail "self-test $name: the check passed on RTL without '$line'"
    fi
    grep -qF -- "$message" "$copy/work/run.log" \
      || fail "self-test $name: failed without '$message' ($(cat "$copy/verdict.txt"))"
    echo "four-state: self-test $name rejected ($message)"
  done
  echo "four-state: SELF-TEST PASS"
}

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

case "${1:-}" in
  "")
    verdict=$(simulate . "$OUT/work") || fail "$verdict"
    grep '^four-state run' "$OUT/work/run.log"
    echo "four-state: PASS"
    ;;
  --self-test)
    self_test
    ;;
  *)
    fail "unknown option '$1' (none, or --self-test)"
    ;;
esac
