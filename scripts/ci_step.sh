#!/bin/bash
# Runs one named check, keeps its log under build/ci/, and records whether it passed.
set -uo pipefail
results=build/ci/results.txt
mkdir -p build/ci

if [[ "${1:-}" == "--summary" ]]; then
  passed=$(grep -c ' pass$' "$results" 2>/dev/null)
  failed=$(grep -c ' fail$' "$results" 2>/dev/null)
  cat "$results"
  echo "ci: ${passed:-0} passed, ${failed:-0} failed"
  [[ "${failed:-0}" -eq 0 && "${passed:-0}" -gt 0 ]]
  exit
fi

name=$1
shift
log=build/ci/$name.log
start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -n 5 "$log" | sed "s/^/[$name] /"
if [[ $status -eq 0 ]]; then
  echo "$name ${seconds}s pass" >>"$results"
else
  echo "$name ${seconds}s fail" >>"$results"
fi
exit $status
