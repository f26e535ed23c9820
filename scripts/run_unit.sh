#!/bin/bash
set -u
cd "$(dirname "$0")/.."

benches=(unit_writer unit_ingress unit_part unit_control)
seed=${UNIT_SEED:-1}
time_limit=${UNIT_TIME_LIMIT:-60}

# FAULTS
# One deliberate bug per bench, applied to a copy of one RTL file. Every
# faulted bench must fail.
declare -A fault_file fault_edit fault_note
fault_file[unit_writer]=rtl/writer_free_list.sv
fault_edit[unit_writer]='s/eligible_flag\[4\*b + w\] && !popped\[b\];/eligible_flag[4*b + w];/'
fault_note[unit_writer]="previous-bank exclusion removed"
fault_file[unit_ingress]=rtl/ingress_header.sv
fault_edit[unit_ingress]="s/word_twice\[{1'b0, lane, 6'd0}/word_twice[{1'b0, lane + 3'd1, 6'd0}/"
fault_note[unit_ingress]="header lane rotation off by one"
fault_file[unit_part]=rtl/part_read.sv
fault_edit[unit_part]="s/syndrome_3        <= parity ^ data_2\[575:512\];/syndrome_3        <= parity ^ data_2[575:512] ^ 64'h20;/"
fault_note[unit_part]="correction syndrome bit 5 of lane 0 inverted"
fault_file[unit_control]=rtl/top_regs.sv
fault_edit[unit_control]="s/assign decode_error = !(top_hit || part_hit)/assign decode_error = 1'b0/"
fault_note[unit_control]="SLVERR decode of unmapped addresses removed"

faults=0
if [ "${1:-}" = --faults ]; then
  faults=1
  shift
fi
if [ $# -gt 0 ]; then
  benches=("$@")
fi

# Builds and runs one bench, and sets verdict, reason and both times.
run_bench() {
  local name=$1 list=$2 dir=$3
  local start log status
  mkdir -p "$dir"
  reason=""

  start=$(date +%s.%N)
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
         --top-module "$name" -Mdir "$dir" -o "$name" -f "$list" > "$dir/build.log" 2>&1; then
    reason="build error, see $dir/build.log"
  fi
  build_seconds=$(echo "$(date +%s.%N) - $start" | bc)

  run_seconds=0
  if [ -z "$reason" ]; then
    log=$dir/run.log
    start=$(date +%s.%N)
    timeout "$time_limit" "$dir/$name" +verilator+seed+"$seed" +seed="$seed" +verilator+error+limit+20 \
      > "$log" 2>&1
    status=$?
    run_seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ $status -eq 124 ]; then
      reason="time-out after $time_limit s"
    elif grep -q '^BENCH FAIL' "$log"; then
      reason=$(grep -m 1 '^BENCH FAIL' "$log")
    elif grep -q '%Error' "$log"; then
      reason=$(grep -m 1 '%Error' "$log" | cut -c 1-120)
    elif [ $status -ne 0 ]; then
      reason="exit status $status"
    elif ! grep -q '^BENCH PASS' "$log"; then
      reason="no verdict"
    fi
  fi

  if [ -z "$reason" ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
}

# BENCHES
if [ $faults -eq 0 ]; then
  passed=0
  failed=0
  for name in "${benches[@]}"; do
    list=tb/unit/$name.f
    if [ ! -f "$list" ]; then
      verdict=FAIL
      reason="no file list $list"
      build_seconds=0
      run_seconds=0
    else
      run_bench "$name" "$list" "build/unit/$name"
    fi
    if [ $verdict = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    printf '%-4s %-13s build %5.1f s  run %5.2f s  %s\n' "$verdict" "$name" "$build_seconds" "$run_seconds" "$reason"
  done
  echo "unit: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# FAULT RUNS
caught=0
missed=0
for name in "${benches[@]}"; do
  source_file=${fault_file[$name]:-}
  dir=build/unit/faults/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  copy=$dir/$(basename "$source_file")
  if [ -z "$source_file" ] || [ ! -f "$source_file" ]; then
    echo "MISS $name: no fault defined"
    missed=$((missed + 1))
    continue
  fi

  cp "$source_file" "$copy"
  sed -i "${fault_edit[$name]}" "$copy"
  if cmp -s "$source_file" "$copy"; then
    echo "MISS $name: the fault did not apply to $source_file"
    missed=$((missed + 1))
    continue
  fi
  sed "s|^$source_file\$|$copy|" "tb/unit/$name.f" > "$dir/files.f"

  run_bench "$name" "$dir/files.f" "$dir/obj"
  if [ $verdict = FAIL ] && [[ $reason != build* ]]; then
    result=CAUGHT
    caught=$((caught + 1))
  else
    result=MISS
    missed=$((missed + 1))
  fi
  printf '%-6s %-13s %s: %s\n' "$result" "$name" "${fault_note[$name]}" "${reason:-bench passed}"
done
echo "faults: $caught caught, $missed missed"
[ $missed -eq 0 ]
