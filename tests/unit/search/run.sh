#!/bin/sh
set -e
width=${1:-18}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_search/w$width
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -GW="$width" --top-module tb_butterfly -Mdir "$build/butterfly" \
  rtl/rng_search_compress.sv rtl/rng_butterfly.sv tests/unit/search/tb_butterfly.sv > "$build/butterfly.log" 2>&1 \
  || { cat "$build/butterfly.log"; exit 1; }
"$build/butterfly/Vtb_butterfly"

python3 tests/unit/search/search_vectors.py --width "$width" --out "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -GFFT_WIDTH="$width" --top-module tb_search -Mdir "$build/search" \
  -f tests/unit/search/files.f \
  "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/search.log" 2>&1 \
  || { cat "$build/search.log"; exit 1; }
"$build/search/Vtb_search" +vectors="$build"
