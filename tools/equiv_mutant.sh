#!/bin/bash
# Equivalence of an RTL mutant with the RTL
#
# Run from the repository root by tools/equiv_mutants.mk, which sets the MUTANT_* variables.
# Without a patch it proves a lemma instead: the design against itself from any two power-ups.

set -euo pipefail

name=$MUTANT_NAME
level=$MUTANT_LEVEL
work_dir=$(realpath -m "$MUTANT_DIR")
inputs=$work_dir/in
kind=${MUTANT_PATCH:+mutant}
kind=${kind:-lemma}
say() { echo "[$name] $kind: $*"; }
fail() { echo "[$name] $kind: FAIL: $*" | tee -a "$work_dir/result.txt"; exit 1; }

# Start a clean working folder. eqcheck refuses a path through a symbolic link and inputs
# in the folder it runs in, so it runs in the real path with its inputs one folder below.
rm -rf "$work_dir"
mkdir -p "$inputs" "$work_dir/golden" "$work_dir/mutant"
: > "$work_dir/result.txt"
if [[ -n ${MUTANT_PATCH:-} ]]; then
  [[ -s $MUTANT_PATCH ]] || fail "no patch $MUTANT_PATCH"
  say "$(head -1 "$MUTANT_PATCH")"
else
  say "$level against itself from any two power-ups"
fi

# Copy the RTL twice and apply the patch to the second copy
for side in golden mutant; do
  mkdir -p "$work_dir/$side/rtl"
  cp $MUTANT_RTL "$work_dir/$side/rtl/"
done
if [[ -n ${MUTANT_PATCH:-} ]]; then
  patch -p1 -s -d "$work_dir/mutant" --no-backup-if-mismatch < "$MUTANT_PATCH" || \
    fail "the patch does not apply to the RTL"
fi

