#!/bin/bash
set -u
cd "$(dirname "$0")/.."

files=${1:-tb/ibw_tb.f}
shift || true
build=${TB_BUILD:-build/tb/verilator}
mkdir -p "$build"

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=sizes"
    "+test=headers"
    "+test=held_bank"
    "+test=requests"
    "+test=overflow"
    "+test=ecc"
    "+test=core_reset"
    "+test=ctl_reset"
    "+test=both_resets +verilator+rand+reset+2 +verilator+seed+5"
    "+test=mbist"
    "+test=line_rate"
  )
fi

# BUILD
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${TB_JOBS:-3}" \
       --top-module ibw_tb -Mdir "$build" -o ibw_tb -f "$files" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "build: $(( $(date +%s) - start )) s"

# RUNS
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g; s/[^A-Za-z0-9_=,.+-]/_/g')
  log="$build/$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/ibw_tb" $run +period_ns=0.64 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.2f s  %s\n' "$verdict" "$seconds" "$run"
  grep '^FIGURE' "$log" | sed 's/^/           /'
done
printf 'all runs: %.2f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
