#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_flush.sh : pattern shift through every scan chain of a netlist
# ---------------------------------------------------------------------------

set -u -o pipefail

caller=$PWD
cd "$(dirname "$0")/.." || exit 1
ROOT=$PWD

NETLIST=${NETLIST:-$ROOT/build/flow/results/asap7/btag_slice/base/6_final.v}
case $NETLIST in
  /*) ;;
  *)  NETLIST=$caller/$NETLIST ;;
esac

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
OUT=${SCAN_OUT:-$ROOT/build/scan}
CHAINS=16
THREADS=4
TRACE_SECONDS=300
BUILD_SECONDS=900
RUN_SECONDS=300
SELF_TEST_CASE=tests/cases/scan_broken_chain.tcl

# Cell functions are the same at every corner, so the TT views serve.
LIBERTY=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT; do
    LIBERTY+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_"*.lib*)
  done
done

fail() {
  echo "scan flush: FAIL $*"
  exit 1
}

# ---------------------------------------------------------------------------
# One flush of NETLIST in WORK; prints the chain lines and the verdict
# ---------------------------------------------------------------------------

flush() {
  local netlist=$1
  local work=$2
  local status
  local start=$SECONDS
  local trace_seconds build_seconds shift_seconds

  [ -s "$netlist" ] || { echo "scan flush: FAIL no netlist $netlist"; return 1; }
  rm -rf "$work"
  mkdir -p "$work" || { echo "scan flush: FAIL cannot create $work"; return 1; }

  # Chains traced in the netlist
  NETLIST=$netlist TRACE=$work/trace.txt timeout "$TRACE_SECONDS" \
    openroad -exit -no_init -threads "$THREADS" tb/scan/scan_trace.tcl > "$work/trace.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "scan flush: FAIL netlist trace exited with $status, see $work/trace.log"
    return 1
  fi
  trace_seconds=$((SECONDS - start))

  local plusargs=()
  local chain line count length inverters buffers state end
  for ((chain = 0; chain < CHAINS; chain++)); do
    count=$(grep -c "^chain $chain " "$work/trace.txt")
    if [ "$count" != 1 ]; then
      echo "scan flush: FAIL trace has $count lines for chain $chain, see $work/trace.txt"
      return 1
    fi
    line=$(grep "^chain $chain " "$work/trace.txt")
    read -r _ _ length inverters buffers state end <<< "$line"
    if [ "$state" = ok ] && [ "$length" -gt 0 ]; then
      plusargs+=("+length$chain=$length")
    else
      plusargs+=("+length$chain=0")
      echo "scan trace: chain $chain broken after $length registers at $end"
    fi
    if [ "$inverters" != 0 ]; then
      echo "scan trace: chain $chain, inverting cells on the path: $inverters"
    fi
  done
  printf '%s\n' "${plusargs[@]}" > "$work/plusargs.txt"

  local registers unchained
  read -r _ registers unchained < <(grep '^registers ' "$work/trace.txt")
  if [ -z "${registers:-}" ] || [ -z "${unchained:-}" ]; then
    echo "scan flush: FAIL trace gives no register count, see $work/trace.txt"
    return 1
  fi
  if [ "$registers" -eq 0 ]; then
    echo "scan flush: FAIL no scan registers in $netlist"
    return 1
  fi

  # Cell models: project models where they exist, else the Liberty functions
  start=$SECONDS
  local liberty_cells=()
  local project_models=()
  local master kind
  : > "$work/physical.v"
  while read -r master kind; do
    if [ -f "sim/$master.sv" ]; then
      project_models+=("$ROOT/sim/$master.sv")
    elif [ "$kind" = physical ]; then
      echo "module $master; endmodule" >> "$work/physical.v"
    else
      liberty_cells+=("$master")
    fi
  done < "$work/trace.txt.masters"
  if [ ${#liberty_cells[@]} -eq 0 ]; then
    echo "scan flush: FAIL no standard cells in $netlist"
    return 1
  fi

  local lib
  {
    for lib in "${LIBERTY[@]}"; do
      echo "read_liberty -ignore_miss_func $lib"
    done
    echo "select ${liberty_cells[*]}"
    echo "write_verilog -noattr -selected $work/cells.v"
  } > "$work/cells.ys"
  if ! TMPDIR=/tmp timeout "$TRACE_SECONDS" yosys -q -l "$work/cells.log" "$work/cells.ys" > /dev/null 2>&1; then
    echo "scan flush: FAIL cell models not written, see $work/cells.log"
    return 1
  fi
  for master in "${liberty_cells[@]}"; do
    if ! grep -q "^module $master(" "$work/cells.v"; then
      echo "scan flush: FAIL no Liberty function for $master"
      return 1
    fi
  done

  # Simulator build; the shift runs for seconds, so the C++ is not optimized
  timeout "$BUILD_SECONDS" verilator --binary --timing -j "$THREADS" --verilate-jobs "$THREADS" \
    -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
    -Mdir "$work/obj" -o scan_flush \
    tb/scan/scan_flush_tb.sv "$work/cells.v" "$work/physical.v" "${project_models[@]}" "$netlist" \
    > "$work/build.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "scan flush: FAIL simulator build exceeded $BUILD_SECONDS s, see $work/build.log"
    return 1
  fi
  if [ $status -ne 0 ] || [ ! -x "$work/obj/scan_flush" ]; then
    echo "scan flush: FAIL simulator build exited with $status, see $work/build.log"
    return 1
  fi
  build_seconds=$((SECONDS - start))

  # Shift
  start=$SECONDS
  timeout "$RUN_SECONDS" "$work/obj/scan_flush" "${plusargs[@]}" > "$work/run.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "scan flush: FAIL simulation exited with $status, see $work/run.log"
    return 1
  fi
  shift_seconds=$((SECONDS - start))
  echo "scan flush: $registers scan registers, trace $trace_seconds s, build $build_seconds s," \
    "shift $shift_seconds s, $THREADS threads"

  # Verdict: every chain line and the closing line
  local failed=()
  for ((chain = 0; chain < CHAINS; chain++)); do
    line=$(grep -E "^chain +$chain +traced " "$work/run.log")
    count=$(grep -cE "^chain +$chain +traced " "$work/run.log")
    if [ "$count" != 1 ]; then
      echo "scan flush: FAIL simulation gives $count lines for chain $chain, see $work/run.log"
      return 1
    fi
    echo "$line"
    if ! [[ $line =~ \ PASS$ ]]; then
      failed+=("$chain")
    fi
  done
  if ! grep -qE "^flush done [0-9]+ of $CHAINS chains pass" "$work/run.log"; then
    echo "scan flush: FAIL simulation did not finish, see $work/run.log"
    return 1
  fi

  local reasons=()
  [ ${#failed[@]} -gt 0 ] && reasons+=("chains ${failed[*]}")
  [ "$unchained" -ne 0 ] && reasons+=("$unchained of $registers scan registers on no chain")
  if [ ${#reasons[@]} -gt 0 ]; then
    local joined
    joined=$(printf '%s, ' "${reasons[@]}")
    echo "scan flush: FAIL ${joined%, }"
    return 1
  fi
  echo "scan flush: PASS $CHAINS chains"
  return 0
}

# ---------------------------------------------------------------------------
# Self-test: a damaged copy of the netlist must fail on the damaged chains
# ---------------------------------------------------------------------------

self_test() {
  local work=$OUT/self_test
  local status pattern passes expected_passes

  [ -f "$SELF_TEST_CASE" ] || fail "$SELF_TEST_CASE not found"
  [ -s "$NETLIST" ] || fail "no netlist $NETLIST"
  rm -rf "$work"
  mkdir -p "$work" || fail "cannot create $work"

  NETLIST=$NETLIST DAMAGE=$ROOT/$SELF_TEST_CASE DAMAGED_NETLIST=$work/damaged.v timeout "$TRACE_SECONDS" \
    openroad -exit -no_init -threads "$THREADS" tb/scan/scan_trace.tcl > "$work/damage.log" 2>&1
  status=$?
  [ $status -eq 0 ] && [ -s "$work/damaged.v" ] || fail "self-test: damage not applied (exit $status), see $work/damage.log"

  flush "$work/damaged.v" "$work/flush" > "$work/verdict.txt"
  status=$?
  cat "$work/verdict.txt"
  [ $status -eq 1 ] || fail "self-test: the check passed on the damaged netlist"

  while read -r pattern; do
    grep -qE -- "$pattern" "$work/verdict.txt" || fail "self-test: no line matches '$pattern'"
    echo "scan flush: self-test found '$pattern'"
  done < <(sed -n 's/^# expect: //p' "$SELF_TEST_CASE")
  expected_passes=$(sed -n 's/^# passes: //p' "$SELF_TEST_CASE")
  [ -n "$expected_passes" ] || fail "self-test: $SELF_TEST_CASE gives no count of passing chains"
  passes=$(grep -cE '^chain .* PASS$' "$work/verdict.txt")
  [ "$passes" = "$expected_passes" ] || fail "self-test: $passes chains pass, $expected_passes expected"

  # A traced length one off on a sound chain must fail on the shift alone
  local sound length offset line
  sound=$(grep -E '^chain .* PASS$' "$work/verdict.txt" | head -n 1 | awk '{print $2}')
  [ -n "$sound" ] || fail "self-test: no sound chain left for the length probe"
  length=$(sed -n "s/^+length$sound=//p" "$work/flush/plusargs.txt")
  for offset in 1 -1; do
    sed "s/^+length$sound=.*/+length$sound=$((length + offset))/" "$work/flush/plusargs.txt" > "$work/probe.txt"
    mapfile -t probe < "$work/probe.txt"
    timeout "$RUN_SECONDS" "$work/flush/obj/scan_flush" "${probe[@]}" > "$work/probe.log" 2>&1 \
      || fail "self-test: length probe exited with $?, see $work/probe.log"
    line=$(grep -E "^chain +$sound +traced " "$work/probe.log")
    [[ $line =~ FAIL\ shift\ $length,\ traced\ $((length + offset))$ ]] \
      || fail "self-test: chain $sound traced $((length + offset)) not rejected: $line"
    echo "scan flush: self-test rejects chain $sound traced at $((length + offset)) ($line)"
  done
  echo "scan flush: SELF-TEST PASS"
}

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

for tool in openroad yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ ${#LIBERTY[@]} -eq 10 ] || fail "expected 10 Liberty files, found ${#LIBERTY[@]}"
for lib in "${LIBERTY[@]}"; do
  [ -f "$lib" ] || fail "Liberty file $lib not found"
done
for file in tb/scan/scan_flush_tb.sv tb/scan/scan_trace.tcl; do
  [ -f "$file" ] || fail "$file not found"
done

case "${1:-}" in
  "")
    echo "scan flush: $NETLIST"
    flush "$NETLIST" "$OUT/flush" || exit 1
    ;;
  --self-test)
    self_test
    ;;
  *)
    fail "unknown option '$1' (none, or --self-test)"
    ;;
esac
