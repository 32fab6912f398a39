#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
build=build/rtl_common/ring_unit
mkdir -p build/rtl_common
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module lmr_ring_station_tb -Mdir "$build" \
    tests/unit/ring/lmr_ring_station_tb.sv rtl/lmr_ring_station.sv rtl/lmr_handshake_receiver.sv rtl/lmr_sync.sv \
    rtl/lmr_reset_sync.sv > "$build.log" 2>&1; then
  echo "build failed, see $build.log"
  exit 1
fi
status=0
for run in "+seed=1" "+seed=2 +clk_ps=10013" "+seed=3" "+seed=4 +clk_ps=10013"; do
  echo "run $run"
  "$build/Vlmr_ring_station_tb" $run | grep -v '^-' | tee "$build.run.log"
  grep -q '^TEST PASS' "$build.run.log" || status=1
done
exit $status
