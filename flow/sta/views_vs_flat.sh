#!/bin/bash
set -uo pipefail
out=${OUT:-build/sta/views_vs_flat}
blocks=${BLOCKS:-dmma_tile dmma_core}
corners=${CORNERS:-SS TT FF}
sta="sta -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p $out

# the wrapper of the view first, then the flat netlist, which compares the two
status=0
for block in $blocks; do
  for corner in $corners; do
    name=$out/${block}_$corner
    for side in view flat; do
      if ! BLOCK=$block CORNER=$corner SIDE=$side OUT=$out $sta flow/sta/views_vs_flat.tcl > $name.$side.log 2>&1; then
        grep -v "^Warning" $name.$side.log | tail -n 22 >&2
        echo "$block $corner: $side side failed, see $name.$side.log" >&2
        status=1
        break
      fi
      if [ $side = flat ]; then
        grep "^views_vs_flat" $name.flat.log
      fi
    done
  done
done
exit $status
