#!/bin/bash
# Usage: reset_structure.sh ROOT WORK. Runs the resets test of the bench on ROOT's RTL with every subsystem reset
# watched for a change between clock edges, from random state. Prints RESET_STRUCTURE PASS or FAIL.
set -u
root=$(cd "$1" && pwd)
work=$2
mkdir -p "$work"
work=$(cd "$work" && pwd)

# BUILD
files() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    "$root/design.json"
}
mapfile -t sources < <(files)
if ! (cd "$root" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module lfs_tb --x-initial unique \
    --x-assign unique -DLFS_RESET_STRUCTURE -j 4 --Mdir "$work/obj" -o bench -CFLAGS -O1 \
    models/macros/*.sv "${sources[@]}") > "$work/build.log" 2>&1; then
  echo "RESET_STRUCTURE FAIL verilator stopped, see $work/build.log"
  exit 1
fi

# RUN
status=0
for seed in 1 2; do
  log=$work/resets_$seed.log
  (cd "$root" && timeout 600 "$work/obj/bench" +test=resets +verilator+rand+reset+2 +verilator+seed+$seed) \
    > "$log" 2>&1
  grep -E "^checks: .* subsystem resets|FAIL" "$log" | head -4
  if ! grep -q "^BENCH PASS" "$log" || ! grep -q "changes of the subsystem resets" "$log"; then
    status=1
  fi
done
if [[ $status -eq 0 ]]; then
  echo "RESET_STRUCTURE PASS, logs in $work"
else
  echo "RESET_STRUCTURE FAIL, logs in $work"
fi
exit $status
