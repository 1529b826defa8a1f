#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_handover
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

python3 tests/unit/handover/handover_vectors.py --out "$build/vectors"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

set -- -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_handover \
  -v "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" -v "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir "$build/obj" "$@" \
  $rtl tests/unit/handover/tb_handover.sv > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj/Vtb_handover" +vectors="$build/vectors" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"

# the project simulator too, when the make include sets SIM
if [ -n "$SIM" ]; then
  $SIM "$@" $rtl tests/unit/handover/tb_handover.sv +vectors="$build/vectors" > "$build/sim.log" 2>&1 \
    || { cat "$build/sim.log"; exit 1; }
  grep "^BENCH PASS" "$build/sim.log" || { cat "$build/sim.log"; exit 1; }
fi

# A search gate that closes as soon as the engine idles must fail the run. The bad clock unit
# is made from the RTL by dropping the twiddle write from the gate's reasons and the hold.
mkdir -p "$build/idle_gate"
sed -e 's/ | twiddle_write;$/;/' -e "s/GATE_HOLD = 4'd15;/GATE_HOLD = 4'd1;/" rtl/rng_clocks.sv > "$build/idle_gate/rng_clocks.sv"
test "$(diff rtl/rng_clocks.sv "$build/idle_gate/rng_clocks.sv" | grep -c '^>')" = 2 \
  || { echo "the bad clock unit could not be made from rtl/rng_clocks.sv"; exit 1; }
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir "$build/idle_gate/obj" "$@" \
  $(echo $rtl | sed "s|rtl/rng_clocks.sv|$build/idle_gate/rng_clocks.sv|") tests/unit/handover/tb_handover.sv \
  > "$build/idle_gate/verilator.log" 2>&1 || { cat "$build/idle_gate/verilator.log"; exit 1; }
bad=$build/idle_gate/run.log
if "$build/idle_gate/obj/Vtb_handover" +vectors="$build/vectors" > "$bad" 2>&1; then
  cat "$bad"
  echo "the bench passed a search gate that closes when the engine idles"
  exit 1
fi
grep -q "^ERROR .*twiddle write presented while the search clock is stopped" "$bad" \
  || { cat "$bad"; echo "the gate check did not fire"; exit 1; }
echo "a search gate that closes when the engine idles is refused:"
grep -E "^ERROR|^BENCH|Fatal" "$bad"
