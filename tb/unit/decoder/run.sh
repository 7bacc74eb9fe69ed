#!/bin/sh
# Decoder unit test: vectors from the reference model, Verilator run, exit status is the verdict
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/decoder/unit}
SEED=${SEED:-1}
JOBS=${JOBS:-30}
THREADS=${THREADS:-8}
mkdir -p "$OUT"
python3 "$ROOT/tb/unit/decoder/make_vectors.py" "$OUT/vectors" --seed "$SEED" --random-jobs "$JOBS" $CORRUPT > "$OUT/notes.log"
verilator --binary --timing --assert -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  -Mdir "$OUT/obj" --top-module tb_fec_decoder \
  "$ROOT/rtl/fec_pkg.sv" "$ROOT/rtl/macros/fakeregfile_128x64.sv" "$ROOT/rtl/common/fec_rf_128x64.sv" \
  "$ROOT"/rtl/fec_decoder/*.sv "$ROOT/tb/unit/decoder/tb_fec_decoder.sv" > "$OUT/build.log" 2>&1 \
  || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/obj/Vtb_fec_decoder" +vectors="$OUT/vectors" +verilator+rand+reset+2 +verilator+seed+"$SEED" | tee "$OUT/run.log"
grep -q "TEST PASSED" "$OUT/run.log"
