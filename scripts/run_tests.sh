#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_tests.sh : runs make targets and prints one summary line
# ---------------------------------------------------------------------------
# Every target runs even after a failure, so one landing shows every miss.
# A sign-off step fails on SIGNOFF FAIL or ERROR. OPEN, where every miss is
# listed in signoff/pending, lets the step pass but is printed.

set -u
passed=0
failed=0
failed_names=""
mkdir -p build/tests

for target in "$@"; do
  log="build/tests/$target.log"
  echo "=== $target"
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log" 2>&1; then
    status=pass
  else
    status=fail
  fi
  if grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$log"; then
    status=fail
  fi
  grep "^SIGNOFF OPEN" "$log" || true
  tail -15 "$log"
  echo "=== $target: $status ($(( $(date +%s) - start )) s)"
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
done

[ -n "$failed_names" ] && echo "failed:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
