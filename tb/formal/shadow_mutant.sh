#!/bin/bash
# Shadow proof of an RTL mutant
#
# Run from the repository root by the mutant targets, which set the MUTANT_* variables.

set -euo pipefail

name=$MUTANT_NAME
level=$MUTANT_LEVEL
work_dir=$(realpath -m "$MUTANT_DIR")
sources=$work_dir/src
say() { echo "[$name] shadow: $*"; }
fail() { echo "[$name] shadow: FAIL: $*" | tee -a "$work_dir/result.txt"; exit 1; }

# Start a clean working folder
rm -rf "$work_dir"
mkdir -p "$sources" "$work_dir/mutant/rtl"
: > "$work_dir/result.txt"
[[ -s $MUTANT_PATCH ]] || fail "no patch $MUTANT_PATCH"
for checker in $MUTANT_SHADOW; do
  [[ -s $checker ]] || fail "no shadow checker $checker"
done
say "$(head -1 "$MUTANT_PATCH")"

# Take the RTL and the cell models, with the banks as boxes
cp $MUTANT_RTL "$sources/"
cp tb/models/icgx1_model.v tb/formal/dffasrhqnx1_formal.v "$sources/"
box_stub() {
  awk -v module="$1" '$1 == "module" && $2 == module { keep = 1; print "(* blackbox *)" }
    keep { print } keep && /^\);/ { print "endmodule"; exit }' "$2"
}
box_stub fakeram_256x128 tb/models/fakeram_256x128_model.v > "$sources/fakeram_256x128_box.v"
[[ -s $sources/fakeram_256x128_box.v ]] || fail "no ports of fakeram_256x128 in its model"

