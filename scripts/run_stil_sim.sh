#!/bin/bash
# --odb FILE and --stil FILE (or STIL_ODB and STIL_FILE) name the final database and the STIL file whose
# procedures drive its netlist. --seed N changes the loaded states, the capture inputs and the SRAM fill.
# DSP_PERIOD_NS sets the clk_dsp period of the level (7.518 ns by default), which the dsp capture pulses
# must follow.
set -eo pipefail

database=${STIL_ODB:-}
stil=${STIL_FILE:-}
seed=1
dsp_period=${DSP_PERIOD_NS:-7.518}
while [ $# -gt 0 ]; do
  case $1 in
    --odb) database=$2; shift ;;
    --stil) stil=$2; shift ;;
    --seed) seed=$2; shift ;;
    *) echo "unknown argument $1"; exit 1 ;;
  esac
  shift
done

[ -n "$database" ] && [ -f "$database" ] || { echo "database '$database' not found"; exit 1; }
[ -n "$stil" ] && [ -f "$stil" ] || { echo "STIL file '$stil' not found"; exit 1; }
database=$(realpath -s "$database")
stil=$(realpath -s "$stil")

cd "$(dirname "$0")/.."
source scripts/kit_models.sh
out=${OWNCHECK_DIR:-build/owncheck}/stil
rm -rf $out
mkdir -p $out
started=$SECONDS

# netlist of the database, every flop through a delayed wrapper
SCAN_DATABASE=$database SCAN_OUT=$out SCAN_BREAK= \
  openroad -no_init -exit scripts/write_scan_netlist.tcl > $out/netlist.log 2>&1 \
  || { cat $out/netlist.log; exit 1; }
wrapped='sg13g2_(s?dfrbpq?_[12])'
others=$(grep -oE '^\s+sg13g2_(df|sdf|dlh|dll)\w+' $out/netlist.v | awk '{print $1}' | sort -u \
  | grep -vxE "$wrapped" || true)
if [ -n "$others" ]; then
  echo "sequential cells without a delayed wrapper: $others"
  exit 1
fi
sed -E "s/^(\s+)$wrapped(\s)/\1owncheck_\2\3/" $out/netlist.v > $out/netlist_sim.v
echo "database $database"
echo "STIL file $stil"
echo "clk_dsp period $dsp_period ns"

# one STIL file: prediction by deposit, then the STIL-driven run of each domain, then the checks
simulate() {
  local dir=$1 file=$2
  shift 2
  mkdir -p $dir
  python3 tests/scan/stil_pattern.py prepare --stil $file --out $dir --netlist $out/netlist_sim.v \
    --design design.json --dsp-period $dsp_period --seed $seed --domains "$@" > $dir/prepare.log 2>&1 || { cat $dir/prepare.log; return 1; }
  iverilog -g2012 -DFUNCTIONAL -I $dir -o $dir/stil.vvp \
    tests/scan/stil_tb.sv \
    tests/owncheck_cells.v \
    $out/netlist_sim.v \
    "${kit_models[@]}" \
    > $dir/build.log 2>&1 || { grep -v sorry $dir/build.log | head -20; return 1; }

  local domain status=0
  local jobs=()
  for domain in "$@"; do
    vvp -n $dir/stil.vvp +out=$dir/$domain +memories=${prediction_fill:-$dir} $(cat $dir/$domain/predict.args) \
      +load=$dir/$domain/load.txt \
      +capture=$dir/$domain/capture.txt > $dir/$domain/predict.log 2>&1 &
    jobs+=($!)
  done
  for job in "${jobs[@]}"; do wait $job || status=1; done
  if [ $status -ne 0 ]; then
    tail -n 3 $dir/*/predict.log
    return 1
  fi

  python3 tests/scan/stil_pattern.py vectors --stil $file --out $dir --seed $seed --domains "$@" \
    > $dir/vectors.log 2>&1 || { cat $dir/vectors.log; return 1; }
  jobs=()
  for domain in "$@"; do
    vvp -n $dir/stil.vvp +out=$dir/$domain +memories=$dir +events=$dir/$domain/events.hex > $dir/$domain/run.log 2>&1 &
    jobs+=($!)
  done
  for job in "${jobs[@]}"; do wait $job || status=1; done
  if [ $status -ne 0 ]; then
    tail -n 3 $dir/*/run.log
    return 1
  fi
  python3 tests/scan/check_stil_sim.py --stil $file --out $dir --domains "$@"
}

status=0
simulate $out/final $stil dsp fec ring > $out/final.log 2>&1 || status=1
cat $out/final.log
echo "final: $((SECONDS - started)) s"

# wrong capture_dsp procedures, each of which must fail; the wait after the fall of scan_en takes its
# cycle count from the dsp period, so it is matched whatever the count
bad=$out/bad
mkdir -p $bad
dsp='/"capture_dsp" {/,/^  }/'
sed -e "$dsp s/Loop [0-9]* { V { } }/Loop 3 { V { } }/" $stil > $bad/scan_en_early.stil
sed -e "$dsp s/Loop [0-9]* { V { } }/Loop 10 { V { } } V { \"scan_en\" = 1; } Loop 10 { V { } } V { \"scan_en\" = 0; } Loop 20 { V { } }/" \
  $stil > $bad/scan_en_twice.stil
sed -e "$dsp s/\"test_occ_sel\" = 01;/\"test_occ_sel\" = 10;/" $stil > $bad/select_fec.stil
sed -e "$dsp s/\"functional_clocks\" = P00;/\"functional_clocks\" = PP0;/" $stil > $bad/fec_clock_in_dsp_table.stil
jobs=()
for file in $bad/*.stil; do
  name=$(basename $file .stil)
  if cmp -s $file $stil; then
    echo "bad procedure $name: the edit did not apply"
    status=1
    continue
  fi
  simulate $bad/$name $file dsp > $bad/$name.log 2>&1 &
  jobs+=("$!:$name")
done
for entry in "${jobs[@]}"; do
  name=${entry#*:}
  if wait ${entry%%:*}; then
    echo "bad procedure $name: passed, but must fail"
    status=1
  else
    echo "bad procedure $name: failed as it must"
  fi
  grep -E '^(FAIL|STIL error|check error|STIL capture)' $bad/$name.log | head -8 | sed 's/^/  /'
done

# prediction from another SRAM fill than the STIL-driven run, which must fail in the SRAM-fed flops
python3 tests/scan/stil_pattern.py prepare --stil $stil --out $bad/other_fill --netlist $out/netlist_sim.v \
  --design design.json --dsp-period $dsp_period --seed $((seed + 1)) --domains dsp > $bad/other_fill.log 2>&1 || { cat $bad/other_fill.log; exit 1; }
if prediction_fill=$bad/other_fill simulate $bad/other_fill_run $stil dsp > $bad/other_fill_run.log 2>&1; then
  echo "prediction from another SRAM fill: passed, but must fail"
  status=1
else
  echo "prediction from another SRAM fill: failed as it must"
fi
grep -E '^(FAIL|STIL error|check error)' $bad/other_fill_run.log | head -8 | sed 's/^/  /'

echo "STIL-driven capture simulation: $((SECONDS - started)) s"
exit $status
