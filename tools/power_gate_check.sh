#!/bin/bash
# Power clock gate closing rules: assertions bound into the RTL under the testbench, in Poppy
set -u

# RTL_DIR can point at a modified copy of rtl/ to see the check fail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath "${RTL_DIR:-$root/rtl}")
work=${WORK_DIR:-$root/build/power_gates}
threads=${THREADS:-4}
run_limit=${POWER_GATE_TIMEOUT:-900}
checks=$root/tests/clock_gates/power_gate_checks.sv

fail() {
  echo "power gate check: FAIL ($1)"
  exit 1
}

mkdir -p "$work" || fail "no work folder $work"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
command -v poppy > /dev/null || fail "no simulator on PATH"

# file list: the RTL in the order of design.json, taken from rtl_dir, then the
# memory and cell models, the bench and the bound checks
python3 - "$root" "$rtl_dir" "$checks" > "$work/files.f" <<'EOF' || fail "file list not made from design.json"
import json, os, sys
root, rtl_dir, checks = sys.argv[1:4]
design = json.load(open(os.path.join(root, "design.json")))
paths = [os.path.join(rtl_dir, os.path.basename(name)) for name in design["files"]]
models = os.path.join(root, "models")
paths += [os.path.join(models, name) for name in sorted(os.listdir(models)) if name.endswith(".v")]
paths += [os.path.join(root, name) for name in design["bench"]["files"]]
paths.append(checks)
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"no {path}")
    print(path)
EOF

# Each run must report every bound instance, kind by kind.
declare -A expected_kind=(
  [sram]=9
  [papr]=120
  [queue]=32
  [slot]=8
  [copy]=64
)
expected=233

# Instances that no bench run can reach, with the reason, one "name reason" a line
unreachable=""

summary='^power gate check [^ ]+: [0-9]+ checked, [0-9]+ held, [0-9]+ failures$'
failed=0
declare -A exercised
declare -A checked_total
declare -A held_total

# runs: the plusargs of design.json, or POWER_GATE_RUNS, one run a line
runs=${POWER_GATE_RUNS:-$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")}
[ -n "$runs" ] || fail "no runs"

kind_of() {
  case $1 in
    *.u_sram_gate_check) echo sram ;;
    *.u_papr_gate_checks.*) echo papr ;;
    *.u_queue_gate_checks.*) echo queue ;;
    *.u_slot_gate_checks.*) echo slot ;;
    *.u_copy_gate_checks.*) echo copy ;;
    *) echo unknown ;;
  esac
}

# the bench reads its vectors relative to the project root
cd "$root"
while read -r plusargs; do
  test=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/$test.log
  start=$(date +%s)
  timeout "$run_limit" poppy sim -f "$work/files.f" --top srs_tracker_tb --seed 1 --threads "$threads" \
    $plusargs +period_ns=0.833 < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  summaries=$(grep -cE "$summary" "$log")
  unparsed=$(grep '^power gate check' "$log" | grep -cvE "$summary")
  names=$(grep -E "$summary" "$log" | awk '{ print $4 }' | sort -u | wc -l)
  unclean=$(grep -E "$summary" "$log" | awk '$9 != 0' | wc -l)
  broken=$(grep -c 'power gate rule broken' "$log")
  problem=""
  [ $status -eq 124 ] && problem="time-out after $run_limit s"
  [ -z "$problem" ] && [ $status -ne 0 ] && problem="simulator exit $status"
  [ -z "$problem" ] && ! grep -qx 'BENCH PASS' "$log" && problem="no BENCH PASS"
  [ -z "$problem" ] && grep -q 'BENCH FAIL' "$log" && problem="BENCH FAIL"
  [ -z "$problem" ] && [ "$broken" -ne 0 ] && problem="$broken broken-rule lines"
  [ -z "$problem" ] && [ "$unclean" -ne 0 ] && problem="$unclean summaries with failures"
  [ -z "$problem" ] && [ "$unparsed" -ne 0 ] && problem="$unparsed unparsed summaries"
  [ -z "$problem" ] && { [ "$summaries" -ne $expected ] || [ "$names" -ne $expected ]; } &&
    problem="$summaries summaries of $names instances, $expected expected"
  if [ -n "$problem" ]; then
    grep -m 20 -E 'power gate rule broken|BENCH FAIL|[Ee]rror' "$log"
    echo "power gate check: $test FAIL ($problem, $summaries of $expected summaries, $broken broken-rule lines, $seconds s, log $log)"
    failed=1
    continue
  fi

  # instance counts by kind
  declare -A count_kind=()
  while read -r instance checked held; do
    kind=$(kind_of "$instance")
    count_kind[$kind]=$(( ${count_kind[$kind]:-0} + 1 ))
    checked_total[$kind]=$(( ${checked_total[$kind]:-0} + checked ))
    held_total[$kind]=$(( ${held_total[$kind]:-0} + held ))
    if [ "$checked" -gt 0 ] && [ "$held" -gt 0 ]; then
      exercised[$instance]=1
    else
      : "${exercised[$instance]:=0}"
    fi
  done < <(awk -v pattern="$summary" '$0 ~ pattern { sub(/:$/, "", $4); print $4, $5, $7 }' "$log")
  for kind in "${!expected_kind[@]}"; do
    if [ "${count_kind[$kind]:-0}" -ne "${expected_kind[$kind]}" ]; then
      echo "power gate check: $test FAIL (${count_kind[$kind]:-0} $kind instances, ${expected_kind[$kind]} expected, log $log)"
      failed=1
    fi
  done
  [ "${count_kind[unknown]:-0}" -eq 0 ] || { echo "power gate check: $test FAIL (${count_kind[unknown]} instances of no known kind)"; failed=1; }
  unset count_kind
  echo "power gate check: $test passed in $seconds s"
done <<< "$runs"

[ $failed -eq 0 ] || fail "a run failed, logs in $work"

# A rule that no run put to the test would pass on any mutant.
[ ${#exercised[@]} -eq $expected ] || fail "${#exercised[@]} of $expected instances parsed"
missed=0
for instance in $(printf '%s\n' "${!exercised[@]}" | sort -V); do
  [ "${exercised[$instance]}" -eq 1 ] && continue
  reason=$(awk -v name="$instance" '$1 == name { $1 = ""; print substr($0, 2) }' <<< "$unreachable")
  if [ -n "$reason" ]; then
    echo "power gate check: $instance not reached by any run, $reason"
  else
    echo "power gate check: no run gave $instance both an edge and a cycle where its rule held"
    missed=1
  fi
done
[ $missed -eq 0 ] || fail "instances not exercised, logs in $work"

for kind in sram papr queue slot copy; do
  echo "power gate check: $kind ${expected_kind[$kind]} instances, ${checked_total[$kind]:-0} edges checked, ${held_total[$kind]:-0} cycles held, over all runs"
done
echo "power gate check: PASS ($expected instances, $(echo "$runs" | wc -l) runs, logs in $work)"
