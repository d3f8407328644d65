#!/bin/bash
# the AP_OFF timing across clocks on the RTL of a design file (DESIGN, design.json by default) with
# Verilator; DSP_PERIOD_NS sets the clk_dsp period of the level (7.518 ns by default), and arguments are
# plusargs of the run, e.g. +resets=N, +writes=N, +late_edges=N, +narrow_samples=N or +narrow_ns=X
set -eo pipefail
cd "$(dirname "$0")/.."

source scripts/kit_models.sh
design=${DESIGN:-design.json}
out=${OWNCHECK_DIR:-build/owncheck}/ap_off_timing
period=${DSP_PERIOD_NS:-7.518}
mkdir -p $out

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)
for file in $rtl; do
  test -f $file || { echo "ap_off timing: $file missing"; exit 1; }
done

verilator --timing --timescale 1ns/1ps --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module ap_off_timing_tb -o bench \
  --output-split 20000 --output-split-cfuncs 1000 \
  "${kit_models[@]}" \
  $rtl tests/ap_off_timing/ap_off_timing_tb.sv \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
make -s -C $out/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

log=$out/run_${period}$(echo " $*" | tr -c 'A-Za-z0-9\n' '_' | sed 's/_*$//').log
status=0
$out/obj/bench +dsp_period_ns=$period "$@" > $log 2>&1 || status=$?
grep -E "^(ap_off timing|allowed|AP_OFF|rst_dsp_n|  first zero|FAIL)" $log || true
last=$(tail -n 20 $log | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -1)
echo "$log: ${last:-no result line}"
[ $status -eq 0 ] && [ -n "$last" ] && [[ $last == *" 0 failed" ]]
