#!/bin/bash
# Scan shift through every chain of a netlist, in Poppy with the kit's cell models
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: $0 NETLIST" >&2
  exit 2
fi

fail() {
  echo "scan shift: FAIL ($1)"
  exit 1
}

[ -f "$1" ] || fail "no netlist $1"
netlist=$(realpath "$1")
work=${WORK_DIR:-$root/build/scan}
threads=${THREADS:-4}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# chains from the netlist
rm -f "$work/lengths.txt"
python3 "$root/scripts/scan_chains.py" "$netlist" --lengths "$work/lengths.txt" | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains not traced, log $work/chains.log"

# cell models for each threshold voltage
# The kit models only the _R cells. The copies for _L and _SL are renamed and
# lose the sequential primitives, which the _R files already define, and every
# module that the project models itself (the clock gate).
kit_files=$(ls "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v) || fail "no cell models in $kit_models"
project_modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root"/models/*.v | tr '\n' ' ')
rm -rf "$work/cells"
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

# file list
{
  echo "$netlist"
  echo "$root/tests/scan/scan_shift_tb.sv"
  ls "$root"/models/*.v
  echo "$kit_files"
  ls "$work"/cells/*.v
} > "$work/files.f"

# shift
timeout 900 poppy sim -f "$work/files.f" --top scan_shift_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  -nospecify --timescale 1ns/1ps +chains="$work/lengths.txt" +seed=1 > "$work/shift.log" 2>&1
status=$?

last=$(grep -v '^[[:space:]]*$' "$work/shift.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN SHIFT PASS" ]; then
  tail -n 20 "$work/shift.log"
  fail "simulator exit $status, log $work/shift.log"
fi
grep -A 8 '^chain  length' "$work/shift.log"
echo "scan shift: PASS (log $work/shift.log)"
