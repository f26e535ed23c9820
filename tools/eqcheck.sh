#!/usr/bin/env bash
set -euo pipefail
usage="usage: tools/eqcheck.sh [--through PLACED_NETLIST] [--stages DIR] LEVEL NETLIST OUT_DIR RTL_FILE..."
through=""
stages=""
while [ "${1:-}" = --through ] || [ "${1:-}" = --stages ]; do
  case $1 in
    --through) through=${2:?$usage} ;;
    --stages) stages=${2:?$usage} ;;
  esac
  shift 2
done
if [ $# -lt 4 ]; then
  echo "$usage" >&2
  exit 2
fi

level=$1
netlist=$2
out=$3
shift 3
rtl=("$@")
inputs=("$netlist")
if [ -n "$through" ]; then
  inputs+=("$through")
fi
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "EQUIVALENCE FAIL $level: $file does not exist"
    exit 1
  fi
done
if [ -n "$stages" ] && [ ! -f "$stages/hints.lec" ]; then
  echo "EQUIVALENCE FAIL $level: $stages holds no synthesis stages"
  exit 1
fi
chain="$through = $netlist"
netlist=$(realpath "$netlist")
if [ -n "$through" ]; then
  through=$(realpath "$through")
fi
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
wall=${EQCHECK_WALL_S:-3600}
memory=${EQCHECK_MEM_GB:-6}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

# LIBRARIES
# Slow corner, every flavour. The kit ships some of them compressed.
libraries=()
for group in SEQ INVBUF SIMPLE AO OA; do
  for flavour in RVT LVT SLVT; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2201*.lib* \
                "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib*; do
      [ -e "$file" ] || continue
      name=$(basename "$file" .gz)
      case $file in
        *.gz) zcat "$file" > "$out/in/$name" ;;
        *) cp "$file" "$out/in/$name" ;;
      esac
      libraries+=("in/$name")
    done
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64; do
  cp "$platform/lib/NLDM/$macro.lib" "$out/in/$macro.lib"
  libraries+=("in/$macro.lib")
done

# REFERENCE
boxes=()
clocks="['clk']"
crossing_keys=""
if [ "$level" = ibw_top ]; then
  boxes=(--blackbox ibw_part)
  clocks="['clk', 'ctl_clk']"
  crossing_keys="control_rule: off"
fi
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$out/$library")
done
if ! gatesyn ref --top "$level" "${lib_options[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${rtl[@]}" > "$out/ref.log" 2>&1; then
  tail -n 5 "$out/ref.log"
  echo "EQUIVALENCE FAIL $level: no reference was written"
  exit 1
fi

# NETLISTS
# Scan outputs are not compared, so they become plain wires of the copy. Tap,
# filler and decap cells have no logic and no Liberty of their own, so they go.
strip_netlist() {
  python3 - "$1" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);", "", text)
header_end = text.index(");")
header = re.sub(r"\bscan_out,\s*", "", text[:header_end])
header = re.sub(r",\s*scan_out\s*$", "", header)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
if count != 1 or "scan_out" in header:
    sys.exit("eqcheck.sh: no single scan_out port in the netlist")
open(sys.argv[2], "w").write(header + body)
PYTHON
}
strip_netlist "$netlist" "$out/in/net.v"
if [ -n "$through" ]; then
  strip_netlist "$through" "$out/in/placed.v"
fi

# The stages of synthesis lead the search from the RTL to the netlist's
# registers. Without them the search hangs on the budget: the placed
# partition passed in 37 s under 3,600 s, and found no relation in 744 s
# under 900 s.
rtl_keys=("golden_x: free" "coarse_cells: true")
if [ -n "$stages" ]; then
  cp -r "$stages" "$out/in/stages"
  rtl_keys+=("hints: ['in/stages']")
fi

# JOBS
# $1 job name, $2 golden, $3 candidate, then keys for this job alone
write_job() {
  local name=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - ['$golden', 'in/ref.v.boxes']"
    echo "  - ['$candidate', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "clock: $clocks"
    echo "constants: {scan_en: 0, test_mode: 0}"
    if [ -n "$crossing_keys" ]; then
      echo "$crossing_keys"
    fi
    printf '%s\n' "$@"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "budget_rss_gb: $memory"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
  } > "$out/$name.yaml"
}

# $1 job name, $2 what it proves; prints the verdict and returns 0 on a proof
run_job() {
  local name=$1 claim=$2 status=0
  (cd "$out" && /usr/bin/time -v eqcheck --config "$name.yaml" > "$name.run" 2> "$name.time") || status=$?
  echo "$claim:"
  grep -E 'Elapsed|Maximum resident' "$out/$name.time" || true
  grep -E 'Found difference for|Verdict' "$out/$name.run" || tail -n 5 "$out/$name.run"
  case $status in
    0) return 0 ;;
    1) failure="$claim: not equivalent" ;;
    2) failure="$claim: no answer within the budget" ;;
    *) failure="$claim: the checker stopped with exit $status" ;;
  esac
  return 1
}

# The clock stage copies each clock gate once for every cluster of its
# registers. Against the RTL, whose register names differ from the
# netlist's, the checker then finds no relation for the copies' latches.
# Between two netlists of one run the flops pair by name, so the routed
# netlist is proved against the placed one, and that one against the RTL.
failure=""
if [ -n "$through" ]; then
  write_job rtl in/ref.v in/placed.v "${rtl_keys[@]}"
  write_job netlist in/placed.v in/net.v
  if run_job rtl "RTL against the placed netlist" && run_job netlist "placed against the final netlist"; then
    echo "EQUIVALENCE PASS $level (RTL = $chain)"
    exit 0
  fi
else
  write_job rtl in/ref.v in/net.v "${rtl_keys[@]}"
  if run_job rtl "RTL against the netlist"; then
    echo "EQUIVALENCE PASS $level"
    exit 0
  fi
fi
echo "EQUIVALENCE FAIL $level: $failure"
exit 1
