#!/bin/bash
# arguments: a netlist (.v) or database (.odb) in place of the synthesized netlist, --tie-reset=PATTERN
# to tie RESET_B high on matching instances in a copy, and plusargs, e.g. +skip_reset=ring or +reset_at_zero;
# DSP_PERIOD_NS sets the clk_dsp period of the level (7.518 ns by default)
set -eo pipefail
cd "$(dirname "$0")/.."

source scripts/kit_models.sh
results=build/flow/results/ihp-sg13g2/hermippe_demod/base

source=
tie_reset=
plusargs=()
for argument in "$@"; do
  case $argument in
    *.v|*.odb) source=$argument ;;
    --tie-reset=*) tie_reset=${argument#--tie-reset=} ;;
    -*) echo "unknown option $argument"; exit 1 ;;
    *) plusargs+=("$argument") ;;
  esac
done

# this flow version writes the synthesized netlist as 1_2_yosys.v only
if [ -z "$source" ]; then
  source=$results/1_synth.v
  if [ ! -f $source ]; then
    source=$results/1_2_yosys.v
  fi
fi
if [ ! -f "$source" ]; then
  echo "no netlist $source"
  exit 1
fi

name=$(basename "$source")
reset_at_zero=
if [[ " ${plusargs[*]} " == *" +reset_at_zero "* ]]; then
  reset_at_zero=_reset_at_zero
fi
out=${OWNCHECK_DIR:-build/owncheck}/fourstate/${name%.*}${tie_reset:+_tied}$reset_at_zero
mkdir -p $out
echo "netlist $source"

# a database is written out without its physical-only cells
netlist=$out/netlist.v
rm -f $netlist
if [[ $source == *.odb ]]; then
  FOURSTATE_DATABASE=$source FOURSTATE_NETLIST=$netlist \
    openroad -no_init -exit tests/fourstate/write_netlist.tcl > $out/write.log 2>&1 \
    || { cat $out/write.log; exit 1; }
  grep '^database' $out/write.log
  if [ ! -s $netlist ]; then
    echo "no netlist written from $source"
    exit 1
  fi
else
  cp "$source" $netlist
fi

# reset pins tied off
if [ -n "$tie_reset" ]; then
  awk -v pattern="$tie_reset" '
    /^ *(sg13g2|RM)_[A-Za-z0-9_]+ / { instance = $2; sub(/^\\/, "", instance); inside = (instance ~ pattern) }
    inside && /\.RESET_B *\(/ { sub(/\.RESET_B *\([^)]*\)/, ".RESET_B(1'"'"'b1)"); print "tied " instance > "/dev/stderr" }
    { print }
    inside && /\);/ { inside = 0 }
  ' $netlist > $out/netlist_tied.v 2> $out/tied.txt
  if [ ! -s $out/tied.txt ]; then
    echo "no RESET_B pin of an instance matching $tie_reset"
    exit 1
  fi
  cat $out/tied.txt
  netlist=$out/netlist_tied.v
fi

# every flop, latch and clock gate of the kit goes through a delayed wrapper
sequential=$(awk '/^module/ { cell = $2 } /^[[:space:]]*ihp_(dff|latch)/ { print cell }' \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v | sort -u)
if [ -z "$sequential" ]; then
  echo "no sequential cells found in the kit model"
  exit 1
fi
wrapped=$(grep -oE '^module owncheck_\w+' tests/owncheck_cells.v | sed 's/^module owncheck_/sg13g2_/' | sort -u)
used=$(grep -oE '^\s+sg13g2_\w+' $netlist | awk '{print $1}' | sort -u)
others=$(comm -12 <(echo "$used") <(echo "$sequential") | comm -23 - <(echo "$wrapped"))
if [ -n "$others" ]; then
  echo "sequential cells without a delayed wrapper:" $others
  exit 1
fi
pattern=$(echo $wrapped | sed 's/sg13g2_//g; s/ /|/g')
sed -E "s/^(\s+)sg13g2_($pattern)(\s)/\1owncheck_\2\3/" $netlist > $out/netlist_sim.v
for cell in $(comm -12 <(echo "$used") <(echo "$sequential")); do
  echo "$cell: $(grep -cE "^\s+owncheck_${cell#sg13g2_}\s" $out/netlist_sim.v) wrapped"
done

iverilog -g2012 -DFUNCTIONAL -o $out/fourstate.vvp \
  tests/fourstate/fourstate_tb.sv \
  tests/owncheck_cells.v \
  $out/netlist_sim.v \
  "${kit_models[@]}" \
  > $out/build.log 2>&1 || { cat $out/build.log; exit 1; }

log=$out/run.log
if [ -n "$tie_reset" ] || [ ${#plusargs[@]} -gt 0 ]; then
  log=$out/run_$(echo "${tie_reset:+tie_$tie_reset} ${plusargs[*]}" | tr -c 'A-Za-z0-9\n' '_').log
fi
# with the chains stitched, scan_out carries chain data in func mode
if grep -qE '^\s+owncheck_s(df|dl)' $out/netlist_sim.v; then
  plusargs+=(+scan_out_data)
fi
vvp -n $out/fourstate.vvp +dsp_period_ns=${DSP_PERIOD_NS:-7.518} "${plusargs[@]}" | tee $log
