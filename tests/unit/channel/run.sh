#!/bin/sh
# the project simulator runs too when SIM is set, as the make include sets it
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
package=${PACKAGE:-$root/rtl/rng_pkg.sv}
build=$root/build/unit_channel
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cases="fold track_t4b track_t2b late_epoch track_low"

python3 "$root/tests/unit/channel/channel_vectors.py" --package "$package" --out "$build/vectors"

cd "$root"
sed "s|^rtl/rng_pkg.sv$|$package|" tests/unit/channel/files.f > "$build/files.f"
set -- -f "$build/files.f" -DFUNCTIONAL --timescale 1ns/1ps \
  -v "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" -v "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  --top-module tb_channel

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/obj" "$@" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
for name in $cases; do
  "$build/obj/Vtb_channel" +vectors="$build/vectors" +name=$name
done

if [ -n "$SIM" ]; then
  for name in $cases; do
    $SIM "$@" +vectors="$build/vectors" +name=$name > "$build/sim_$name.log" 2>&1 || { cat "$build/sim_$name.log"; exit 1; }
    grep "checks" "$build/sim_$name.log"
  done
fi