# Keep one instance of the boxed module whole, under a module name of its own
if [[ -n ${MUTANT_KEEP:-} ]]; then
  source_file=$(grep -l "^module $MUTANT_BOX\b" "$sources"/*.v | head -1)
  [[ -n $source_file ]] || fail "no module $MUTANT_BOX in the RTL"
  sed "s/^module $MUTANT_BOX\b/module ${MUTANT_BOX}_kept/" "$source_file" > "$sources/${MUTANT_BOX}_kept.v"
  box_stub "$MUTANT_BOX" "$source_file" > "$source_file.box"
  mv "$source_file.box" "$source_file"
  pattern="^\(\s*\)$MUTANT_BOX\(\s\+$MUTANT_KEEP\s*(\)"
  parent=$(grep -l "$pattern" "$sources"/*.v || true)
  [[ $(echo "$parent" | grep -c .) -eq 1 && $(grep -c "$pattern" "$parent") -eq 1 ]] || \
    fail "no single instance $MUTANT_KEEP of $MUTANT_BOX"
  sed -i "s/$pattern/\1${MUTANT_BOX}_kept\2/" "$parent"
  say "$MUTANT_KEEP kept whole, the other instances of $MUTANT_BOX are boxes"
fi

# Patch a copy of the mutated file and rename its module, so that the shadow can hold both
patched=$(sed -n 's|^+++ b/rtl/\([^[:space:]]*\.v\).*|\1|p' "$MUTANT_PATCH")
[[ $(echo "$patched" | grep -c .) -eq 1 ]] || fail "the patch must change exactly one RTL file"
cp "rtl/$patched" "$work_dir/mutant/rtl/"
patch -p1 -s -d "$work_dir/mutant" --no-backup-if-mismatch < "$MUTANT_PATCH" || \
  fail "the patch does not apply to the RTL"
module=${patched%.v}
sed "s/^module $module\b/module ${module}_mutant/" "$work_dir/mutant/rtl/$patched" > "$sources/${module}_mutant.v"
cmp -s "rtl/$patched" "$work_dir/mutant/rtl/$patched" && fail "the patch changes nothing"
say "mutant of $module beside the RTL's"

# Write a job for each checker. The RTL's own assertions stay out, as in synthesis. Cut wires,
# which each checker names in SHADOW_CUTS_<checker>, take any value in every cycle, alike for
# the design and its shadow. ABC's PDR proves a checker unless SHADOW_ENGINE_<checker> names
# another engine, such as k-induction to the depth in SHADOW_DEPTH_<checker>.
files=()
for file in "$sources"/*; do
  files+=("$(basename "$file")")
done
write_job() {
  local checker=$1 cuts=$2 engine=$3 depth=$4
  echo "[options]"
  echo "mode prove"
  echo "multiclock on"
  echo "vcd off"
  [[ -n $depth ]] && echo "depth $depth"
  echo
  echo "[engines]"
  echo "$engine"
  echo
  echo "[script]"
  echo "read_slang -D SYNTHESIS --top $level --ignore-timing ${files[*]} $(basename "$checker")"
  echo "prep -top $level -flatten"
  echo "cutpoint -blackbox"
  [[ -n $cuts ]] && echo "cutpoint$(printf ' w:%s' $cuts)"
  echo
  echo "[files]"
  for file in "${files[@]}"; do
    echo "src/$file"
  done
  echo "$(realpath "$checker")"
}

# Prove. PASS means the shadow never differs after the reset, and FAIL that the prover found a
# counterexample. No trace is written, because replaying one through the whole design took
# longer than the search, and the witness converter stops on some cut wires. The mutant is
# equivalent only if every checker passes.
failed=""
for checker in $MUTANT_SHADOW; do
  job=$(basename "$checker" .sv)
  cuts_name=SHADOW_CUTS_$job
  engine_name=SHADOW_ENGINE_$job
  depth_name=SHADOW_DEPTH_$job
  cuts=${!cuts_name:-}
  engine=${!engine_name:-abc pdr}
  depth=${!depth_name:-}
  write_job "$checker" "$cuts" "$engine" "$depth" > "$work_dir/$job.sby"
  say "proving with $job ($engine${depth:+, depth $depth}), at most $MUTANT_BUDGET_S s, expecting $MUTANT_EXPECT"
  start=$(date +%s)
  status=0
  (cd "$work_dir" && timeout $((MUTANT_BUDGET_S + 60)) sby -f "$job.sby") > "$work_dir/$job.out" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$work_dir/$job.out" | tail -1 || true)

  # Read the engine's own word, since the run can end in an error after a counterexample when
  # the witness converter stops on a cut wire. k-induction passes only when both its base case
  # and its induction pass, and fails only on a base case, which is a trace from the reset.
  if [[ $engine == smtbmc* ]]; then
    if grep -q "Status returned by engine for basecase: FAIL" "$work_dir/$job.out"; then
      outcome=FAIL
    elif grep -q "Status returned by engine for basecase: pass" "$work_dir/$job.out" \
      && grep -q "Status returned by engine for induction: pass" "$work_dir/$job.out"; then
      outcome=PASS
    else
      outcome=""
    fi
  else
    outcome=$(grep -o "engine_0: Status returned by engine: [A-Z]*" "$work_dir/$job.out" | tail -1 | awk '{print $NF}' || true)
  fi
  echo "$name $job exit $status ${seconds} s: ${verdict:-no verdict}, prover ${outcome:-no answer}" >> "$work_dir/result.txt"
  for wire in $cuts; do
    grep -q "Making wire $level.$wire a cutpoint" "$work_dir/$job/model/design.log" 2>/dev/null || \
      fail "$job: the wire $wire was not cut, see $work_dir/$job/model/design.log"
  done
  case $verdict:$outcome in
    "DONE (PASS, rc=0)":PASS)
      say "$job: proved ($seconds s)"
      ;;
    *:FAIL)
      say "$job: counterexample ($seconds s)"
      failed+=" $job"
      ;;
    *)
      tail -20 "$work_dir/$job.out"
      fail "$job: no answer ($seconds s, ${verdict:-no verdict}), which counts as a failure"
      ;;
  esac
done
case $MUTANT_EXPECT:${failed:+differs} in
  equivalent:) say "PASS: every checker agrees" ;;
  different:differs) say "PASS: the mutant differs as expected, in$failed" ;;
  equivalent:differs) fail "the shadow differs in$failed, see $work_dir" ;;
  different:) fail "every checker agrees, but the mutant should change a port" ;;
esac
