#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# route_rounds.sh : route rounds of the held-wire method on a routed database
# ---------------------------------------------------------------------------
# Used by the base's hold route (Makefile, hold-route) and by the late
# change's route (eco/eco.mk). The folder RR_DIR holds the patched DEF and
# the lists of the edit step (patched.def, changed_nets.txt,
# removed_nets.txt, base_wires.txt); the result is RR_DIR/spliced.def and
# RR_DIR/eco_z0.odb.
#
# * Round 1 routes the nets of changed_nets.txt from patched.def with every
#   other net held (flow/eco_z0_route.tcl: flow/eco_trial_route.tcl with
#   keep-outs beside the clock trunk and at earlier markers).
# * Where the router ends clean, the spliced DEF is read back and its held
#   wires compared with the base (flow/eco_z0_check.tcl), and the router's
#   rule check runs around the routed nets: inside the check session
#   (eco_drc.tcl, boxes around whole nets) where RR_DRC_SCRIPT is empty,
#   or in a session of its own (RR_DRC_SCRIPT, flow/eco_z0_drc.tcl: the
#   checker's tiles that routed shapes touch).
# * Where that check finds corner spacings and RR_ENDS is 1, the routed
#   nets' line ends at those markers are lengthened (flow/eco_z0_ends.tcl,
#   patches added to the spliced DEF by eco/def_patches.py), and the check
#   and the rule check run again.
# * The markers left name the nets of the next round (eco/route_spots.py).
#   Each later round starts from the last spliced DEF, in a folder of its
#   own (round_N), routes only those nets with everything else held, the
#   earlier rounds' routes too, and keeps every routed net out of the boxes
#   of all earlier corner spacings. Nets of the base routed in a later
#   round are added to released_nets.txt, which the check counts as routed
#   anew.
# * The rounds end at 0 markers, when no net is left to send, or after
#   RR_ROUNDS. Markers left are reported here and judged by the sign-off
#   run's routing and rule checks; the stage then still writes eco_z0.odb.
#
# Settings (environment, all required):
#   RR_DIR     the folder, absolute
#   RR_LOGS    the flow's log folder of the variant, where RUN_LOG_NAME_STEM
#              logs go
#   RR_STEM    prefix of the log names (_route_N, _check_N, _drc_N, _ends_N)
#   RR_FLOW    the folder of the stage scripts (flow/)
#   RR_TOOLS   the folder of route_spots.py and def_patches.py (eco/)
#   RR_ENV     environment assignments of the stage (ECO_TRIAL_DIR among
#              them, set to RR_DIR)
#   RR_ORFS    the flow's make command with its variables
#   RR_PRELOAD the allocator library of the router, or empty
#   RR_PASSES  last pass of the detailed router (DETAILED_ROUTE_END_ITERATION)
#   RR_ROUNDS  most rounds
#   RR_DRC_SCRIPT  empty, the rule-check script of its own session, or
#              none (no rule check: the rounds end where the router ends
#              clean; the late change's ECO_DRC_CHECK=0)
#   RR_ENDS    1 to lengthen line ends at corner spacings, 0 not to
# and, where a caller takes its own variant of a step (a script that
# sources the shared one and changes a procedure or a setting), so that
# the other caller's stamped inputs stay as they are:
#   RR_ROUTE_SCRIPT  the route of a round (default eco_z0_route.tcl)
#   RR_ENDS_SCRIPT   the line-end step (default eco_z0_ends.tcl)
#   RR_SPOTS         the marker reader in RR_TOOLS (default route_spots.py)
# Exit 0 when the stage wrote eco_z0.odb (markers may be left, as said
# above), another code when a step failed.

set -u

for name in RR_DIR RR_LOGS RR_STEM RR_FLOW RR_TOOLS RR_ENV RR_ORFS RR_PRELOAD RR_PASSES RR_ROUNDS RR_DRC_SCRIPT RR_ENDS; do
  if [ -z "${!name+set}" ]; then
    echo "route_rounds: $name not set"; exit 2
  fi
