#!/bin/sh
# Build the top-level testbench with Verilator and run each of its tests
#
# Usage: scripts/run_bench.sh [TEST ...]   (default: every run in design.json)
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
threads=${BENCH_THREADS:-3}
period_ns=0.7407
cd "$root"

# Collect the design's files and the bench's from design.json
files=$(python3 -c '
import glob, json
design = json.load(open("design.json"))
names = []
for pattern in design["files"] + ["tb/models/*.sv", "tb/pg_bench_pkg.sv"] + design["bench"]["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in names:
            names.append(name)
# Packages first, in the order found
names.sort(key=lambda name: not name.endswith("_pkg.sv"))
print(" ".join(names))
')

# Runs are design.json's plusargs entries, or +test=NAME for each name given
if [ $# -gt 0 ]; then
  runs=$(for test in "$@"; do echo "+test=$test"; done)
else
  runs=$(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))
')
fi

echo "Building the testbench in $build"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -j "$threads" --top-module miyakodori_pg_tb -Mdir "$build" $files > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  "$build/Vmiyakodori_pg_tb" $plusargs "+period_ns=$period_ns" > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own report follows the bench's last line
  verdict=$(grep -v '^- ' "$build/$name.log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    printf '%-26s pass  %5.1f s\n' "$name" "$seconds"
  else
    printf '%-26s FAIL  %5.1f s\n' "$name" "$seconds"
    grep -m 5 "BENCH FAIL\|Error\|error" "$build/$name.log" | sed 's/^/    /'
    failed=1
  fi
  grep "^FIGURE" "$build/$name.log" | sed 's/^/    /' || true
done <<EOF
$runs
EOF
exit $failed
