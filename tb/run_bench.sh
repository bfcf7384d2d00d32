#!/bin/sh
# usage: CELL_MODELS=FILE tb/run_bench.sh [run[:seed] ...]
# FILE models sg13g2_slgcp_1, which sign-off supplies on its own.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=${PERIOD_NS:-7.142}
jobs=${JOBS:-4}

if [ -z "$CELL_MODELS" ]; then
  echo "set CELL_MODELS to a Verilog model of sg13g2_slgcp_1" >&2
  exit 2
fi

cd "$root"

# the plusargs of every run, one line each, as sign-off takes them from design.json
plusargs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ -n "$plusargs" ] || { echo "no bench plusargs in design.json" >&2; exit 2; }

runs="$*"
if [ -z "$runs" ]; then
  runs=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z0-9_]*\).*+seed=\([0-9]*\).*/\1:\2/p; t; s/.*+test=\([a-z0-9_]*\).*/\1/p')
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module bdm_tb -Mdir "$build" -o bdm_tb -j "$jobs" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/models/bdm_stuck_cell.sv \
  tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
  tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  $CELL_MODELS \
  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv \
  tb/bdm_tb_pkg.sv tb/bdm_tb_apb.sv tb/bdm_tb_tap.sv tb/bdm_tb_stream.sv \
  tb/bdm_tb_source.sv tb/bdm_tb_checker.sv tb/bdm_tb.sv > "$build.log" 2>&1 || {
  tail -40 "$build.log" >&2
  exit 1
}

# a stuck-cell path holds brackets, which must reach the bench as typed
set -f
status=0
for run in $runs; do
  name=${run%%:*}
  seed=1
  case "$run" in *:*) seed=${run#*:} ;; esac

  # further plusargs of the run (a stuck cell, for example) come from its design.json entry
  extra=$(echo "$plusargs" | grep -E "^\+test=$name( |\$)" | head -1 | sed 's/^+test=[a-z0-9_]*//; s/+seed=[0-9]*//')
  start=$(date +%s.%N)
  "$build/bdm_tb" +test="$name" +seed="$seed" $extra +period_ns="$period" > "$build.$name.$seed.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$build.$name.$seed.log" | tail -1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf '%-12s seed %-3s %-12s %6.2f s\n' "$name" "$seed" "${last:-no verdict}" \
    "$(echo "$end - $start" | bc)"
done
exit $status
