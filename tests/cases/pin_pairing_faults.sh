#!/bin/bash
# The pin pairing check must fail on an abstract with one east pin moved by one track and on one
# with that pin on another layer, and pass on the abstract itself.
set -uo pipefail
lef=${LEF:-build/dmma_tile/views/dmma_tile.lef}
pin=${PIN:-a_out_data[17]}
out=${OUT:-build/pin_pairing_faults}
tech=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
openroad="openroad -no_init -no_splash -exit -threads 1"
mkdir -p $out
[ -f "$lef" ] || { echo "missing $lef" >&2; exit 1; }

python3 tests/cases/bad_pin_lef.py "$lef" $tech "$pin" $out/track.lef || exit 1
python3 tests/cases/bad_pin_lef.py "$lef" $tech "$pin" $out/layer.lef --layer M5 || exit 1

status=0
for case in abstract track layer; do
  source=$out/$case.lef
  [ $case = abstract ] && source=$lef
  BLOCK=dmma_tile THREADS=1 LEF=$source REPORT=$out/$case.rpt $openroad flow/checks/pin_pairing.tcl > $out/$case.log 2>&1
  result=$?
  if [ ! -f $out/$case.rpt ]; then
    echo "$case: no report, see $out/$case.log"
    status=1
    continue
  fi
  expected=$([ $case = abstract ] && echo 0 || echo 1)
  if [ $result -ne $expected ] || { [ $expected -eq 1 ] && ! grep "^FAIL" $out/$case.rpt | grep -qF "$pin"; }; then
    echo "$case: check exited $result, expected $expected"
    status=1
  else
    echo "$case: check exited $result as expected"
  fi
  grep "pairs at\|^FAIL" $out/$case.rpt
done
exit $status
