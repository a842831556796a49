#!/bin/bash
set -uo pipefail
out=${OUT:-build/sta/views_vs_flat}
blocks=${BLOCKS:-dmma_tile dmma_core}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
sta="sta -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p $out

# the views rely on OpenSTA taking the early clock-to-output arc for min and derating it as a cell delay
status=0
if ! OUT=$out/early_arc $sta tests/views/early_arc.tcl > $out/early_arc.log 2>&1; then
  cat $out/early_arc.log >&2
  echo "early and late arcs: OpenSTA does not time them as the views need, see $out/early_arc.log" >&2
  status=1
fi

# the wrapper of the view first; for the core the core with the tiles' views next, and the flat
# netlist without the core's tie cells on tile inputs (open); then the flat netlist, which compares them
for block in $blocks; do
  for mode in $modes; do
    for corner in $corners; do
      name=$out/${block}_${mode}_$corner
      sides="view flat"
      if [ $block = dmma_core ]; then
        sides="view tiles open flat"
      fi
      for side in $sides; do
        if ! BLOCK=$block MODE=$mode CORNER=$corner SIDE=$side OUT=$out $sta flow/sta/views_vs_flat.tcl \
             > $name.$side.log 2>&1; then
          grep -v "^Warning" $name.$side.log | tail -n 22 >&2
          echo "$block $mode $corner: $side side failed, see $name.$side.log" >&2
          status=1
          break
        fi
        if [ $side = flat ]; then
          grep "^views_vs_flat" $name.flat.log
        fi
      done
    done
  done
done
exit $status
