#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci_parallel.sh : CI parts side by side within a thread budget
# ---------------------------------------------------------------------------

set -u -o pipefail

if [ $# -lt 2 ]; then
  echo "usage: ci_parallel.sh THREADS LOG_DIR [NAME THREADS AFTER]..."
  exit 2
fi
budget=$1
logs=$2
shift 2
MAKE=${MAKE:-make}

fail_setup() {
  echo "ci: $*"
  echo "0 passed, 1 failed"
  exit 1
}

[[ $budget =~ ^[1-9][0-9]*$ ]] || fail_setup "the thread budget '$budget' is not a whole number"

# ---------------------------------------------------------------------------
# Part table
# ---------------------------------------------------------------------------
names=()
threads=()
after=()
declare -A index
while [ $# -gt 0 ]; do
  [ $# -ge 3 ] || fail_setup "the part table ends in an incomplete entry: $*"
  name=$1
  [ -z "${index[$name]:-}" ] || fail_setup "part $name is listed twice"
  [[ $2 =~ ^[1-9][0-9]*$ ]] || fail_setup "part $name asks for '$2' threads"
  # A part may only follow one listed before it, so the table has no cycle.
  [ "$3" = - ] || [ -n "${index[$3]:-}" ] || fail_setup "part $name follows '$3', which is not listed before it"
  index[$name]=${#names[@]}
  names+=("$name")
  threads+=("$2")
  after+=("$3")
  shift 3
done
[ ${#names[@]} -gt 0 ] || fail_setup "no parts"
mkdir -p "$logs" || fail_setup "cannot create $logs"

# ---------------------------------------------------------------------------
# Scheduling
# ---------------------------------------------------------------------------
state=()
started=()
seconds=()
reason=()
for i in "${!names[@]}"; do
  state[i]=pending
  started[i]=-
  seconds[i]=-
  reason[i]=
done
declare -A running
used=0
origin=$SECONDS

clock() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

start_part() {
  local i=$1
  local log=$logs/${names[i]}.log
  "$MAKE" --no-print-directory "ci-part-${names[i]}" > "$log" 2>&1 < /dev/null &
  running[$!]=$i
  state[i]=running
  started[i]=$((SECONDS - origin))
  used=$((used + threads[i]))
  echo "ci: start ${names[i]} at $(clock "${started[i]}"), ${threads[i]} threads, $used of $budget in use"
}

finish_part() {
  local i=$1
  local status=$2
  local log=$logs/${names[i]}.log
  seconds[i]=$((SECONDS - origin - started[i]))
  used=$((used - threads[i]))
  if [ "$status" -eq 0 ]; then
    state[i]=passed
    echo "ci: pass  ${names[i]} in $(clock "${seconds[i]}"): $(tail -n 1 "$log")"
  else
    state[i]=failed
    if [ "$status" -gt 128 ]; then
      reason[i]="killed by signal $((status - 128))"
    else
      reason[i]="exit $status"
    fi
    echo "ci: FAIL  ${names[i]} in $(clock "${seconds[i]}") (${reason[i]}), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

# Each part runs in its own process group, so that an interrupted CI
# can stop every process of its parts.
set -m
stop() {
  local pid
  trap - INT TERM HUP
  for pid in "${!running[@]}"; do
    kill -TERM -- "-$pid" 2> /dev/null
  done
  for pid in "${!running[@]}"; do
    wait "$pid" 2> /dev/null
    finish_part "${running[$pid]}" 143
  done
  running=()
  echo "ci: interrupted"
  summary
  exit 1
}
trap stop INT TERM HUP

summary() {
  local i passed=0 failed=0 start time
  local table=$logs/parts.txt
  printf '%-40s %7s %7s %7s  %s\n' part threads start time result > "$table"
  for i in "${!names[@]}"; do
    if [ "${state[i]}" = pending ]; then
      state[i]=failed
      reason[i]="not run"
    fi
    if [ "${state[i]}" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    start=-
    time=-
    [ "${started[i]}" = - ] || start=$(clock "${started[i]}")
    [ "${seconds[i]}" = - ] || time=$(clock "${seconds[i]}")
    printf '%-40s %7s %7s %7s  %s\n' "${names[i]}" "${threads[i]}" "$start" "$time" \
      "${state[i]}${reason[i]:+, ${reason[i]}}" >> "$table"
  done
  echo "ci: whole run $(clock $((SECONDS - origin))), parts in $table"
  sed 's/^/ci: /' "$table"
  for i in "${!names[@]}"; do
    [ "${state[i]}" = failed ] && echo "ci: ${names[i]} failed"
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

while :; do
  for i in "${!names[@]}"; do
    [ "${state[i]}" = pending ] || continue
    if [ "${after[i]}" != - ]; then
      case ${state[${index[${after[i]}]}]} in
        passed) ;;
        failed)
          state[i]=failed
          reason[i]="not run, ${after[i]} failed"
          echo "ci: FAIL  ${names[i]} not run, ${after[i]} failed"
          continue ;;
        *) continue ;;
      esac
    fi
    # Parts are tried in the order of the table, and each starts when its
    # threads fit. A part wider than the whole budget runs alone.
    if [ $((used + threads[i])) -le "$budget" ] || [ "$used" -eq 0 ]; then
      start_part "$i"
    fi
  done
  [ ${#running[@]} -gt 0 ] || break

  finished=
  wait -n -p finished "${!running[@]}"
  status=$?
  if [ -z "$finished" ] || [ -z "${running[$finished]:-}" ]; then
    echo "ci: wait returned $status for no running part"
    stop
  fi
  i=${running[$finished]}
  unset "running[$finished]"
  finish_part "$i" "$status"
done

summary
