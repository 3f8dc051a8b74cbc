#!/bin/bash
# Register handshake bench in Poppy, on the AHB-Lite registers of an RTL folder
set -u

usage="usage: $0 RTL_DIR BENCH_DIR [+PLUSARG ...]"
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
rtl_dir=$1
bench_dir=$2
shift 2
for plusarg in "$@"; do
  case $plusarg in
    +*) ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "handshake reset: FAIL ($1)"
  exit 1
}

work=${WORK_DIR:-build/handshake_reset}
seed=1
for plusarg in "$@"; do
  case $plusarg in +seed=*) seed=${plusarg#+seed=} ;; esac
done
files="$rtl_dir/srs_pkg.sv $rtl_dir/ahb_regs.sv $rtl_dir/core_regs.sv
$bench_dir/tests/handshake_reset/sync_bit.sv $bench_dir/tests/handshake_reset/handshake_reset_tb.sv"
for file in $files; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work"
mkdir -p "$work"

# The bench's sync_bit model stands in for the RTL's, so that a change near a
# clock edge is taken or missed at random.
# shellcheck disable=SC2086
timeout 1200 poppy sim $files --top handshake_reset_tb --seed "$seed" "$@" > "$work/sim.log" 2>&1
status=$?
last=$(grep -v '^[[:space:]]*$' "$work/sim.log" | tail -n 1)
summary=$(grep '^handshake reset: period' "$work/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  tail -n 8 "$work/sim.log"
  fail "${summary:-simulator exit $status}, log $work/sim.log"
fi
[ -n "$summary" ] || fail "no summary line, log $work/sim.log"
grep '^STALE hresetn alone: margin' "$work/sim.log"
echo "$summary"
echo "handshake reset: PASS (log $work/sim.log)"
