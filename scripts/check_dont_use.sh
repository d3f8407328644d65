#!/bin/bash
# fails when the netlist instantiates any of the named cells, e.g.
# bash scripts/check_dont_use.sh build/grade_150/flow/results/ihp-sg13g2/hermippe_demod/eco/6_final.v sg13g2_dlygate4sd3_1
set -o pipefail
netlist=$1
shift
test -s "$netlist" || { echo "check_dont_use: $netlist missing"; exit 1; }

cells=$(grep -cE '^\s*sg13g2_\w+\s' "$netlist")
if [ "$cells" -eq 0 ]; then
  echo "check_dont_use: no kit cell in $netlist"
  exit 1
fi

failures=0
for cell in "$@"; do
  count=$(grep -cE "^\s*$cell\s" "$netlist")
  if [ "$count" -eq 0 ]; then
    echo "ok   $cell not used"
  else
    echo "FAIL $cell used $count times"
    failures=$((failures + 1))
  fi
done
if [ $# -eq 0 ]; then
  echo "check_dont_use: the level bans no cell of its own, $cells cells read"
fi
if [ $failures -gt 0 ]; then
  echo "check_dont_use: $failures failed"
  exit 1
fi
echo "check_dont_use: all passed"
