#!/bin/bash
# the bench's clean_taps3 run on the RTL elaborated with EQ_TAPS 3, against the three-tap model's vectors
set -eo pipefail
cd "$(dirname "$0")/.."

source scripts/kit_models.sh
out=build/owncheck/taps3
mkdir -p $out

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
bench=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' design.json)
cases=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' design.json)
for file in $rtl $bench $cases/clean_taps3/meta.hex; do
  test -f $file || { echo "taps3 sim: $file missing"; exit 1; }
done

# the top level with its EQ_TAPS default set to 3
top=rtl/hermippe_demod.sv
sed 's/parameter int EQ_TAPS = 2$/parameter int EQ_TAPS = 3/' $top > $out/hermippe_demod.sv
grep -q "parameter int EQ_TAPS = 3$" $out/hermippe_demod.sv || { echo "taps3 sim: EQ_TAPS default not found in $top"; exit 1; }
rtl=$(echo $rtl | sed "s|$top|$out/hermippe_demod.sv|")

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module hermippe_demod_tb -o bench \
  --output-split 20000 --output-split-cfuncs 1000 \
  "${kit_models[@]}" \
  $rtl $bench \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
make -s -C $out/obj -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

log=$out/run.log
$out/obj/bench +test=clean_taps3 +cases=$cases +period_ns=7.518 > $log 2>&1 || true
grep -E "ERROR|Assertion|^run " $log | head -40
last=$(grep -v '^- ' $log | tail -1)
echo "$log: $last"
test "$last" = "BENCH PASS"
