#!/bin/sh
# ----------------------------------------------------------------------
# run.sh : timer macro port load at full rate
# ----------------------------------------------------------------------

# Builds the testbench with the port meter of tests/cases bound into the
# SRAM models and runs the workload. The load must not exceed the
# planned figure before slot-word merging (doc/plan.rst, 4.5).
root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=${MPCE_CHECK_DIR:-$root/build/port_load}
limit=${PORT_LOAD_MAX:-56.0}
mkdir -p "$out_dir"
cd "$root" || exit 1

stop() {
  echo "PORT LOAD FAIL: $1"
  exit 1
}

# ---- build -----------------------------------------------------------

# MPCE_DESIGN names another revision's design file (eco/mpce_a1.json),
# whose RTL and bench are then built with its plusargs (PORT_LOAD_PLUSARGS).
design=${MPCE_DESIGN:-design.json}
item=${PORT_LOAD_ITEM:-timer_port_load}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || stop "$design unreadable"
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || stop "$design has no bench files"
rtl_dir=$(dirname "${rtl%% *}")
bench_dir=$(dirname "${bench%% *}")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 \
    --Mdir "$out_dir/obj" --top-module mpce_tb -o bench -I"$bench_dir" -I"$rtl_dir" \
    tb/models/*.v $rtl $bench tests/cases/timer_port_meter.sv \
    > "$out_dir/build.log" 2>&1 || stop "build failed, see $out_dir/build.log"

# ---- workload --------------------------------------------------------

timeout 600 "$out_dir/obj/bench" +test=workload +seed=1 +period_ns=1 ${PORT_LOAD_PLUSARGS:-} > "$out_dir/workload.log" 2>&1 \
  || stop "workload run failed or timed out, see $out_dir/workload.log"
grep -q "^BENCH PASS" "$out_dir/workload.log" || stop "workload run did not pass"

mean=$(sed -n 's/^FIGURE timer_port_load_pct //p' "$out_dir/workload.log")
busiest=$(sed -n 's/^FIGURE timer_port_load_max_pct //p' "$out_dir/workload.log")
[ -n "$mean" ] && [ -n "$busiest" ] || stop "no port load figure printed"

echo "REPORT timer_port_load_pct $mean"
echo "REPORT timer_port_load_max_pct $busiest"
if awk -v load="$busiest" -v limit="$limit" 'BEGIN { exit !(load > limit) }'; then
  echo "FAIL $item busiest macro $busiest% above $limit%"
  exit 1
fi
echo "PORT LOAD PASS: mean $mean%, busiest $busiest%, limit $limit%"
