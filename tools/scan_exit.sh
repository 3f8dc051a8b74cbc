#!/bin/bash
# Scan mode changed close to a release of rst_n, at the ready and valid ports, one Poppy run of the RTL
set -u

# RTL_DIR can point at a modified copy of rtl/ to see the check fail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/scan_exit}
threads=${THREADS:-4}
run_limit=${SCAN_EXIT_TIMEOUT:-600}
test_bench=$root/tests/scan/scan_exit_tb.sv

fail() {
  echo "scan exit: FAIL ($1)"
  exit 1
}

[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
rtl_dir=$(realpath "$rtl_dir")
mkdir -p "$work" || fail "no work folder $work"
command -v poppy > /dev/null || fail "no simulator on PATH"

# file list: the RTL in the order of design.json, taken from rtl_dir, then the
# memory and cell models and the testbench
python3 - "$root" "$rtl_dir" "$test_bench" > "$work/files.f" <<'EOF' || fail "file list not made from design.json"
import json, os, sys
root, rtl_dir, test_bench = sys.argv[1:4]
design = json.load(open(os.path.join(root, "design.json")))
paths = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
models = os.path.join(root, "models")
paths += [os.path.join(models, name) for name in sorted(os.listdir(models)) if name.endswith(".v")]
paths.append(test_bench)
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"no {path}")
    print(path)
EOF

log=$work/scan_exit.log
start=$(date +%s)
timeout "$run_limit" poppy sim -f "$work/files.f" --top scan_exit_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" < /dev/null > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

problem=""
[ $status -eq 124 ] && problem="time-out after $run_limit s"
[ -z "$problem" ] && [ $status -ne 0 ] && problem="simulator exit $status"
[ -z "$problem" ] && grep -qiE 'error|fatal' "$log" && problem="error lines in the log"
[ -z "$problem" ] && ! grep -qx 'SCAN EXIT PASS' "$log" && problem="no SCAN EXIT PASS"
if [ -n "$problem" ]; then
  first=$(grep -m 1 -iE 'error|fatal' "$log")
  tail -n 20 "$log"
  fail "$problem, ${first:+first: $first, }$seconds s, log $log"
fi
grep '^scan exit: ' "$log"
echo "scan exit: PASS ($seconds s, log $log)"
