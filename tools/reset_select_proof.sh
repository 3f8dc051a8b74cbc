#!/bin/bash
# Reset synchronizer of an RTL copy against another, with the ready and valid output registers, in SymbiYosys
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work_root=${WORK_DIR:-$root/build/reset_select}
run_limit=${PROOF_TIMEOUT:-300}
miter=$root/tests/scan/reset_select_miter.sv
models=$root/models

fail() {
  echo "reset select proof: FAIL ($1)"
  exit 1
}

[ $# -eq 4 ] || fail "usage: $0 GOLDEN_RTL CANDIDATE_RTL functional|scan|switching|short-resets equal|differ"
golden=$1
candidate=$2
mode=$3
expect=$4

# scan_mode held at 0 or 1 or left free, and every reset at least 8 edges
# long except in scan mode and under short-resets
case $mode in
  functional) mode_value=0; bound=1 ;;
  scan) mode_value=1; bound=0 ;;
  switching) mode_value=2; bound=1 ;;
  short-resets) mode_value=0; bound=0 ;;
  *) fail "unknown mode $mode" ;;
esac
case $expect in
  equal|differ) ;;
  *) fail "unknown expectation $expect" ;;
esac

for tool in yosys sby yosys-abc yices-smt2; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -d "$golden" ] || fail "no RTL folder $golden"
[ -d "$candidate" ] || fail "no RTL folder $candidate"
golden=$(realpath "$golden")
candidate=$(realpath "$candidate")
for file in "$miter" "$models/INVx1_ASAP7_75t_L.v" "$models/AO22x1_ASAP7_75t_L.v" \
            "$golden/reset_sync.sv" "$candidate/reset_sync.sv"; do
  [ -f "$file" ] || fail "no $file"
done

# The scope is the synchronizer and the three output registers. It covers
# every port only while the copy differs in reset_sync.sv alone and the
# port reset reaches nothing but the three output gates.
scope=$(python3 - "$root" "$golden" "$candidate" 2>&1 <<'EOF'
import filecmp, json, os, re, sys
root, golden, candidate = sys.argv[1:4]
names = [os.path.basename(name) for name in json.load(open(os.path.join(root, "design.json")))["files"]]
for name in names:
    for folder in (golden, candidate):
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"no {os.path.join(folder, name)}")
    if name != "reset_sync.sv" and not filecmp.cmp(os.path.join(golden, name), os.path.join(candidate, name), shallow=False):
        sys.exit(f"{name} differs too, outside the proof's scope")
gates = []
for name in names:
    if name == "reset_sync.sv":
        continue
    for number, line in enumerate(open(os.path.join(golden, name)), 1):
        code = line.split("//")[0]
        if "port_rst_n" not in code:
            continue
        if re.fullmatch(r"\s*(input\s+logic|logic)\s+port_rst_n\s*[,;]\s*", code):
            continue
        if re.fullmatch(r"\s*\.port_rst_n\s*\(\s*port_rst_n\s*\)\s*,?\s*", code):
            continue
        gate = re.fullmatch(r"\s*assign\s+(cmd_ready|s_axis_re_tready|m_axis_res_tvalid)\s*=\s*\w+\s*&\s*port_rst_n\s*;\s*", code)
        if not gate:
            sys.exit(f"{name} line {number} reads port_rst_n other than in an output gate: {line.strip()}")
        gates.append(gate.group(1))
if sorted(gates) != ["cmd_ready", "m_axis_res_tvalid", "s_axis_re_tready"]:
    sys.exit(f"output gates found: {sorted(gates)}, one each of cmd_ready, s_axis_re_tready and m_axis_res_tvalid expected")
EOF
) || fail "scope: $scope"

# an RTL copy is named by its folder, or by the folder above a folder named rtl
folder_name() {
  local name
  name=$(basename "$1")
  [ "$name" = rtl ] && name=$(basename "$(dirname "$1")")
  echo "$name"
}
work=$work_root/$mode.$(folder_name "$candidate")
rm -rf "$work"
mkdir -p "$work/in" || fail "no work folder $work"
cp "$golden/reset_sync.sv" "$work/in/golden_reset_sync.sv"
sed 's/^module reset_sync (/module reset_sync_candidate (/' "$candidate/reset_sync.sv" > "$work/in/candidate_reset_sync.sv"
grep -q '^module reset_sync_candidate (' "$work/in/candidate_reset_sync.sv" || fail "no module reset_sync in $candidate/reset_sync.sv"

