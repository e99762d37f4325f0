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
# Each reset at its minimum length (16 clk and 4 ring_clk cycles), then both at twice that.
status=0
for lengths in "16 4" "32 8"; do
  read -r core ring <<< "$lengths"
  log=$work/reset_${core}_${ring}.log
  vvp -n "$work/reset_sim.vvp" +core_reset_cycles=$core +ring_reset_cycles=$ring > "$log" 2>&1
  grep '^RESET_SIM' "$log" | head -8
  if [[ $(grep '^RESET_SIM' "$log" | tail -1) != "RESET_SIM PASS"* ]]; then
    status=1
  fi
done

# RANDOM START
# Verilator on the RTL, every state variable drawn from the printed seed, at the minimum lengths. The design's
# assertions stay off until both resets have ended, and every seed must give the same control outputs.
root=$(cd "$(dirname "$0")/.." && pwd)
if [[ -n ${RESET_RTL:-} ]]; then
  read -r -a rtl <<< "$RESET_RTL"
else
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json")
fi
if ! (cd "$root" && verilator --binary --timing --assert --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module reset_sim_tb --Mdir "$work/random_obj" -o reset_sim "$@" "${rtl[@]}" "$bench") \
    > "$work/random_compile.log" 2>&1; then
  echo "RESET_SIM FAIL verilator stopped, see $work/random_compile.log"
  status=1
else
  traces=()
  for seed in 1 2 3 4; do
    log=$work/random_${seed}.log
    "$work/random_obj/reset_sim" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    grep '^RESET_SIM' "$log" | head -8
    last=$(grep '^RESET_SIM' "$log" | tail -1)
    if [[ $last != "RESET_SIM PASS"* ]] || grep -qi 'assertion failed\|%Error' "$log"; then
      status=1
    fi
    traces+=("${last##* trace }")
  done
  if [[ $(printf '%s\n' "${traces[@]}" | sort -u | wc -l) -ne 1 ]]; then
    echo "RESET_SIM FAIL the control outputs differ between random starts: ${traces[*]}"
    status=1
  fi
fi

if [[ $status -ne 0 ]]; then
  echo "RESET SIM FAIL, logs in $work"
  exit 1
fi
echo "RESET SIM PASS, logs in $work"
