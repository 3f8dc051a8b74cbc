#!/bin/bash
# Four-state Poppy run of the testbench: no control output unknown after reset
set -u

# RTL_DIR can point at a modified copy of rtl/ to see the check fail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/xcheck}
mkdir -p "$work"

# file list: package first, then the RTL, memory models and bench
{
  echo "$rtl_dir/srs_pkg.sv"
  ls "$rtl_dir"/*.sv | grep -v '/srs_pkg\.sv$'
  ls "$root"/models/*.v
  ls "$root"/tb/*.sv
} > "$work/files.f"

# the bench reads its vectors relative to the project root
cd "$root"
timeout 1800 poppy sim -f "$work/files.f" --top srs_tracker_tb --seed 1 --threads 4 \
  +test=xcheck +period_ns=0.833 > "$work/xcheck.log" 2>&1
status=$?

last=$(grep -v '^[[:space:]]*$' "$work/xcheck.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$work/xcheck.log"; then
  tail -n 20 "$work/xcheck.log"
  echo "xcheck: FAIL (simulator exit $status, log $work/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS (log $work/xcheck.log)"
