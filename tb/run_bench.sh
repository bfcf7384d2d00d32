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

runs="$*"
if [ -z "$runs" ]; then
  runs="workload drop collide dump gaps apb_map reset_each reset_min:1 reset_min:2 mbist mbist_apb tap"
fi

cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module bdm_tb -Mdir "$build" -o bdm_tb -j "$jobs" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  $CELL_MODELS \
  rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv \
  tb/bdm_tb_pkg.sv tb/bdm_tb_apb.sv tb/bdm_tb_tap.sv tb/bdm_tb_stream.sv \
  tb/bdm_tb_source.sv tb/bdm_tb_checker.sv tb/bdm_tb.sv > "$build.log" 2>&1 || {
  tail -40 "$build.log" >&2
  exit 1
}

status=0
for run in $runs; do
  name=${run%%:*}
  seed=1
  case "$run" in *:*) seed=${run#*:} ;; esac
  start=$(date +%s.%N)
  "$build/bdm_tb" +test="$name" +seed="$seed" +period_ns="$period" > "$build.$name.$seed.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$build.$name.$seed.log" | tail -1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf '%-12s seed %-3s %-12s %6.2f s\n' "$name" "$seed" "${last:-no verdict}" \
    "$(echo "$end - $start" | bc)"
done
exit $status
