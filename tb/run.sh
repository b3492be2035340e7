#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    build the top-level bench once and run every test
# ----------------------------------------------------------------------
set -euo pipefail

runs=(
  "+test=basic +seed=1 +verilator+quiet"
  "+test=workload +seed=2 +verilator+quiet"
  "+test=backpressure +seed=3 +verilator+quiet"
  "+test=groupmap +seed=4 +verilator+quiet"
  "+test=claim +seed=5 +verilator+quiet"
  "+test=errors +seed=6 +verilator+quiet"
  "+test=reset_core +seed=7 +verilator+quiet"
  "+test=reset_apb_race +seed=8 +verilator+quiet"
  "+test=reset_apb +seed=9 +verilator+quiet"
  "+test=registers +seed=10 +verilator+quiet"
  "+test=test_mode +seed=11 +verilator+quiet"
  "+test=reset_run_race +seed=12 +verilator+quiet"
)
period_ns=0.9434
threads=4

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench
cd "$root"

# clock gate model: the project's own if present, else the kit's cell
icg_model=$root/tests/unit/icg_model.sv
if [[ ! -f $icg_model ]]; then
  cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  icg_model=$(grep -l "^module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);" "$cell_dir"/*.v | head -n 1 || true)
  if [[ -z $icg_model ]]; then
    echo "run.sh: no model of ICGx1_ASAP7_75t_R" >&2
    exit 1
  fi
fi

# build
mkdir -p "$out"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module mcs_tb -Irtl --Mdir "$out/obj" \
  rtl/*.sv tb/mcs_tb.sv tb/models/*.sv "$icg_model" > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log" >&2
  echo "run.sh: build failed, see $out/build.log" >&2
  exit 1
}
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# runs, one after the other as sign-off does
status=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+verilator+quiet//; s/^ *+//; s/ *$//; s/ +/,/g')
  log=$out/$(echo "$name" | tr ',=' '__').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vmcs_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(tail -n 1 "$log")
  if [[ $last == "BENCH PASS" ]] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf "%-28s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
  if [[ $verdict == FAIL ]]; then
    grep -m 3 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/    /' || true
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /' || true
done
printf "total %.2f s\n" "$total"
exit $status
