#!/bin/bash
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/mutant_equiv.sh tests/formal/CASE.patch [FOLDER]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
case_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
name=$(basename "$case_file" .patch)
out=${2:-$root/build/mutant_equiv}/$name
limit=${PROOF_SECONDS:-1800}

fail() {
  echo "mutant_equiv $name: FAIL, $*" >&2
  exit 1
}

for tool in python3 yosys sby patch timeout; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$case_file" ] || fail "no case file $case_file"

# A harness either instantiates the design's units next to the mutant's
# copies, renamed with the suffix _mutant, and compares their outputs, or it
# keeps the design alone and asserts the condition under which the mutated
# line gives the same next state. Either way it also asserts the invariants
# that make the proof inductive.
harness=$(sed -n 's/^harness: *//p' "$case_file")
[ -n "$harness" ] || fail "$case_file names no harness"
set -- $harness
harness_file=$root/$1
harness_top=${2:-}
[ -f "$harness_file" ] && [ -n "$harness_top" ] || fail "harness $harness not found"
depth=$(sed -n 's/^depth: *//p' "$case_file")
defines=$(sed -n 's/^define: *//p' "$case_file" | sed 's/[^ ][^ ]*/-D&/g')
commands=$(sed -n 's/^script: *//p' "$case_file")

# design files, as design.json lists them; the SRAM wrappers and the pads are
# replaced by the models in tests/formal/models.v
files=$(cd "$root" && python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "design.json could not be read"
files=$(echo "$files" | grep -v -E '(^|/)rtl/(sram_[^/]*|pamir_chip)\.v$')
# the folder that holds rtl/, where the case's patch applies
prefix=$(echo "$files" | head -1 | sed 's|rtl/[^/]*$||')
for file in $files tests/formal/models.v tests/formal/formal_clock.v; do
  [ -f "$root/$file" ] || fail "missing $file"
done

# mutant copy
rm -rf "$out"
mkdir -p "$out/mutant" || fail "cannot create $out"
(cd "$root" && cp --parents $files "$out/mutant/") || fail "cannot copy the RTL"
patch -s -p1 -d "$out/mutant/$prefix" < "$case_file" > "$out/patch.log" 2>&1 ||
  fail "the patch does not apply to the RTL (log in $out/patch.log)"
cmp -s <(cd "$root" && cat $files) <(cd "$out/mutant" && cat $files) &&
  fail "the patch changes nothing"

renamed=""
for module in $(sed -n 's/^rename: *//p' "$case_file"); do
  file=$(cd "$out/mutant" && grep -l "^module $module\b" $files) || fail "no module $module"
  sed "s/^module $module\b/module ${module}_mutant/" "$out/mutant/$file" > "$out/${module}_mutant.v"
  renamed="$renamed $out/${module}_mutant.v"
done

# k-induction
cat > "$out/proof.sby" <<EOF
[options]
mode prove
depth ${depth:-20}
multiclock on
timeout $limit

[engines]
smtbmc yices

[script]
read_verilog -formal $root/tests/formal/formal_clock.v
read_slang -DSYNTHESIS $defines --top $harness_top $root/tests/formal/models.v $(for file in $files; do printf '%s ' $root/$file; done) $renamed $harness_file
prep -top $harness_top
$commands
memory_map
opt_clean
setundef -zero -init
EOF
rm -rf "$out/proof"
timeout $((limit + 120)) sby -f -d "$out/proof" "$out/proof.sby" > "$out/proof.log" 2>&1
grep -E "failed assertion|successful proof|DONE|Elapsed clock" "$out/proof.log" | sed 's/^SBY *[0-9:]* *//' | head -6
if grep -q "DONE (PASS" "$out/proof.log"; then
  echo "mutant_equiv $name: PASS, no compared output can tell the mutant from the design"
  exit 0
fi
grep -q "DONE (FAIL" "$out/proof.log" && fail "an output differs (log in $out/proof.log)"
fail "no verdict (log in $out/proof.log)"
