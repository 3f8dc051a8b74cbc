#!/bin/bash
# Low-PAPR table write against a pass setup of the same row, one Poppy run of the RTL
set -u

# RTL_DIR can point at a modified copy of rtl/ to see the check fail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/papr_collision}
threads=${THREADS:-4}
run_limit=${PAPR_COLLISION_TIMEOUT:-600}
test_bench=$root/tests/papr/papr_collision_tb.sv

fail() {
  echo "papr collision: FAIL ($1)"
  exit 1
}

[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
rtl_dir=$(realpath "$rtl_dir")
mkdir -p "$work" || fail "no work folder $work"
command -v poppy > /dev/null || fail "no simulator on PATH"

# file list: the RTL in the order of design.json, taken from rtl_dir, then the
# memory and cell models, the bench's AHB-Lite master and the testbench
python3 - "$root" "$rtl_dir" "$test_bench" > "$work/files.f" <<'EOF' || fail "file list not made from design.json"
import json, os, sys
root, rtl_dir, test_bench = sys.argv[1:4]
design = json.load(open(os.path.join(root, "design.json")))
paths = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
models = os.path.join(root, "models")
paths += [os.path.join(models, name) for name in sorted(os.listdir(models)) if name.endswith(".v")]
paths += [os.path.join(root, "tb", "ahb_master.sv"), test_bench]
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"no {path}")
    print(path)
EOF

log=$work/papr_collision.log
start=$(date +%s)
timeout "$run_limit" poppy sim -f "$work/files.f" --top papr_collision_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" +period_ns=0.833 < /dev/null > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# one summary line for each of the four short lengths
summary='^papr collision: length [0-9]+, word [0-3]: [0-9]+ setups before the write, [0-9]+ in its cycle \(offset/phase[ 0-9/]*\), [0-9]+ after it$'
summaries=$(grep -cE "$summary" "$log")
unparsed=$(grep '^papr collision: length' "$log" | grep -cvE "$summary")

problem=""
[ $status -eq 124 ] && problem="time-out after $run_limit s"
[ -z "$problem" ] && [ $status -ne 0 ] && problem="simulator exit $status"
[ -z "$problem" ] && grep -qiE 'error|fatal' "$log" && problem="error lines in the log"
[ -z "$problem" ] && ! grep -qx 'PAPR COLLISION PASS' "$log" && problem="no PAPR COLLISION PASS"
[ -z "$problem" ] && { [ "$summaries" -ne 4 ] || [ "$unparsed" -ne 0 ]; } &&
  problem="$summaries summaries and $unparsed unparsed, 4 expected"
if [ -n "$problem" ]; then
  first=$(grep -m 1 -iE 'error|fatal' "$log")
  tail -n 20 "$log"
  fail "$problem, ${first:+first: $first, }$seconds s, log $log"
fi
grep '^papr collision: ' "$log"
echo "papr collision: PASS ($seconds s, log $log)"