done
RR_ROUTE_SCRIPT=${RR_ROUTE_SCRIPT:-eco_z0_route.tcl}
RR_ENDS_SCRIPT=${RR_ENDS_SCRIPT:-eco_z0_ends.tcl}
RR_SPOTS=${RR_SPOTS:-route_spots.py}
case "$RR_DIR" in /*) ;; *) echo "route_rounds: RR_DIR $RR_DIR is not absolute"; exit 2 ;; esac
test -f "$RR_DIR/patched.def" || { echo "route_rounds: no $RR_DIR/patched.def"; exit 2; }
test -f "$RR_DIR/changed_nets.txt" || { echo "route_rounds: no $RR_DIR/changed_nets.txt"; exit 2; }

say() { echo "route_rounds: $*"; }

# A stage script in the folder's session: run_stage <log stem> <script> [assignments]
run_stage() {
  local stem=$1 script=$2
  shift 2
  eval "$RR_ENV $* $RR_ORFS run RUN_SCRIPT=$RR_FLOW/$script RUN_LOG_NAME_STEM=$stem"
}

# The held-wire route of one round in the folder $1
run_route() {
  local trial=$1 stem=$2
  eval "LD_PRELOAD=$RR_PRELOAD $RR_ENV ECO_TRIAL_DIR=$trial $RR_ORFS DETAILED_ROUTE_END_ITERATION=$RR_PASSES \
        run RUN_SCRIPT=$RR_FLOW/$RR_ROUTE_SCRIPT RUN_LOG_NAME_STEM=$stem"
}

# The check of the spliced DEF and the rule check; sets check_log to the
# log that ends with the rule check's count
run_checks() {
  local suffix=$1
  run_stage "${RR_STEM}_check_$suffix" eco_z0_check.tcl || return 1
  if [ "$RR_DRC_SCRIPT" = none ]; then
    check_log=""
    return 0
  elif [ -n "$RR_DRC_SCRIPT" ]; then
    run_stage "${RR_STEM}_drc_$suffix" "$RR_DRC_SCRIPT" || return 1
    check_log=$RR_LOGS/${RR_STEM}_drc_$suffix.log
  else
    check_log=$RR_LOGS/${RR_STEM}_check_$suffix.log
  fi
  test -f "$RR_DIR/check_drc.rpt" || { say "$RR_DIR/check_drc.rpt not written"; return 1; }
}

spliced=$RR_DIR/spliced.def
rm -rf "$spliced" "$RR_DIR/released_nets.txt" "$RR_DIR/keepouts.txt" "$RR_DIR/again.txt" "$RR_DIR"/round_* \
  "$RR_DIR"/ends*.txt "$RR_DIR"/check_drc_*.rpt "$RR_DIR"/route_drc_*.rpt "$RR_DIR/eco_z0.odb"
touch "$RR_DIR/released_nets.txt" "$RR_DIR/keepouts.txt"

round=1
left=""
while :; do
  rm -f "$RR_DIR/route_drc.rpt" "$RR_DIR/check_drc.rpt" "$RR_DIR/eco_z0.odb"
  say "round $round"
  if [ $round -eq 1 ]; then
    dir=$RR_DIR
    run_route "$dir" "${RR_STEM}_route_1" || exit 1
  else
    dir=$RR_DIR/round_$round
    mkdir -p "$dir"
    mv "$spliced" "$dir/patched.def"
    cp "$RR_DIR/again.txt" "$dir/changed_nets.txt"
    cp "$RR_DIR/keepouts.txt" "$dir/keepouts.txt"
    run_route "$dir" "${RR_STEM}_route_$round" || exit 1
    test -f "$dir/spliced.def" || { say "$dir/spliced.def not written"; exit 1; }
    cp "$dir/spliced.def" "$spliced"
    sort -u "$RR_DIR/changed_nets.txt" "$RR_DIR/released_nets.txt" > "$RR_DIR/routed_before.txt"
    sort -u "$dir/changed_nets.txt" | comm -23 - "$RR_DIR/routed_before.txt" >> "$RR_DIR/released_nets.txt"
  fi
  test -f "$spliced" || { say "$spliced not written"; exit 1; }
  if [ -f "$dir/route_drc.rpt" ]; then
    cp "$dir/route_drc.rpt" "$RR_DIR/route_drc_$round.rpt"
  fi
  python3 "$RR_TOOLS/$RR_SPOTS" "$RR_LOGS/${RR_STEM}_route_$round.log" "$dir/route_drc.rpt" "$dir/changed_nets.txt" \
    --again "$RR_DIR/again.txt" --keepouts "$RR_DIR/keepouts.txt"
  status=$?
  if [ $status -eq 0 ]; then
    run_checks "$round" || exit 1
    if [ -z "$check_log" ]; then
      say "no rule check after the splice (RR_DRC_SCRIPT=none)"
      break
    fi
    if [ "$RR_ENDS" = 1 ] && grep -q "^violation type: Corner Spacing" "$RR_DIR/check_drc.rpt"; then
      cp "$RR_DIR/check_drc.rpt" "$RR_DIR/check_drc_${round}_before_ends.rpt"
      run_stage "${RR_STEM}_ends_$round" "$RR_ENDS_SCRIPT" || exit 1
      test -f "$RR_DIR/ends.txt" || { say "$RR_DIR/ends.txt not written"; exit 1; }
      if [ -s "$RR_DIR/ends.txt" ]; then
        cp "$RR_DIR/ends.txt" "$RR_DIR/ends_$round.txt"
        python3 "$RR_TOOLS/def_patches.py" "$RR_DIR/ends.txt" "$spliced" "$spliced.ends" || exit 1
        mv "$spliced.ends" "$spliced"
        rm -f "$RR_DIR/eco_z0.odb" "$RR_DIR/check_drc.rpt"
        run_checks "${round}_ends" || exit 1
      fi
    fi
    python3 "$RR_TOOLS/$RR_SPOTS" --check "$check_log" "$RR_DIR/check_drc.rpt" \
      "$RR_DIR/changed_nets.txt" "$RR_DIR/released_nets.txt" \
      --again "$RR_DIR/again.txt" --keepouts "$RR_DIR/keepouts.txt"
    status=$?
    cp "$RR_DIR/check_drc.rpt" "$RR_DIR/check_drc_$round.rpt"
  fi
  case $status in
    0) break ;;
    10) if [ $round -ge "$RR_ROUNDS" ]; then left="markers left after $round rounds"; break; fi ;;
    11) left="markers left with no net to send"; break ;;
    *) exit 1 ;;
  esac
  round=$((round + 1))
done

# Where the last round's router did not end clean, its spliced DEF has not
# been read back yet
if [ ! -f "$RR_DIR/eco_z0.odb" ]; then
  run_checks final || exit 1
fi
test -f "$RR_DIR/eco_z0.odb" || { say "$RR_DIR/eco_z0.odb not written"; exit 1; }
if [ -n "$left" ]; then
  say "$left; the sign-off run's routing and rule checks judge them"
else
  say "clean after $round rounds"
fi
