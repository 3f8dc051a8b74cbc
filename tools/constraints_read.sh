#!/bin/bash
# Reads of the frozen and the patched constraints on one layout in laypnr
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 5 ]; then
  echo "usage: $0 FROZEN_DIR PATCHED_DIR WORK_DIR DB SPEF" >&2
  exit 2
fi
frozen=$(realpath "$1")
patched=$(realpath "$2")
work=$3
db=$4
spef=$5
threads=${THREADS:-2}
laypnr=${LAYPNR:-/usr/local/bin/laypnr}

fail() {
  echo "constraints read: FAIL ($1)"
  exit 1
}

for file in "$frozen/func.sdc" "$frozen/shift.sdc" "$patched/func.sdc" "$patched/shift.sdc" "$db" "$spef"; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work"
mkdir -p "$work"

# one session for each set
# The register nearest the mean clock arrival, which each port delay takes as
# its reference pin, depends on the scenes of a session. Both sets therefore
# run the same steps in sessions of their own, and their listings must match
# byte for byte.
for set in frozen patched; do
  dir=$frozen
  [ "$set" = patched ] && dir=$patched
  CONSTRAINTS_READ_PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 CONSTRAINTS_READ_DB=$db \
  CONSTRAINTS_READ_SPEF=$spef CONSTRAINTS_READ_SDC_DIR=$dir CONSTRAINTS_READ_OUT=$work/$set \
    timeout 900 "$laypnr" -no_init -no_splash -threads "$threads" -exit "$root/scripts/constraints_read.tcl" \
    > "$work/$set.log" 2>&1
  status=$?
  grep -E '^(MISSING|DOUBLE|WRONG|EXTRA|UNPARSED) ' "$work/$set.log"
  [ $status -eq 0 ] || fail "$set session ended with $status, log $work/$set.log"
  grep -q '^constraints read: 0 faults$' "$work/$set.log" || fail "$set session wrote no verdict, log $work/$set.log"
  if grep -E '\[WARNING STA-[0-9]+\] .*not found' "$work/$set.log"; then
    fail "$set constraints name an object that is not in the layout"
  fi
done

# warnings
# STA-9738 is the warning that a set_input_delay without -add_delay drops
# another clock's delay. The frozen set must show it, or the check can no
# longer tell the two apart, and the patched set must give no warning at all
# that points into its own files.
ousted_frozen=$(grep -c 'STA-9738' "$work/frozen.log")
ousted_patched=$(grep -c 'STA-9738' "$work/patched.log")
other_patched=$(grep -E '^\[WARNING' "$work/patched.log" | grep -c -F "$patched/")
echo "delay ousted (STA-9738): frozen $ousted_frozen, patched $ousted_patched"
echo "warnings on the patched files: $other_patched"
grep -E '^===|STA-9738' "$work/frozen.log" > "$work/frozen_warnings.txt"
[ "$ousted_frozen" -gt 0 ] || fail "the frozen set gave no STA-9738"
[ "$ousted_patched" -eq 0 ] || fail "the patched set gave STA-9738"
[ "$other_patched" -eq 0 ] || fail "the patched set gave warnings"

# listings
listings=$(ls "$work/frozen" | wc -l)
[ "$listings" -eq 10 ] || fail "$listings listings of the frozen set, not 10"
diff -r "$work/frozen" "$work/patched" > "$work/listings.diff" || fail "listings differ, see $work/listings.diff"
echo "listings: $listings of 10 equal"
grep -E '^delay ' "$work/patched.log" > "$work/delays.txt"
echo "constraints read: PASS"
