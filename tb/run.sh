#!/bin/bash
# Build the testbench and run it
#
# tb/run.sh                 every run listed in design.json
# tb/run.sh +test=latency   one run with these plusargs
# RTL_FILES replaces the design's file list of design.json, BUILD_DIR the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/bench}
period_ns=9.615

# design files
if [ -n "${RTL_FILES:-}" ]; then
  rtl_files=$RTL_FILES
else
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# build
echo "building the testbench"
mkdir -p "$build/logs"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module czt_recon_tb -Mdir "$build/obj" -o czt_recon_tb \
  -f tb/files.f $rtl_files > "$build/logs/build.log" 2>&1 || {
    tail -30 "$build/logs/build.log"
    exit 1
  }

# runs
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/czt_recon_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines start with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-40s %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')$last"
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log"; then
    failed=$((failed + 1))
  fi
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
