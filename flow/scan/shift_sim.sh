#!/bin/bash
set -euo pipefail
block=${BLOCK:-dmma_tile}
stage=${SCAN_STAGE:-6_final}
database=build/$block/$stage.odb
out=${SCAN_OUT:-build/$block/scan}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
openroad="openroad -no_init -no_splash -exit -threads 1"
mkdir -p $out

# placed netlist and the chain lengths
BLOCK=$block SCAN_DB=$database SCAN_OUT=$out $openroad -log $out/netlist.log flow/scan/netlist.tcl > /dev/null

# The kit has simulation models of the RVT cells only, so the other threshold voltages take the RVT
# models. Every scan flop size takes the SDFHx1 model, whose delayed output lets a flop behind a
# clock gate take the old value of an ungated neighbour.
sed -E 's/^( +)SDFHx[0-9]+_ASAP7_75t_[A-Z]+ /\1SDFHx1_ASAP7_75t_R /; s/^( +)ICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+ /\1ICGx4_ASAP7_75t_R /; s/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' \
  $out/$block.v > $out/${block}_sim.v

# tiles of the core pass their chains straight through
models=()
defines=(-DDESIGN=$block -DSCAN_WIDTH=4)
if [ "$block" = dmma_core ]; then
  mkdir -p $out/tile
  BLOCK=dmma_tile SCAN_DB=build/dmma_tile/$stage.odb SCAN_OUT=$out/tile $openroad -log $out/tile_netlist.log \
    flow/scan/netlist.tcl > /dev/null
  awk '/^module /, /;$/ {print; next} /^ *(input|output) / {print} /^ *wire / {exit}' $out/tile/dmma_tile.v > $out/dmma_tile_stub.v
  echo "  assign scan_out = scan_in;" >> $out/dmma_tile_stub.v
  echo "endmodule" >> $out/dmma_tile_stub.v
  models=($out/dmma_tile_stub.v tb/models/fakeram_256x64.v)
  defines=(-DDESIGN=$block -DSCAN_WIDTH=40 -DHCLK)
fi

echo "+timescale+1ns/1ps" > $out/shift.cmd
iverilog -c $out/shift.cmd -g2012 -s scan_shift_tb -o $out/shift.vvp "${defines[@]}" "-DCHAIN_FILE=\"$out/chains.txt\"" \
  tests/scan/scan_shift_tb.sv $out/${block}_sim.v "${models[@]}" flow/power/models/SDFHx1_ASAP7_75t_R.v \
  tb/models/ICGx2_ASAP7_75t_R.v tb/models/ICGx4_ASAP7_75t_R.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/empty.v > $out/iverilog.log 2>&1
vvp -n $out/shift.vvp > $out/shift.log || true
grep -E "^chain .* FAIL$|: cycle " $out/shift.log | head -20 || true
result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" $out/shift.log) || { tail -20 $out/shift.log >&2; exit 1; }
echo "$block: $result"
expected=$(wc -l < $out/chains.txt)
[ "$result" = "$expected passed, 0 failed" ]
