#!/bin/bash
# --odb FILE (or SCAN_ODB) names the database, else the newest stage present is taken. --stil FILE (or
# SCAN_STIL) names the STIL file whose chains are checked, else one is written from the same database.
# Other arguments go to the simulation, e.g. +swap=0,8 (+break=C also opens one scan link of chain C
# in a copy of the netlist). DSP_PERIOD_NS sets the clk_dsp period of the level (7.518 ns by default).
set -eo pipefail

database=${SCAN_ODB:-}
stil=${SCAN_STIL:-}
plusargs=()
break_chain=
while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift ;;
    --stil) stil=$2; shift ;;
    *.odb) database=$1 ;;
    +break=*) break_chain=${1#+break=}; plusargs+=("$1") ;;
    *) plusargs+=("$1") ;;
  esac
  shift
done

# a named input must exist
if [ -n "$database" ]; then
  [ -f "$database" ] || { echo "database $database not found"; exit 1; }
  database=$(realpath -s "$database")
fi
if [ -n "$stil" ]; then
  [ -f "$stil" ] || { echo "STIL file $stil not found"; exit 1; }
  stil=$(realpath -s "$stil")
fi

cd "$(dirname "$0")/.."
source scripts/kit_models.sh
results=build/flow/results/ihp-sg13g2/hermippe_demod
out=${OWNCHECK_DIR:-build/owncheck}/scan
mkdir -p $out

# newest stage present
if [ -z "$database" ]; then
  for stage in eco/6_final base/6_final base/5_route base/4_cts base/3_place; do
    if [ -f $results/$stage.odb ]; then
      database=$results/$stage.odb
      break
    fi
  done
fi
if [ -z "$database" ]; then
  echo "no placed database in $results, run the flow through placement first"
  exit 1
fi

# netlist and chain trace
rm -f $out/netlist_break.v
SCAN_DATABASE=$database SCAN_OUT=$out SCAN_BREAK=$break_chain \
  openroad -no_init -exit scripts/write_scan_netlist.tcl > $out/trace.log 2>&1 \
  || { cat $out/trace.log; exit 1; }
grep -E '^(database|chain|scan flop)' $out/trace.log

if [ -z "$stil" ]; then
  rm -rf $out/stil
  TEST_VIEW_ODB=$database TEST_VIEW_DIR=$out/stil \
    openroad -no_init -exit scripts/write_test_view.tcl > $out/test_view.log 2>&1 \
    || { cat $out/test_view.log; exit 1; }
  stil=$out/stil/hermippe_demod.stil
fi
echo "STIL file $stil"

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

# chains of the STIL file, checked against the netlist by the testbench
rm -f $out/stil_chains.txt $out/stil_cells.svh
python3 tests/scan/read_stil.py "$stil" $out/netlist_sim.v $out

iverilog -g2012 -DFUNCTIONAL -I $out -o $out/scan.vvp \
  tests/scan/scan_tb.sv \
  tests/owncheck_cells.v \
  $out/netlist_sim.v \
  "${kit_models[@]}" \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

log=$out/run.log
if [ ${#plusargs[@]} -gt 0 ]; then
  log=$out/run_$(echo "${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_').log
fi
vvp -n $out/scan.vvp +chains=$out/chains.txt +stil_chains=$out/stil_chains.txt +dsp_period_ns=${DSP_PERIOD_NS:-7.518} \
  "${plusargs[@]}" | tee $log
