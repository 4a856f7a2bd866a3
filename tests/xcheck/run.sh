#!/bin/sh
# ----------------------------------------------------------------------
# run.sh : four-state reset check of mpce under Icarus
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out_dir=${OUT_DIR:-$root/build/xcheck}
item=${XCHECK_ITEM:-xcheck}
mkdir -p "$out_dir"

# package first, then the units
sources="$rtl_dir/mpce_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/mpce_pkg\.sv$')"

# Icarus 13 has no concurrent assertions, so only immediate ones are built.
iverilog -g2012 -gsupported-assertions -o "$out_dir/xcheck.vvp" -s xcheck_tb \
  $sources \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v" \
  "$root/tb/models/fakeram_256x64.v" \
  "$root/tests/xcheck/xcheck_tb.sv" \
  > "$out_dir/iverilog.log" 2>&1 || { cat "$out_dir/iverilog.log"; exit 1; }

# both power-up orders
status=0
for order in core_first together; do
  log="$out_dir/xcheck_$order.log"
  # A run that does not finish is a failure, never a pass.
  rc=0
  timeout "${XCHECK_SECONDS:-300}" vvp -n "$out_dir/xcheck.vvp" "+$order" > "$log" 2>&1 || rc=$?
  echo "-- $order"
  if [ "$rc" -eq 124 ]; then
    echo "XCHECK FAIL time-out after ${XCHECK_SECONDS:-300} s" >> "$log"
  fi
  grep '^XCHECK' "$log"
  if [ "$rc" -eq 124 ] || ! grep -q -e '^XCHECK PASS$' -e '^XCHECK FAIL$' "$log"; then
    echo "XCHECK: no verdict in $log"
    exit 1
  fi
  if ! grep -q '^XCHECK PASS$' "$log" || grep -q '^XCHECK FAIL$' "$log"; then
    echo "FAIL $item power-up order $order, see $log"
    status=1
  fi
done
exit $status
