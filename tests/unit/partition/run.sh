#!/bin/sh
# =============================================================================
# run.sh : build and run the partition unit bench
# =============================================================================

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${PARTITION_BUILD:-$ROOT/build/partition/unit}

cd "$ROOT"
python3 tests/unit/partition/make_vectors.py

verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module partition_tb --Mdir "$BUILD" -o partition_tb \
  rtl/ulrx_pkg.sv rtl/ulrx_icg.sv rtl/ulrx_sram_256x128.sv rtl/ulrx_sram_256x64.sv \
  rtl/ulrx_part_cmul.sv rtl/ulrx_part_square.sv rtl/ulrx_part_divider.sv \
  rtl/ulrx_part_tile_store.sv rtl/ulrx_part_coef_bank.sv rtl/ulrx_part_correlator.sv \
  rtl/ulrx_part_equalizer.sv rtl/ulrx_part_result.sv rtl/ulrx_part_mbist.sv rtl/ulrx_part.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  tests/unit/partition/partition_tb.sv > "$BUILD.log" 2>&1 || { tail -30 "$BUILD.log"; exit 1; }

"$BUILD/partition_tb" | tee "$BUILD-functional.log"
grep -q '^PASS partition$' "$BUILD-functional.log"

# one stuck bit in macro B1 (fail bit 4) must be the only fail
"$BUILD/partition_tb" +bist_only +stuck_macro=u_tile_store.g_bank[1].g_macro[1] +stuck_bit=77 +stuck_value=1 +expect_fail=10 | tee "$BUILD-stuck.log"
grep -q '^PASS partition MBIST$' "$BUILD-stuck.log"

# the bench must fail on one altered soft symbol
mkdir -p "$BUILD-bad"
cp tests/cases/partition/*.hex "$BUILD-bad/"
sed -i '1000s/.$/0/;1000s/0$/1/' "$BUILD-bad/symbols.hex"
cmp -s tests/cases/partition/symbols.hex "$BUILD-bad/symbols.hex" && { echo "bad case not altered"; exit 1; }
"$BUILD/partition_tb" +cases="$BUILD-bad" > "$BUILD-bad.log"
grep -q '^FAIL partition' "$BUILD-bad.log"
grep '^ERROR symbol' "$BUILD-bad.log"
echo "PASS partition unit bench"
