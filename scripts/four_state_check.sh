#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state_check.sh : Icarus reset check from an all-X start
# ---------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

BENCH=tests/four_state/four_state_tb.sv
LIMIT_SECONDS=120

# Revision: the base RTL in rtl/, or with --eco the patched copy that
# 'make eco-rtl' writes
REVISION=base
SELF_TEST=0
for option in "$@"; do
  case $option in
    --eco)       REVISION=eco ;;
    --self-test) SELF_TEST=1 ;;
    *)           echo "four-state: FAIL: unknown option '$option' (--eco, --self-test)"; exit 1 ;;
  esac
done

if [ "$REVISION" = eco ]; then
  RTL_ROOT=${ECO_TREE:-build/eco}
  OUT=build/four_state_eco
  WINDOW_RESET="16'h00FF"
else
  RTL_ROOT=.
  OUT=build/four_state
  WINDOW_RESET="16'h0000"
fi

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
  done < "$root/rtl/files.f"
  [ ${#sources[@]} -gt 0 ] || { echo "$root/rtl/files.f names no file"; return 1; }

  if ! iverilog -g2012 -s four_state_tb -P "four_state_tb.Z0_WINDOW_RESET=$WINDOW_RESET" -o "$work/sim" \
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
[ -f "$RTL_ROOT/rtl/files.f" ] || fail "$RTL_ROOT/rtl/files.f not found"

# ---------------------------------------------------------------------------
# Self-test: each damaged RTL copy must fail with its own message
# ---------------------------------------------------------------------------

# case name | file | reset line | its replacement, none to remove it |
# message the bench must print
SELF_TEST_CASES=(
  "output_reset|rtl/dec_tx.sv|      dec_valid <= 1'b0;||unknown dec_valid"
  "register_reset|rtl/cfg_regs.sv|      state_q.cut_chi2  <= 15'h0400;||unknown dec_data"
  "scan_tie|rtl/btag_slice.sv|  assign scan_out = 16'h0000;||scan_out is"
)
if [ "$REVISION" = eco ]; then
  SELF_TEST_CASES+=(
    "window_reset|rtl/cfg_regs.sv|      state_q.z0_window <= 8'hFF;||unknown dec_data"
    "window_value|rtl/cfg_regs.sv|      state_q.z0_window <= 8'hFF;|      state_q.z0_window <= 8'hFE;|readback 801500fe, reset value gives 801500ff"
  )
fi

self_test() {
  local entry name file line replacement message copy count
  for entry in "${SELF_TEST_CASES[@]}"; do
    IFS='|' read -r name file line replacement message <<< "$entry"
    copy=$OUT/self_test/$name
    rm -rf "$copy"
    mkdir -p "$copy" || fail "cannot create $copy"
    cp -r "$RTL_ROOT/rtl" "$copy/" || fail "cannot copy $RTL_ROOT/rtl to $copy"

    count=$(grep -cxF -- "$line" "$copy/$file")
    [ "$count" = 1 ] || fail "self-test $name: '$line' found $count times in $RTL_ROOT/$file"
    if [ -n "$replacement" ]; then
      LINE=$line REPLACEMENT=$replacement awk '$0 == ENVIRON["LINE"] { print ENVIRON["REPLACEMENT"]; next } { print }' \
        "$RTL_ROOT/$file" > "$copy/$file"
    else
      grep -vxF -- "$line" "$RTL_ROOT/$file" > "$copy/$file"
    fi

    if simulate "$copy" "$copy/work" > "$copy/verdict.txt"; then
      fail "self-test $name: the check passed on RTL with '$line' changed"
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

echo "four-state: $REVISION revision, RTL in $RTL_ROOT/rtl, Z0_WINDOW reset $WINDOW_RESET"
if [ $SELF_TEST = 1 ]; then
  self_test
else
  verdict=$(simulate "$RTL_ROOT" "$OUT/work") || fail "$verdict"
  grep '^four-state run' "$OUT/work/run.log"
  echo "four-state: PASS"
fi
