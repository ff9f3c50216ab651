#!/usr/bin/env bash
# usage: equivalence.sh check|bad, with the settings of tools/equivalence.mk in the environment
set -euo pipefail

case "${1:-}" in
  check) expected=0 ;;
  bad) expected=1 ;;
  *) echo "usage: $0 check|bad" >&2; exit 2 ;;
esac

for name in OPENROAD_EXE EQUIVALENCE_DIR EQUIVALENCE_TOP EQUIVALENCE_ODB EQUIVALENCE_SOURCES EQUIVALENCE_LIBS \
            EQUIVALENCE_CLOCKS EQUIVALENCE_RESETS EQUIVALENCE_WALL EQUIVALENCE_THREADS; do
  if [ -z "${!name:-}" ]; then
    echo "equivalence: $name is not set" >&2
    exit 2
  fi
done
if [ ! -f "$EQUIVALENCE_ODB" ]; then
  echo "equivalence: no database $EQUIVALENCE_ODB" >&2
  exit 2
fi
repository=$(pwd)

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs one level below.
work=$(realpath -m "$EQUIVALENCE_DIR")
rm -rf "$work"
mkdir -p "$work/inputs"

# netlist, macros and partitions as instances
cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(EQUIVALENCE_ODB)
write_verilog $::env(EQUIVALENCE_NETLIST)
EOF
EQUIVALENCE_NETLIST="$work/inputs/netlist.v" \
  "$OPENROAD_EXE" -exit -no_init -threads "$EQUIVALENCE_THREADS" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
  { echo "equivalence: the netlist was not written, see $work/write_netlist.log" >&2; exit 1; }

# reference from the RTL, without the scan outputs that only the layout drives
reference=(--top "$EQUIVALENCE_TOP" --ignore-assertions --remove-port scan_out --threads "$EQUIVALENCE_THREADS")
for library in $EQUIVALENCE_LIBS; do
  reference+=(--lib "$library")
done
for module in ${EQUIVALENCE_BLACKBOXES:-}; do
  reference+=(--blackbox "$module")
done
gatesyn ref "${reference[@]}" --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" \
  $EQUIVALENCE_SOURCES > "$work/reference.log" 2>&1 ||
  { echo "equivalence: no reference, see $work/reference.log" >&2; exit 1; }
if [ ! -f "$work/inputs/ref.v.boxes" ]; then
  : > "$work/inputs/ref.v.boxes"
fi

# scan_out becomes an internal wire of the netlist copy
awk '
  /^module / && !seen { seen = 1; header = 1 }
  header {
    if ($0 ~ /^ *scan_out\);/) { sub(/,$/, ");", held); print held; held = ""; header = 0; next }
    if ($0 ~ /^ *scan_out,/) next
    if (held != "") print held
    held = $0
    if ($0 ~ /\);/) { print held; held = ""; header = 0 }
    next
  }
  /^ *output .*scan_out;/ { sub(/output/, "wire") }
  { print }
' "$work/inputs/netlist.v" > "$work/inputs/netlist_check.v"
if grep -q "output .*scan_out;" "$work/inputs/netlist_check.v" || ! grep -q "wire .*scan_out;" "$work/inputs/netlist_check.v"; then
  echo "equivalence: scan_out was not taken off the netlist copy" >&2
  exit 2
fi

if [ "$1" = bad ]; then
  "$repository/tools/break_netlist.sh" "$work/inputs/netlist_check.v"
fi

# job
quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}
held_low() {
  printf "%s: 0, " "$@" | sed 's/, $//'
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist_check.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$EQUIVALENCE_TOP'
verilog_design2_top: '$EQUIVALENCE_TOP'
liberty_files: [$(quoted $EQUIVALENCE_LIBS)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $EQUIVALENCE_CLOCKS)]
control_rule: off
constants: {scan_en: 0}
reset: {$(held_low $EQUIVALENCE_RESETS)}
reset_cycles: 4
threads: $EQUIVALENCE_THREADS
budget_wall_s: $EQUIVALENCE_WALL
report_json: report.json
log_file: detail.log
EOF

# A hung checker must not hold CI, so the budget is also enforced from outside.
cd "$work"
start=$(date +%s)
status=0
timeout --kill-after=30 $((EQUIVALENCE_WALL + 120)) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
echo "equivalence: $EQUIVALENCE_TOP, exit $status after $(( $(date +%s) - start )) s, log $work/eqcheck.log"
grep -h "Verdict:" eqcheck.log || echo "equivalence: the checker gave no verdict"

if [ "$status" -ne "$expected" ]; then
  echo "equivalence: expected exit $expected" >&2
  exit 1
fi
if [ "$1" = bad ] && ! grep -q "Verdict: NOT-EQUIVALENT" eqcheck.log; then
  echo "equivalence: the broken netlist was not found different" >&2
  exit 1
fi
