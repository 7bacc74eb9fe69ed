#!/bin/bash
# Unit testbenches of the clock, reset and register units (Icarus, four-state)
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/control}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD"

if [ ! -f "$CELLS" ]; then
  echo "FAIL: kit cell model $CELLS not found"
  exit 1
fi

status=0
for bench in tb_fec_clkrst tb_fec_regs; do
  iverilog -g2012 -o "$BUILD/$bench.vvp" -s "$bench" \
    "$ROOT/tb/unit/control/$bench.sv" \
    "$ROOT"/rtl/common/fec_sync.sv "$ROOT"/rtl/common/fec_clock_gate.sv \
    "$ROOT"/rtl/fec_clkrst/*.sv "$ROOT"/rtl/fec_regs/*.sv \
    "$CELLS" 2> >(grep -v "ifnone with an edge-sensitive path" >&2)
  timeout 120 vvp -n "$BUILD/$bench.vvp" > "$BUILD/$bench.log" || true
  if grep -q "^PASS $bench" "$BUILD/$bench.log" && ! grep -q "^FAIL" "$BUILD/$bench.log"; then
    grep "^PASS" "$BUILD/$bench.log"
  else
    grep "^FAIL" "$BUILD/$bench.log" | head -20 || echo "FAIL $bench: no result line"
    status=1
  fi
done
exit $status
