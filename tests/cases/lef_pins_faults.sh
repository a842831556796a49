#!/bin/bash
# The pin comparison of the release 1.2 abstract with release 1.1 must pass on the abstract itself and fail
# on copies with one pin moved by one track or put on another layer.
set -uo pipefail
start=${START:-build/dmma_core/views/dmma_core.lef}
lef=${LEF:-build/dmma_core_results/core/views/dmma_core.lef}
pin=${PIN:-res_data[5]}
out=${OUT:-build/lef_pins_faults}
tech=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
mkdir -p $out
for file in "$start" "$lef"; do
  [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
done

python3 tests/cases/bad_pin_lef.py "$lef" $tech "$pin" $out/track.lef || exit 1
python3 tests/cases/bad_pin_lef.py "$lef" $tech "$pin" $out/layer.lef --layer M4 || exit 1

status=0
for case in abstract track layer; do
  source=$out/$case.lef
  [ $case = abstract ] && source=$lef
  python3 flow/patched/lef_pins.py dmma_core "$start" $source > $out/$case.rpt 2>&1
  result=$?
  expected=$([ $case = abstract ] && echo 0 || echo 1)
  if [ $result -ne $expected ] || { [ $expected -eq 1 ] && ! grep "^FAIL" $out/$case.rpt | grep -qF "$pin:"; }; then
    echo "$case: check exited $result, expected $expected"
    status=1
  else
    echo "$case: check exited $result as expected"
  fi
  grep "^FAIL\|^lef_pins" $out/$case.rpt
done
exit $status
