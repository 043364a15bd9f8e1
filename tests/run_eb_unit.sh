#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/bench/eb_unit}
threads=${THREADS:-4}

passed=0
failed=0
mkdir -p "$build"

# the bench's sync_bit stands in for the RTL's, so that a synchronizer may resolve a late input
for depth in 6 8 12; do
  folder=$build/depth$depth
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -GEB_DEPTH=$depth -DWRITE_POINTER=dut.write_pointer --top-module elastic_buffer_tb \
      --Mdir "$folder/obj" -o bench \
      "$root/tests/eb_unit/kit_cells.v" "$root/tests/eb_unit/sync_bit.v" "$rtl/clock_gate.v" "$rtl/elastic_buffer.v" \
      "$root/tests/eb_unit/elastic_buffer_tb.sv" > "$folder/build.log" 2>&1; then
    echo "FAIL depth $depth: the bench does not build, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$folder/obj/bench" > "$folder/run.log" 2>&1
  grep -E "^(FAIL|first-read)|error at" "$folder/run.log" | head -40
  depth_passed=$(grep -c "^PASS" "$folder/run.log")
  depth_failed=$(grep -c "^FAIL" "$folder/run.log")
  if ! grep -q "passed, .* failed" "$folder/run.log"; then
    echo "FAIL depth $depth: the bench did not finish, see $folder/run.log"
    depth_failed=$((depth_failed + 1))
  fi
  echo "depth $depth: $depth_passed passed, $depth_failed failed"
  passed=$((passed + depth_passed))
  failed=$((failed + depth_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
