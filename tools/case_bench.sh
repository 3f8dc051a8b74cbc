#!/bin/bash
# A case bench of tests/NAME in Poppy, on an RTL folder or on a netlist
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 NAME RTL_DIR|NETLIST [+PLUSARG ...]"
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
name=$1
source_path=$2
shift 2
case $name in
  *[!a-z0-9_]*|"") echo "$usage" >&2; exit 2 ;;
esac
for plusarg in "$@"; do
  case $plusarg in
    +*) ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

label=${name//_/ }

fail() {
  echo "$label: FAIL ($1)"
  exit 1
}

# The bench modules, design.json and the SRAM models come from the project,
# which is the folder above this script unless PROJECT_DIR names another.
project=${PROJECT_DIR:-$root}
bench_dir=${BENCH_DIR:-$root}
work=${WORK_DIR:-$bench_dir/build/$name}
threads=${THREADS:-4}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=$bench_dir/tests/$name/${name}_tb.sv
[ -f "$project/design.json" ] || fail "no design.json in $project; set PROJECT_DIR"
[ -f "$bench" ] || fail "no bench $bench; set BENCH_DIR"
rm -rf "$work"
mkdir -p "$work"
bench_files="$project/tb/ahb_master.sv $project/tb/context_model.sv $project/tb/result_monitor.sv $project/tb/stream_source.sv
$bench"

# design files
if [ -d "$source_path" ]; then
  rtl_dir=$(realpath "$source_path")
  python3 - "$project/design.json" "$rtl_dir" > "$work/design.f" <<'EOF' || fail "RTL files of design.json not all in $rtl_dir"
import json, os, sys
design, folder = sys.argv[1:]
for name in json.load(open(design))["files"]:
    path = os.path.join(folder, os.path.basename(name))
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
  netlist_options=""
elif [ -f "$source_path" ]; then
  netlist=$(realpath "$source_path")

  # cell models for each threshold voltage
  # The kit models only the _R cells. The copies for _L and _SL are renamed and
  # lose the sequential primitives, which the _R files already define, and
  # every module that the project models itself (the clock gate).
  kit_files=$(ls "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v) || fail "no cell models in $kit_models"
  project_modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$project"/models/*.v | tr '\n' ' ')
  mkdir -p "$work/cells"
  for suffix in L SL; do
    for file in $kit_files; do
      copy=$work/cells/$(basename "$file" .v | sed "s/_RVT_/_${suffix}VT_/").v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${suffix}/g" "$file" |
        awk -v skip="$project_modules" '
          BEGIN { split(skip, names, " "); for (i in names) drop[names[i]] = 1 }
          /^primitive / { hidden = 1 }
          /^module / { name = $2; sub(/[ (;].*/, "", name); if (name in drop) hidden = 1 }
          !hidden { print }
          /^endprimitive/ || /^endmodule/ { hidden = 0 }
        ' > "$copy"
    done
  done
  { echo "$netlist"; echo "$kit_files"; ls "$work"/cells/*.v; } > "$work/design.f"
  netlist_options="-nospecify --timescale 1ns/1ps"
else
  fail "no RTL folder or netlist $source_path"
fi

# file list
{
  cat "$work/design.f"
  ls "$project"/models/*.v
  echo "$bench_files"
} > "$work/files.f"

# run
start=$(date +%s.%N)
# shellcheck disable=SC2086
timeout 3600 poppy sim -f "$work/files.f" --top ${name}_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" $netlist_options "$@" +period_ns=0.833 > "$work/sim.log" 2>&1
status=$?
seconds=$(python3 -c "import sys; print(f\"{float(sys.argv[2]) - float(sys.argv[1]):.1f}\")" "$start" "$(date +%s.%N)")

last=$(grep -v '^[[:space:]]*$' "$work/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  reason=$(grep 'BENCH FAIL' "$work/sim.log" | tail -n 1)
  fail "${reason:-simulator exit $status}, ${seconds} s, log $work/sim.log"
fi
grep "^FIGURE ${name}_cases" "$work/sim.log" || fail "no FIGURE line, log $work/sim.log"
echo "$label: PASS (${seconds} s, log $work/sim.log)"
