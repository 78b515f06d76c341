#!/bin/sh
# Usage: run_bench.sh RTL_FOLDER OUT_FOLDER CORES [KEY], from the repository root. With KEY the runs
# are those that design.json lists for that RTL tree under bench.revised, else the start's plusargs.
set -u
rtl=$1
out=$2
cores=${3:-4}
key=${4:-}
home=tests/cases/hdrparse

mkdir -p "$out"
if ! verilator --binary --timing -Wno-fatal -O2 --build-jobs "$cores" --top-module hdrparse_tb -Mdir "$out/obj" \
     -o hdrparse_tb "$rtl"/*.sv $home/tb/hdrparse_tb.sv >"$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL bench build ($out/build.log)"
  exit 1
fi

runs=$(python3 -c "
import json, sys
bench = json.load(open('$home/design.json'))['bench']
runs = bench.get('revised', {}).get(sys.argv[1], []) if sys.argv[1] else bench['plusargs']
print('\n'.join(r.replace(' ', ',') for r in runs))" "$key") || { echo "FAIL bench runs unreadable in $home/design.json"; exit 1; }
[ -n "$runs" ] || { echo "FAIL no bench runs${key:+ for $key} in $home/design.json"; exit 1; }

status=0
for run in $runs; do
  log="$out/$(echo "$run" | tr -d '+' | tr '=,' '-_').log"
  timeout 60 "$out/obj/hdrparse_tb" $(echo "$run" | tr ',' ' ') >"$log" 2>&1
  # Verilator's own summary follows the bench's last line, each of its lines led by '- '.
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass ${key:+$key }$run"
  else
    echo "FAIL ${key:+$key }$run ($log)"
    status=1
  fi
done
exit $status
