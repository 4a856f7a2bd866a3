#!/bin/sh
# ----------------------------------------------------------------------
# run.sh : scan shift simulation of the final netlist
# ----------------------------------------------------------------------

# Run from anywhere. MPCE_NETLIST names the netlist (the flow's 6_final.v
# by default, or the final.v that signoff writes). SCAN_SIMULATOR=icarus
# gives a four-state run, about fifteen minutes for each reset level.

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${MPCE_NETLIST:-$root/build/flow/results/asap7/mpce/base/6_final.v}
out_dir=${MPCE_CHECK_DIR:-$root/build/scan_sim}
simulator=${SCAN_SIMULATOR:-verilator}
seconds=${SCAN_SECONDS:-3600}
prefix=${SCAN_ITEM_PREFIX:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"

# A check that cannot run names no item, so it is never taken as pending.
stop() {
  echo "SCAN CHECK FAIL: $1"
  exit 1
}

[ -f "$netlist" ] || stop "no netlist $netlist"

# ---- models ----------------------------------------------------------

# The kit's sequential file is left out, so its UDP flops and clock gate
# cannot stand in for the project's models of the same names.
models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v
$cells/asap7sc7p5t_OA_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/empty.v
$root/tests/scan/SDFHx1_ASAP7_75t_R.v
$root/tb/models/ICGx1_ASAP7_75t_R.v
$root/tb/models/fakeram_256x64.v"

# ---- chains ----------------------------------------------------------

model_args=$(for model in $models; do printf -- '--model %s ' "$model"; done)
python3 "$root/tests/scan/trace_chains.py" "$netlist" "$out_dir" $model_args \
  > "$out_dir/trace.log" 2>&1
cat "$out_dir/trace.log"
if ! grep -q "^PASS ${prefix}scan_chains" "$out_dir/trace.log"; then
  grep -q "^FAIL ${prefix}scan_chains" "$out_dir/trace.log" || stop "chain trace did not finish"
  echo "SCAN CHECK FAIL"
  exit 1
fi

# ---- build -----------------------------------------------------------

sources="$root/tests/scan/scan_tb.sv $netlist $out_dir/flavours.v $models"
start=$(date +%s)
case $simulator in
  verilator)
    # Flops start from random values, because a two-state simulator has
    # no X to show a chain that is not yet filled. The C++ is built
    # without optimization, because the shift itself takes seconds.
    verilator --binary --timing -j 4 --Mdir "$out_dir/obj_dir" --top-module scan_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
      -I"$out_dir" $sources > "$out_dir/build.log" 2>&1 \
      || { tail -20 "$out_dir/build.log"; stop "verilator build"; }
    run="$out_dir/obj_dir/Vscan_tb +verilator+rand+reset+2 +verilator+seed+7"
    ;;
  icarus)
    iverilog -g2012 -o "$out_dir/scan.vvp" -s scan_tb -I"$out_dir" $sources \
      > "$out_dir/build.log" 2>&1 \
      || { tail -20 "$out_dir/build.log"; stop "iverilog build"; }
    run="vvp -n $out_dir/scan.vvp"
    ;;
  *)
    stop "unknown simulator $simulator"
    ;;
esac
echo "INFO built with $simulator in $(( $(date +%s) - start )) s"

# ---- shift -----------------------------------------------------------

# once with the resets released and once with both held asserted
failed=0
for reset in released asserted; do
  log="$out_dir/shift_$reset.log"
  plusargs=""
  [ "$reset" = asserted ] && plusargs="+reset_asserted"
  start=$(date +%s)
  rc=0
  timeout "$seconds" $run $plusargs > "$log" 2>&1 || rc=$?
  grep '^SCAN' "$log"
  echo "INFO resets $reset, $(( $(date +%s) - start )) s"
  [ "$rc" -eq 124 ] && stop "time-out after $seconds s, resets $reset"
  grep -q '^SCAN TIME-OUT' "$log" && stop "time-out in simulated time, resets $reset"
  comparisons=$(sed -n 's/^SCAN \([0-9]*\) comparisons$/\1/p' "$log")
  if grep -q '^SCAN PASS$' "$log"; then
    echo "PASS ${prefix}scan_shift         resets $reset, $comparisons comparisons"
  elif grep -q '^SCAN FAIL$' "$log"; then
    echo "FAIL ${prefix}scan_shift         resets $reset, mismatches in $comparisons comparisons"
    failed=1
  else
    stop "no verdict from the simulation, resets $reset"
  fi
done

[ "$failed" -eq 0 ] || { echo "SCAN CHECK FAIL"; exit 1; }
echo "SCAN CHECK PASS"
