#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_tools.sh : the team's four tools must be on PATH
# ---------------------------------------------------------------------------
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" > /dev/null; then
    echo "$tool: $("$tool" --version 2>&1 | head -1)"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
