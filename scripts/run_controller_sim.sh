#!/bin/bash
# extra arguments go to the simulation, e.g. +violate=capture, +violate=test_mode or +violate=select;
# DSP_PERIOD_NS sets the clk_dsp period of the level (7.518 ns by default)
set -eo pipefail
cd "$(dirname "$0")/.."

cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=${OWNCHECK_DIR:-build/owncheck}/controller
period=+dsp_period_ns=${DSP_PERIOD_NS:-7.518}
mkdir -p $out

# specify blocks are left off, so every cell has zero delay
iverilog -g2012 -o $out/controller.vvp \
  tests/controller/controller_tb.sv \
  tests/controller/occ_monitor.sv \
  rtl/sync_2ff.sv \
  rtl/clock_gate.sv \
  rtl/clock_mux.sv \
  rtl/clock_controller.sv \
  $cells/sg13g2_stdcell.v \
  $cells/sg13g2_udp.v \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

log=$out/run.log
if [ $# -gt 0 ]; then
  log=$out/run_$(echo "$*" | tr -c 'A-Za-z0-9\n' '_').log
fi
if [ $# -gt 0 ]; then
  vvp -n $out/controller.vvp $period "$@" | tee $log
  exit
fi

# the protocol sweep, then the same sweep with a reset pulse in each capture
vvp -n $out/controller.vvp $period | tee $log
vvp -n $out/controller.vvp $period +reset_pulse | tee $out/run_reset_pulse.log
