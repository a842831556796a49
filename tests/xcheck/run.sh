#!/bin/sh
# four-state check of the control outputs of dmma_core after reset (Icarus)
cd "$(dirname "$0")/../.." || exit 1
BUILD=${BUILD:-build/xcheck}
mkdir -p "$BUILD"

if ! iverilog -g2012 -o "$BUILD/xcheck" -I rtl -s xcheck_tb \
    tests/xcheck/xcheck_tb.v rtl/*.v rtl/tile/*.v rtl/core/*.v tb/models/*.v > "$BUILD/compile.log" 2>&1; then
  cat "$BUILD/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n "$BUILD/xcheck" > "$BUILD/xcheck.log" 2>&1
cat "$BUILD/xcheck.log"
grep -q "^5 passed, 0 failed$" "$BUILD/xcheck.log"
