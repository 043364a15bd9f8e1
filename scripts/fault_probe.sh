#!/bin/bash
# Fault probe of the top bench. It builds the bench with Verilator on the RTL and on
# copies of the RTL with one fault each, and runs the bench's run that is meant to
# catch that fault. It passes when the RTL passes every run named below and each
# faulty copy fails its run. The faults are one-line changes that once passed every
# run of the bench.
#
#   scripts/fault_probe.sh          THREADS (2) per build, three builds side by side;
#                                   BUILD_DIR (build/fault_probe); TB, another bench file
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/fault_probe}
threads=${THREADS:-2}
tb=${TB:-$root/tb/pcs_monitor_tb.sv}

# each fault: file, line, the text that it replaces, the replacement, the run that must catch it
faults=(
  "rtl/lane_watchdog.v|13|idle_cycles >= limit|idle_cycles > limit|rx_clk_stop"
  "rtl/histogram_engine.v|106|prior_bins[ram_address[3:0]]|prior_bins[ram_address[3:1]]|hist_race"
)

rm -rf "$build"
mkdir -p "$build"

# the bench's RTL files, in the order that design.json gives
mapfile -t rtl_files < <(python3 -c '
import json, sys
print("\n".join(f for f in json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
if [ "${#rtl_files[@]}" -eq 0 ]; then
  echo "FAIL: no RTL files read from design.json"
  exit 1
fi

# copy: the RTL, then the fault if one is given
make_copy() {
  local folder=$1 spec=$2
  mkdir -p "$folder/rtl"
  cp "$root"/rtl/*.v "$folder/rtl/"
  [ -z "$spec" ] && return 0
  IFS='|' read -r file line old new run <<< "$spec"
  python3 - "$folder/$file" "$line" "$old" "$new" <<'PY'
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if lines[line - 1].count(old) != 1:
    sys.exit(f"line {line} of {path} does not hold '{old}' once: {lines[line - 1].strip()}")
lines[line - 1] = lines[line - 1].replace(old, new)
open(path, "w").write("\n".join(lines))
PY
}

build_bench() {
  local folder=$1
  local sources=()
  for file in "${rtl_files[@]}"; do
    sources+=("$folder/$file")
  done
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module pcs_monitor_tb --Mdir "$folder/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I"$root/tb" \
    "$root/tests/faults/models.v" "$root/tests/eb_unit/kit_cells.v" "${sources[@]}" "$tb" \
    > "$folder/build.log" 2>&1
}

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL
run_bench() {
  local folder=$1 run=$2
  (cd "$root" && "$folder/obj/bench" +verilator+seed+1 +test="$run" +period_ns=0.941) > "$folder/$run.log" 2>&1
  grep -q "BENCH FAIL" "$folder/$run.log" && return 1
  [ "$(grep -v '^- \|^$' "$folder/$run.log" | grep -v 'Verilog \$finish' | tail -n 1)" = "BENCH PASS" ]
}

status=0
prepared=0
make_copy "$build/rtl_as_is" "" || status=1
for index in "${!faults[@]}"; do
  make_copy "$build/fault$index" "${faults[$index]}" || { echo "FAIL fault $index: it does not apply to the RTL"; status=1; }
done
[ "$status" -eq 0 ] || exit 1

pids=()
for folder in "$build/rtl_as_is" "$build"/fault*; do
  build_bench "$folder" & pids+=($!)
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || { echo "FAIL: a bench build failed, see $build/*/build.log"; status=1; }
done
[ "$status" -eq 0 ] || exit 1

caught=0
for index in "${!faults[@]}"; do
  IFS='|' read -r file line old new run <<< "${faults[$index]}"
  if run_bench "$build/rtl_as_is" "$run"; then
    echo "PASS run $run on the RTL as it is"
  else
    echo "FAIL run $run on the RTL as it is, see $build/rtl_as_is/$run.log"
    status=1
  fi
  if run_bench "$build/fault$index" "$run"; then
    echo "FAIL fault $index ($file line $line, '$old' to '$new') passes run $run"
    status=1
  else
    caught=$((caught + 1))
    echo "PASS fault $index ($file line $line, '$old' to '$new') fails run $run: $(grep -m 1 'ERROR' "$build/fault$index/$run.log" || echo 'no ERROR line')"
  fi
done

echo "$caught of ${#faults[@]} faults caught"
exit $status
