#!/bin/bash
# the extra bench (testbench and bound monitors) on the RTL with Verilator; arguments are the plusargs of one
# run, by default the configuration resend run. DESIGN names another design file, such as an ECO's, and
# DSP_PERIOD_NS the clk_dsp period of the level (7.518 ns by default).
set -eo pipefail
cd "$(dirname "$0")/.."

source scripts/kit_models.sh
design=${DESIGN:-design.json}
out=build/owncheck/monitors${DESIGN:+_$(basename $(dirname $design))}
mkdir -p $out

plusargs=("$@")
if [ ${#plusargs[@]} -eq 0 ]; then
  plusargs=(+test=config_resend +monitors)
fi

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)
bench=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' $design)
cases=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' $design)
# the design file's bench time precision (1 ps by default; 100 fs for level demod_150, whose half period
# of 3.3335 ns would round to 3.334 ns at 1 ps)
timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"].get("timescale") or "1ns/1ps")' $design)
monitors=$(dirname $bench)/demod_monitors.sv
for file in $rtl $bench $monitors; do
  test -f $file || { echo "monitor sims: $file missing"; exit 1; }
done

# kit models of the clock cells and the SRAM macros, as the sign-off bench uses them
verilator --timing --timescale $timescale -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module hermippe_demod_tb -o bench \
  --output-split 20000 --output-split-cfuncs 1000 \
  "${kit_models[@]}" \
  $rtl $bench $monitors \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
make -s -C $out/obj -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

log=$out/run_$(echo "${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_').log
$out/obj/bench "${plusargs[@]}" +cases=$cases +period_ns=${DSP_PERIOD_NS:-7.518} > $log 2>&1 || true
grep -E "ERROR|monitor|^run " $log | head -40
last=$(grep -v '^- ' $log | tail -1)
echo "$log: $last"
test "$last" = "BENCH PASS"
