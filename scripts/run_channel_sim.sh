#!/bin/bash
# the bench's channel runs on the RTL from one build: clean_channels (cases clean_a and clean_b) and
# weak_surge, each with its own log
set -eo pipefail
cd "$(dirname "$0")/.."

source scripts/kit_models.sh
out=build/owncheck/channels
mkdir -p $out

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
bench=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' design.json)
cases=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' design.json)
for file in $rtl $bench $cases/clean_a/meta.hex $cases/clean_b/meta.hex $cases/weak_surge/meta.hex; do
  test -f $file || { echo "channel sim: $file missing"; exit 1; }
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module hermippe_demod_tb -o bench \
  --output-split 20000 --output-split-cfuncs 1000 \
  "${kit_models[@]}" \
  $rtl $bench \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
make -s -C $out/obj -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

status=0
for test in clean_channels weak_surge; do
  log=$out/$test.log
  $out/obj/bench +test=$test +cases=$cases +period_ns=7.518 > $log 2>&1 || true
  grep -E "ERROR|Assertion|^run " $log | head -40
  last=$(grep -v '^- ' $log | tail -1)
  echo "$log: $last"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
