#!/bin/bash
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
build="${TILE_BUILD:-$root/build/tile_unit}"
cases="$root/tests/cases/tile"

fail() {
  echo "$1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

mkdir -p "$build"

verilator --cc --exe --build -j 3 --assert -sv -O2 \
  -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
  --top-module dmma_tile -I"$root/rtl" \
  --Mdir "$build/obj" -o tile_harness \
  "$root"/rtl/tile/*.v "$root/rtl/dmma_clock_gate.v" "$root/tb/models/ICGx2_ASAP7_75t_R.v" \
  "$here/tile_harness.cpp" > "$build/verilator.log" 2>&1 || fail "verilator build failed, see $build/verilator.log"

for file in directed random; do
  [ -f "$cases/$file.vec" ] || fail "missing $cases/$file.vec"
done

"$build/obj/tile_harness" "$cases/directed.vec" "$cases/random.vec" > "$build/result.log" 2>&1
status=$?
grep -v "passed, .* failed" "$build/result.log" | head -20 >&2
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/result.log" | tail -1)
[ -n "$summary" ] || fail "the harness stopped without a summary (status $status)"
echo "$summary"
[ "$status" -eq 0 ] && [[ "$summary" == *" 0 failed" ]]
