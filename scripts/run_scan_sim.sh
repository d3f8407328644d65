#!/bin/bash
# an .odb argument replaces the newest database and the others go to the simulation, e.g. +swap=0,8
# (+break=C also opens one scan link of chain C in a copy of the netlist)
set -eo pipefail
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
results=build/flow/results/ihp-sg13g2/hermippe_demod/base
out=build/owncheck/scan
mkdir -p $out

database=
plusargs=()
break_chain=
for argument in "$@"; do
  case $argument in
    *.odb) database=$argument ;;
    +break=*) break_chain=${argument#+break=}; plusargs+=("$argument") ;;
    *) plusargs+=("$argument") ;;
  esac
done

# newest stage present
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f $results/$stage.odb ]; then
      database=$results/$stage.odb
      break
    fi
  done
fi
if [ -z "$database" ] || [ ! -f "$database" ]; then
  echo "no placed database in $results, run the flow through placement first"
  exit 1
fi

# netlist and chain trace
rm -f $out/netlist_break.v
SCAN_DATABASE=$database SCAN_OUT=$out SCAN_BREAK=$break_chain \
  openroad -no_init -exit scripts/write_scan_netlist.tcl > $out/trace.log 2>&1 \
  || { cat $out/trace.log; exit 1; }
grep -E '^(database|chain|scan flop)' $out/trace.log

netlist=$out/netlist.v
if [ -n "$break_chain" ]; then
  netlist=$out/netlist_break.v
  if [ ! -f $netlist ]; then
    echo "chain $break_chain was not traced, so no link was opened"
    exit 1
  fi
fi

# every flop goes through a delayed wrapper
wrapped='sg13g2_(s?dfrbpq?_[12])'
others=$(grep -oE '^\s+sg13g2_(df|sdf|dlh|dll)\w+' $netlist | awk '{print $1}' | sort -u \
  | grep -vxE "$wrapped" || true)
if [ -n "$others" ]; then
  echo "sequential cells without a delayed wrapper: $others"
  exit 1
fi
sed -E "s/^(\s+)$wrapped(\s)/\1owncheck_\2\3/" $netlist > $out/netlist_sim.v

iverilog -g2012 -DFUNCTIONAL -o $out/scan.vvp \
  tests/scan/scan_tb.sv \
  tests/scan/owncheck_flops.v \
  $out/netlist_sim.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

log=$out/run.log
if [ ${#plusargs[@]} -gt 0 ]; then
  log=$out/run_$(echo "${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_').log
fi
vvp -n $out/scan.vvp +chains=$out/chains.txt "${plusargs[@]}" | tee $log
