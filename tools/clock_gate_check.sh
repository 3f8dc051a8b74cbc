#!/bin/bash
# Clock gate closing rules: assertions bound into the RTL under the testbench, in Poppy
set -u

# RTL_DIR can point at a modified copy of rtl/ to see the check fail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath "${RTL_DIR:-$root/rtl}")
work=${WORK_DIR:-$root/build/clock_gates}
threads=${THREADS:-4}
mkdir -p "$work"

fail() {
  echo "clock gate check: FAIL ($1)"
  exit 1
}

[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"

# file list: the RTL in the order of design.json, taken from rtl_dir, then the
# memory and cell models, the bench and the bound checks
python3 - "$root" "$rtl_dir" > "$work/files.f" <<'EOF' || fail "file list not made from design.json"
import json, os, sys
root, rtl_dir = sys.argv[1:3]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"]:
    path = os.path.join(rtl_dir, os.path.basename(name))
    if not os.path.isfile(path):
        sys.exit(f"no {path}")
    print(path)
for name in sorted(os.listdir(os.path.join(root, "models"))):
    if name.endswith(".v"):
        print(os.path.join(root, "models", name))
for name in design["bench"]["files"]:
    print(os.path.join(root, name))
print(os.path.join(root, "tests/clock_gates/clock_gate_checks.sv"))
EOF

# Each run must report every bound instance: 4 taps, 3 lanes, 8 banks and the update.
expected=16
failed=0
declare -A exercised

# runs: the plusargs of design.json, or CLOCK_GATE_RUNS, one run a line
runs=${CLOCK_GATE_RUNS:-$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")}
[ -n "$runs" ] || fail "no runs"

# the bench reads its vectors relative to the project root
cd "$root"
while read -r plusargs; do
  test=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/$test.log
  start=$(date +%s)
  timeout 1800 poppy sim -f "$work/files.f" --top srs_tracker_tb --seed 1 --threads "$threads" \
    $plusargs +period_ns=0.833 < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  summaries=$(grep -cE '^clock gate check [^ ]+: [0-9]+ checked, [0-9]+ held, [0-9]+ failures$' "$log")
  broken=$(grep -c 'clock gate rule broken' "$log")
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log" ||
     [ "$broken" -ne 0 ] || [ "$summaries" -ne $expected ]; then
    grep -m 20 -E 'clock gate rule broken|BENCH FAIL|[Ee]rror' "$log"
    echo "clock gate check: $test FAIL (simulator exit $status, $summaries of $expected summaries, $broken broken-rule lines, $seconds s, log $log)"
    failed=1
    continue
  fi
  echo "clock gate check: $test passed in $seconds s"

  # instances whose rule was put to the test in this run
  while read -r instance held; do
    if [ "$held" -gt 0 ]; then
      exercised[$instance]=1
    else
      : "${exercised[$instance]:=0}"
    fi
  done < <(awk '/^clock gate check [^ ]+: [0-9]+ checked, [0-9]+ held, [0-9]+ failures$/ { sub(/:$/, "", $4); print $4, $7 }' "$log")
done <<< "$runs"

[ $failed -eq 0 ] || fail "a run failed, logs in $work"

# A rule that no run put to the test would pass on any mutant.
[ ${#exercised[@]} -eq $expected ] || fail "${#exercised[@]} of $expected instances parsed"
for instance in "${!exercised[@]}"; do
  [ "${exercised[$instance]}" -eq 1 ] || fail "no run reached a cycle where $instance must hold its gate or residues"
done
echo "clock gate check: PASS ($expected instances, $(echo "$runs" | wc -l) runs, logs in $work)"
