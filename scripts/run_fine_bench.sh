#!/bin/bash
# the design's own bench, as the design file lists it, built with a time precision of 100 fs, so that
# clk_dsp runs at exactly its period when the half period is not a whole picosecond; DESIGN names the
# design file and arguments pick runs by name (all runs by default)
set -eo pipefail
cd "$(dirname "$0")/.."

source scripts/kit_models.sh
design=${DESIGN:-design.json}
out=${OWNCHECK_DIR:-build/owncheck}/fine_bench
mkdir -p $out

read_design() { python3 -c "import json, sys; design = json.load(open('$design')); $1" "${@:2}"; }
rtl=$(read_design 'print(" ".join(design["files"]))')
bench=$(read_design 'print(" ".join(design["bench"]["files"]))')
period=$(read_design 'print(next(c["period_ns"] for c in design["clocks"] if c["port"] == "clk_dsp"))')
for file in $rtl $bench; do
  test -f $file || { echo "fine bench: $file missing"; exit 1; }
done

verilator --timing --timescale-override 1ns/100fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
  --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module $(read_design 'print(design["bench"]["top"])') -o bench \
  --output-split 20000 --output-split-cfuncs 1000 \
  "${kit_models[@]}" $rtl $bench \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
make -s -C $out/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

# one line a run: its name and plusargs
read_design 'runs = design["bench"]["plusargs"]
runs = runs if isinstance(runs, dict) else {" ".join(a.lstrip("+") for a in r.split()): r for r in runs}
for name, arguments in runs.items():
    print(name.replace(" ", ",") + "\t" + arguments)' > $out/runs.txt
status=0
count=0
while IFS=$'\t' read -r name arguments; do
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then continue; fi
  log=$out/run_$(echo "$name" | tr -c 'A-Za-z0-9\n' '_').log
  $out/obj/bench +verilator+seed+1 $arguments +period_ns=$period > $log 2>&1 || true
  last=$(grep -v '^- ' $log | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    echo "pass $name ($(grep -m1 '^run ' $log))"
  else
    echo "FAIL $name: $last ($log)"
    status=1
  fi
  count=$((count + 1))
done < $out/runs.txt
if [ $count -eq 0 ]; then echo "fine bench: no run matched $*"; exit 1; fi
echo "fine bench: $count runs at clk_dsp $period ns, $([ $status -eq 0 ] && echo all passed || echo some failed)"
exit $status
