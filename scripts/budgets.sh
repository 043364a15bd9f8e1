#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

stage=${1:-placed}
cores=${NUM_CORES:-3}
export PROJECT_DIR=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
case $stage in
  scan|floorplan|pins|taps|grid|global_place|placed|cts|route|final|signoff) ;;
  *) echo "usage: $0 [placed|cts|route|final|signoff]"; exit 2 ;;
esac
flow=${FLOW_BUILD:-build/flow}
out=${BUDGETS_OUT:-$PWD/build/budgets/$stage}
mkdir -p "$out"

passed=0
failed=0
# name status: adds up one script's closing line from its log
tally() {
  local log=$out/$1.log
  grep -E '^(pass|FAIL|note) ' "$log"
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [[ -z $closing ]]; then
    echo "FAIL  $1 stopped without a verdict (exit $2), see $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
    return
  fi
  read -r pass _ fail _ <<< "$closing"
  passed=$((passed + pass))
  failed=$((failed + fail))
  if (($2 != 0 && fail == 0)); then
    failed=$((failed + 1))
  fi
}

# cell budgets, each level from its own database
if [[ $stage == signoff ]]; then
  databases="$flow/pcs_lane/final.odb $flow/pcs_monitor/final.odb"
else
  databases="$flow/pcs_lane/$stage.odb $flow/pcs_monitor/$stage.odb"
fi
for script in slvt_share hold_buffers; do
  ODB=$databases openroad -no_init -exit scripts/$script.tcl > "$out/$script.log" 2>&1
  tally $script $?
done

# netlists and parasitics for the flat runs
# signoff leaves them under build/signoff/LEVEL. For a flow stage, each
# database gives its netlist and parasitics estimated from placement, or none
# with PARASITICS=none; ASAP7 has one RC set, so SS and FF share them.
if [[ $stage == signoff ]]; then
  top=build/signoff/pcs_monitor
  lane=build/signoff/pcs_lane
else
  top=$out/pcs_monitor
  lane=$out/pcs_lane
  parasitics=${PARASITICS:-estimated}
  cat > "$out/write_netlist.tcl" <<'EOF'
source flow/scripts/common.tcl
read_db $::env(DATABASE)
read_libraries SS
source $kit/setRC.tcl
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(FOLDER)/layout/final.v
if {$::env(PARASITICS) ne "none"} {
  estimate_parasitics -placement -spef_file $::env(FOLDER)/parasitics/estimated.spef
}
EOF
  for level in pcs_lane pcs_monitor; do
    folder=$out/$level
    rm -rf "$folder"
    mkdir -p "$folder/layout" "$folder/parasitics"
    if [[ ! -r $flow/$level/$stage.odb ]]; then
      continue
    fi
    LEVEL=$level DATABASE=$flow/$level/$stage.odb FOLDER=$folder PARASITICS=$parasitics \
      openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$folder/write.log" 2>&1 &
  done
  wait
  for level in pcs_lane pcs_monitor; do
    spef=$out/$level/parasitics/estimated.spef
    [[ -r $spef ]] || continue
    # Cell and net names hold slashes of the flattened hierarchy, so the
    # divider becomes one that no name holds.
    sed -i '0,/^\*DIVIDER \/$/s//*DIVIDER |/' "$spef"
    ln -sf estimated.spef "$out/$level/parasitics/SS.spef"
    ln -sf estimated.spef "$out/$level/parasitics/FF.spef"
  done
  if [[ $parasitics == none ]]; then
    echo "note  no parasitics: the flat runs time ideal wires"
  else
    echo "note  parasitics estimated from placement, not extracted"
  fi
fi

# flat runs, at most $cores at a time
flat=(clock_report)
for mode in func shift; do
  for corner in SS FF; do
    flat+=("flat_${mode}_$corner")
  done
done
for name in "${flat[@]}"; do
  while (($(jobs -r | wc -l) >= cores)); do
    wait -n
  done
  if [[ $name == clock_report ]]; then
    script=scripts/clock_report.tcl
    mode=func
    corner=SS
  else
    script=scripts/flat_timing.tcl
    read -r _ mode corner <<< "${name//_/ }"
  fi
  (
    MODE=$mode CORNER=$corner TOP=$top LANE=$lane OUT=$out sta -no_init -exit $script > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
  ) &
done
wait
for name in "${flat[@]}"; do
  tally "$name" "$(cat "$out/$name.status")"
done

echo "budgets on $stage: $passed passed, $failed failed"
((failed == 0))
