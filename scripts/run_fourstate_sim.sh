#!/bin/bash
# extra arguments go to the simulation, e.g. +skip_reset=ring or +cycles=2000
set -eo pipefail
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
results=build/flow/results/ihp-sg13g2/hermippe_demod/base
out=build/owncheck/fourstate
mkdir -p $out

# this flow version writes the synthesized netlist as 1_2_yosys.v only
netlist=$results/1_synth.v
if [ ! -f $netlist ]; then
  netlist=$results/1_2_yosys.v
fi
if [ ! -f $netlist ]; then
  echo "no synthesized netlist in $results, run make synth first"
  exit 1
fi
echo "netlist $netlist"

# every flop goes through the delayed wrapper
# (flops and latches: df, sdf, dlh, dll; the dlygate delay cells are combinational)
others=$(grep -oE '^\s+sg13g2_(s?df|s?dl[hl])\w+' $netlist | awk '{print $1}' | sort -u \
  | grep -vx sg13g2_dfrbpq_1 || true)
if [ -n "$others" ]; then
  echo "sequential cells without a delayed wrapper: $others"
  exit 1
fi
sed -E 's/^(\s+)sg13g2_dfrbpq_1(\s)/\1owncheck_dfrbpq_1\2/' $netlist > $out/netlist.v

iverilog -g2012 -DFUNCTIONAL -o $out/fourstate.vvp \
  tests/fourstate/fourstate_tb.sv \
  tests/fourstate/owncheck_dfrbpq_1.v \
  $out/netlist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

log=$out/run.log
if [ $# -gt 0 ]; then
  log=$out/run_$(echo "$*" | tr -c 'A-Za-z0-9\n' '_').log
fi
vvp -n $out/fourstate.vvp "$@" | tee $log
