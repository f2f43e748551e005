#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_tests.sh : runs make targets and prints one summary line
# ---------------------------------------------------------------------------
# Usage: run_tests.sh TARGET... [--lanes LANE...]
#
# The targets before --lanes run one after another. Each LANE that follows
# is a quoted list of targets; the lanes run side by side, each in its own
# order. In a lane, " | " splits it into a head and branches: the branches
# run side by side once the head has passed, and one after another if it
# failed, so that no two make calls rebuild the same stage at once.
#
# Every target runs even after a failure, so one landing shows every miss.
# A sign-off step fails on SIGNOFF FAIL or ERROR. OPEN, where every miss is
# listed in signoff/pending, lets the step pass but is printed. Each
# target's lines are printed together when it ends.

set -u
mkdir -p build/tests
order=()

# Stopped from outside: every make call and tool started from here stops
# too, so that no lane goes on writing into the build folder.
stop_tree() {
  local child
  for child in $(pgrep -P "$1"); do
    stop_tree "$child"
    kill -TERM "$child" 2> /dev/null
  done
}
trap 'trap - INT TERM HUP; echo "run_tests.sh: stopped, ending every lane"; stop_tree $$; wait; exit 130' INT TERM HUP

run_one() {
  local target=$1
  local log="build/tests/$target.log"
  local block="build/tests/$target.block"
  local start status
  start=$(date +%s)
  # In the background, so that a stop reaches the trap above at once and
  # not only when this target ends
  make --no-print-directory "$target" > "$log" 2>&1 &
  if wait $!; then
    status=pass
  else
    status=fail
  fi
  if grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$log"; then
    status=fail
  fi
  {
    echo "=== $target"
    grep "^SIGNOFF OPEN" "$log" || true
    tail -15 "$log"
    echo "=== $target: $status ($(( $(date +%s) - start )) s)"
  } > "$block"
  echo "$status" > "build/tests/$target.status"
  cat "$block"
  [ "$status" = pass ]
}

run_serial() {
  local target ok=0
  for target in "$@"; do
    run_one "$target" || ok=1
  done
  return $ok
}

run_lane() {
  local lane=$1 head branch
  local -a branches
  head=${lane%% | *}
  IFS='|' read -r -a branches <<< "${lane#"$head"}"
  # shellcheck disable=SC2086
  if run_serial $head; then
    for branch in "${branches[@]}"; do
      # shellcheck disable=SC2086
      [ -n "${branch// /}" ] && run_serial $branch &
    done
    wait
  else
    for branch in "${branches[@]}"; do
      # shellcheck disable=SC2086
      [ -n "${branch// /}" ] && run_serial $branch
    done
  fi
  return 0
}

lanes=()
while [ $# -gt 0 ]; do
  if [ "$1" = --lanes ]; then
    shift
    lanes=("$@")
    break
  fi
  order+=("$1")
  run_one "$1"
  shift
done

for lane in "${lanes[@]}"; do
  for target in ${lane//|/ }; do
    order+=("$target")
    rm -f "build/tests/$target.status"
  done
done
for lane in "${lanes[@]}"; do
  run_lane "$lane" &
done
wait

passed=0
failed=0
failed_names=""
for target in "${order[@]}"; do
  if [ "$(cat "build/tests/$target.status" 2> /dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
done
[ -n "$failed_names" ] && echo "failed:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
