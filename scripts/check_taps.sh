#!/bin/bash
# elaborates hermippe_demod with each EQ_TAPS from 1 to 6 in Verilator; 2 must elaborate
# and every other length must stop with the equalizer's message
set -o pipefail
cd "$(dirname "$0")/.."

source scripts/kit_models.sh

out=build/owncheck/taps
mkdir -p $out
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' ${DESIGN:-design.json})
status=0
for taps in 1 2 3 4 5 6; do
  log=$out/taps_$taps.log
  verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Werror-USERERROR -DFUNCTIONAL -GEQ_TAPS=$taps \
    --top-module hermippe_demod "${kit_models[@]}" $rtl > $log 2>&1
  result=$?
  refused=$(grep -c "EQ_TAPS is $taps, only 2 is supported" $log)
  if [ $taps -eq 2 ]; then
    expected="elaborates"
    [ $result -eq 0 ] && [ $refused -eq 0 ] && verdict=pass || verdict=FAIL
  else
    expected="refused"
    [ $result -ne 0 ] && [ $refused -gt 0 ] && verdict=pass || verdict=FAIL
  fi
  echo "taps: EQ_TAPS=$taps $expected, verilator exit $result: $verdict"
  [ $verdict = pass ] || status=1
done
[ $status -eq 0 ] && echo "taps: PASS" || echo "taps: FAIL"
exit $status
