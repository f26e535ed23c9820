#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: tools/eqcheck.sh LEVEL NETLIST OUT_DIR RTL_FILE..." >&2
  exit 2
fi

level=$1
netlist=$(realpath "$2")
out=$3
shift 3
rtl=("$@")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-2}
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

# CANDIDATE
# Scan outputs are not compared, so they become plain wires of the copy. Tap,
# filler and decap cells have no logic and no Liberty of their own, so they go.
python3 - "$netlist" "$out/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);", "", text)
header_end = text.index(");")
header = re.sub(r"\n\s*scan_out,", "", text[:header_end])
header = re.sub(r",\s*scan_out\s*$", "", header)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
if count != 1 or "scan_out" in header:
    sys.exit("eqcheck.sh: no single scan_out port in the netlist")
open(sys.argv[2], "w").write(header + body)
PYTHON

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "constants: {scan_en: 0, test_mode: 0}"
  if [ -n "$crossing_keys" ]; then
    echo "$crossing_keys"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "budget_rss_gb: $memory"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
status=0
/usr/bin/time -v eqcheck --config job.yaml > run.log 2> time.log || status=$?
grep -E 'Elapsed|Maximum resident' time.log || true
grep -E 'Found difference for|Verdict' run.log || tail -n 5 run.log
case $status in
  0) echo "EQUIVALENCE PASS $level" ;;
  1) echo "EQUIVALENCE FAIL $level: not equivalent" ;;
  2) echo "EQUIVALENCE FAIL $level: no answer within the budget" ;;
  *) echo "EQUIVALENCE FAIL $level: the checker stopped with exit $status" ;;
esac
exit $(( status == 0 ? 0 : 1 ))
