#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_fold_lane
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

set -- -f tests/unit/fold_lane/files.f -DFUNCTIONAL --timescale 1ns/1ps \
  -v "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" -v "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  --top-module tb_fold_lane

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/lane" "$@" \
  > "$build/lane.log" 2>&1 || { cat "$build/lane.log"; exit 1; }
"$build/lane/Vtb_fold_lane" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"

# the project simulator too, when the make include sets SIM
if [ -n "$SIM" ]; then
  $SIM "$@" > "$build/sim.log" 2>&1 || { cat "$build/sim.log"; exit 1; }
  grep "^BENCH PASS" "$build/sim.log" || { cat "$build/sim.log"; exit 1; }
fi

# A lane that drops the write of one update must fail the run. The error limit is raised so
# that the lane's own landing assertion and the bench's checks all report.
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/skip_write" \
  -DSKIP_ONE_WRITE "$@" > "$build/skip_write.log" 2>&1 || { cat "$build/skip_write.log"; exit 1; }
if "$build/skip_write/Vtb_fold_lane" +verilator+error+limit+1000 > "$build/skip_write_run.log" 2>&1; then
  cat "$build/skip_write_run.log"
  echo "the bench passed a lane that drops a write"
  exit 1
fi
bad=$build/skip_write_run.log
grep -q "Assertion failed in .*dut" "$bad" || { cat "$bad"; echo "the lane's landing assertion did not fire"; exit 1; }
grep -q "^ERROR .*no write of .* at read + 3" "$bad" || { cat "$bad"; echo "the write check did not fire"; exit 1; }
grep -q "^ERROR .*one write forced off: bin" "$bad" || { cat "$bad"; echo "the bank check did not fire"; exit 1; }
echo "a lane that drops one write is refused:"
grep -E "forced off|Assertion failed|^ERROR|^BENCH" "$bad"
