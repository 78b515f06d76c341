#!/bin/sh
# Usage: run_bench.sh BENCH RUNS LOG_PREFIX, from the repository root.
set -u
bench=$1
runs=$2
prefix=$3

passed=0
failed=0
n=0
while read -r args; do
  n=$((n + 1))
  log=$prefix.$n.log
  timeout 60 "$bench" $args >"$log" 2>&1
  # Verilator's own summary follows the bench's last line, each of its lines led by '- '.
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $args"
  else
    failed=$((failed + 1))
    echo "FAIL  $args (see $log)"
  fi
done <"$runs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$n" -gt 0 ]
