#!/bin/bash
set -u
netlist=$1
cells=$2
work=$3
shift 3
bench=$(dirname "$0")/reset_sim_tb.sv
mkdir -p "$work"

# BUILD
if ! iverilog -g2012 -s reset_sim_tb -o "$work/reset_sim.vvp" "$bench" "$netlist" "$cells" "$@" \
    > "$work/compile.log" 2>&1; then
  echo "RESET_SIM FAIL iverilog stopped, see $work/compile.log"
  echo "RESET SIM FAIL"
  exit 1
fi

# RUNS
# Each reset at its minimum length (8 clk and 4 ring_clk cycles), then both at twice that.
status=0
for lengths in "8 4" "16 8"; do
  read -r core ring <<< "$lengths"
  log=$work/reset_${core}_${ring}.log
  vvp -n "$work/reset_sim.vvp" +core_reset_cycles=$core +ring_reset_cycles=$ring > "$log" 2>&1
  grep '^RESET_SIM' "$log" | head -8
  if [[ $(grep '^RESET_SIM' "$log" | tail -1) != "RESET_SIM PASS"* ]]; then
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "RESET SIM FAIL, logs in $work"
  exit 1
fi
echo "RESET SIM PASS, logs in $work"