# Keep one instance of the boxed module whole, under a module name of its own, in both copies
if [[ -n ${MUTANT_KEEP:-} ]]; then
  for side in golden mutant; do
    rtl_dir=$work_dir/$side/rtl
    source_file=$(grep -l "^module $MUTANT_BOX\b" "$rtl_dir"/*.v | head -1)
    [[ -n $source_file ]] || fail "no module $MUTANT_BOX in the RTL"
    sed "s/^module $MUTANT_BOX\b/module ${MUTANT_BOX}_kept/" "$source_file" > "$rtl_dir/${MUTANT_BOX}_kept.v"
    pattern="^\(\s*\)$MUTANT_BOX\(\s\+$MUTANT_KEEP\s*(\)"
    parent=$(grep -l "$pattern" "$rtl_dir"/*.v || true)
    [[ $(echo "$parent" | grep -c .) -eq 1 && $(grep -c "$pattern" "$parent") -eq 1 ]] || \
      fail "no single instance $MUTANT_KEEP of $MUTANT_BOX"
    sed -i "s/$pattern/\1${MUTANT_BOX}_kept\2/" "$parent"
  done
  say "$MUTANT_KEEP kept whole, the other instances of $MUTANT_BOX are boxes"
fi

# Write both references, without the scan outputs
reference_options=(--top "$level" --threads "$THREADS")
for lib in $MUTANT_LIBS; do
  reference_options+=(--lib "$lib")
done
for box in ${MUTANT_BOX:-}; do
  reference_options+=(--blackbox "$box")
done
for port in $MUTANT_REMOVE_PORTS; do
  reference_options+=(--remove-port "$port")
done
for side in golden mutant; do
  gatesyn ref "${reference_options[@]}" -o "$inputs/$side.v" --findings "$inputs/$side.findings" \
    "$work_dir/$side"/rtl/*.v > "$work_dir/$side.ref.log" 2>&1 || {
    tail -20 "$work_dir/$side.ref.log"
    fail "no reference of the $side RTL, log $work_dir/$side.ref.log"
  }
  if grep -q "^stop" "$inputs/$side.findings"; then
    fail "the $side reference stopped: $(grep '^stop' "$inputs/$side.findings")"
  fi
done
if [[ -n ${MUTANT_PATCH:-} ]] && cmp -s "$inputs/golden.v" "$inputs/mutant.v"; then
  fail "the patch leaves the reference unchanged"
fi
say "references written"

# Lower the mutant's word cells to gate cells, which eqcheck takes on the candidate side. The
# RTL's x becomes 0, and every register stays, also one that the mutant leaves unread.
say "lowering the candidate to gate cells"
lower_script=$work_dir/lower.ys
{
  for lib in $MUTANT_LIBS; do
    echo "read_liberty -lib $lib"
  done
  [[ -s $inputs/mutant.v.boxes ]] && echo "read_verilog -sv $inputs/mutant.v.boxes"
  echo "read_verilog -icells $inputs/mutant.v"
  echo "hierarchy -top $level"
  echo "techmap"
  echo "setundef -zero"
  echo "setattr -set keep 1 t:\$_DFF_*"
  echo "opt_clean"
  echo "write_verilog -noattr -noexpr $inputs/mutant_gates.v"
} > "$lower_script"
yosys -q -l "$work_dir/lower.log" -s "$lower_script" > /dev/null 2>&1 || {
  tail -20 "$work_dir/lower.log"
  fail "the mutant could not be lowered, log $work_dir/lower.log"
}

# Write the job: both designs from the same reset, with scan off
quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
read -r -a clocks <<< "$MUTANT_CLOCKS"
read -r -a libs <<< "$MUTANT_LIBS"
constants=""
for constant in $MUTANT_CONSTANTS; do
  constants+="${constants:+, }${constant%%=*}: ${constant#*=}"
done
resets=""
for reset in $MUTANT_RESETS; do
  resets+="${resets:+, }$reset: 0"
done
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant_gates.v', 'in/mutant.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: reset"
  echo "reset: {$resets}"
  echo "reset_cycles: $MUTANT_RESET_CYCLES"
  echo "unset_registers: $MUTANT_UNSET_REGISTERS"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: $(quoted "${clocks[@]}")"
  # Several clocks: each one ticks through the reset, and crossings are left to the crossing checks
  if (( ${#clocks[@]} > 1 )); then
    echo "settle_on: each_clock"
    echo "control_rule: off"
  fi
  echo "constants: {$constants}"
  echo "threads: $THREADS"
  echo "budget_wall_s: $MUTANT_BUDGET_S"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work_dir/job.yaml"

# Prove. Exit 0 with a verdict of equivalence passes, and so does a difference (exit 1) where
# the mutant is expected to change a port. 2 is no answer, and 3 to 5 a refused input or run.
say "proving, at most $MUTANT_BUDGET_S s, expecting $MUTANT_EXPECT"
start=$(date +%s)
status=0
(cd "$work_dir" && timeout $((MUTANT_BUDGET_S + 60)) eqcheck --config job.yaml) > "$work_dir/eqcheck.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict:" "$work_dir/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')
grep -h "Found difference\|diagnosis:" "$work_dir/eqcheck.out" | sed 's/^.*\[eqcheck\] //' | head -8 || true
echo "$name exit $status ${seconds} s: ${verdict:-no verdict}" >> "$work_dir/result.txt"
case $MUTANT_EXPECT:$status in
  equivalent:0)
    [[ $verdict == EQUIVALENT* ]] || fail "exit 0 without a verdict of equivalence, see $work_dir/eqcheck.out"
    say "PASS in $seconds s: $verdict"
    ;;
  different:1)
    say "PASS in $seconds s, the mutant differs as expected: $verdict"
    ;;
  equivalent:1) fail "the mutant differs from the RTL ($seconds s), see $work_dir/eqcheck.out and report.json" ;;
  different:0) fail "the mutant was proved equivalent ($seconds s), but it should change a port" ;;
  *:2) fail "no answer within the budget ($seconds s), which counts as a failure" ;;
  *) tail -20 "$work_dir/eqcheck.out"; fail "eqcheck refused the job or could not run (exit $status)" ;;
esac