# prove: PDR, which ends with an inductive invariant or a trace from power-up.
# cover: bounded search for a second reset with the ports open again after it.
cat > "$work/reset_select.sby" <<EOF
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 80
multiclock on
timeout $run_limit

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang --top reset_select_miter -G MODE=$mode_value -G RESET_BOUND=$bound golden_reset_sync.sv candidate_reset_sync.sv INVx1_ASAP7_75t_L.v AO22x1_ASAP7_75t_L.v reset_select_miter.sv
prep -top reset_select_miter

[files]
in/golden_reset_sync.sv
in/candidate_reset_sync.sv
$models/INVx1_ASAP7_75t_L.v
$models/AO22x1_ASAP7_75t_L.v
$miter
EOF

tasks=prove
[ "$expect" = equal ] && tasks="prove cover"
start=$(date +%s)
(cd "$work" && TMPDIR=/tmp timeout $(( run_limit + 60 )) sby -f reset_select.sby $tasks) < /dev/null > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $run_limit s, log $work/sby.log"

result() {
  [ -f "$work/reset_select_$1/status" ] || { echo NONE; return; }
  read -r word _ < "$work/reset_select_$1/status"
  echo "${word:-NONE}"
}
prove=$(result prove)
label="$mode, $2 against $1"

if [ "$expect" = equal ]; then
  cover=$(result cover)
  if [ "$prove" != PASS ] || [ "$cover" != PASS ] || [ $status -ne 0 ]; then
    grep -E 'Assert failed|Unreached|ERROR|DONE' "$work/sby.log" | head -n 10
    fail "$label: proof $prove, cover $cover, exit $status, equal expected, log $work/sby.log"
  fi
  grep -E 'Reached cover statement' "$work/sby.log" | sed 's/.*Reached/reset select proof: reached/'
  echo "reset select proof: $label: equal, proved by PDR, cover reached ($seconds s)"
  exit 0
fi

trace=$work/reset_select_prove/engine_0/trace.vcd
if [ "$prove" != FAIL ] || [ ! -f "$trace" ]; then
  grep -E 'ERROR|DONE' "$work/sby.log" | head -n 10
  fail "$label: proof $prove, a difference expected, log $work/sby.log"
fi

# the trace, a line for each step in which a signal changes
python3 - "$trace" <<'EOF' || fail "trace $trace not read"
import sys
columns = [("step", "smt_step"), ("clk", "clk"), ("rst_n", "rst_n"), ("scan_mode", "scan_mode"), ("stage1", "u_golden.stage1"),
           ("stage2", "u_golden.stage2"), ("core_rst_n", "core_rst_n"), ("registers", "output_register"),
           ("port_rst_n", "port_rst_n"), ("candidate", "candidate_port_rst_n")]
text = open(sys.argv[1]).read()
head, body = text.split("$enddefinitions $end", 1)
scope, names = [], {}
for line in head.splitlines():
    tokens = line.split()
    if tokens[:1] == ["$scope"]:
        scope.append(tokens[2])
    elif tokens[:1] == ["$upscope"]:
        scope.pop()
    elif tokens[:1] == ["$var"]:
        names[tokens[3]] = ".".join(scope[1:] + [tokens[4]])
state, steps = {}, []
for line in body.splitlines():
    line = line.strip()
    if line.startswith("#") and state:
        steps.append(tuple(state.get(signal, "?") for _, signal in columns))
    elif line.startswith("b"):
        value, ident = line[1:].split()
        if ident in names:
            state[names[ident]] = str(int(value, 2)) if names[ident] == "smt_step" else value
steps.append(tuple(state.get(signal, "?") for _, signal in columns))
print("reset select proof: trace " + " ".join(f"{title:>10}" for title, _ in columns))
last = None
for row in steps:
    if row[1:] != last:
        print("reset select proof: trace " + " ".join(f"{value:>10}" for value in row))
    last = row[1:]
EOF
grep -m 1 'failed assertion' "$work/sby.log" | sed 's/.*failed assertion/reset select proof: failed assertion/'
echo "reset select proof: $label: differs as expected, trace from power-up ($seconds s)"
