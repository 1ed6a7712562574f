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

for tool in python3 yosys yosys-abc patch timeout; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$case_file" ] || fail "no case file $case_file"

# units of pamir_core; those not kept are cut out, and their pins become
# free inputs and compared outputs of the miter
units="clock_reset rx_capture rx_writer sample_store replica_table dec_capture return_buffer
canceller combiner tx_output scheduler spi_slave spi_regs"

keep=$(sed -n 's/^keep: *//p' "$case_file")
hold=$(sed -n 's/^hold: *//p' "$case_file")
clock=$(sed -n 's/^clock: *//p' "$case_file")
[ -n "$keep" ] || fail "$case_file names no kept unit"
for unit in $keep; do
  echo $units | tr ' ' '\n' | grep -qx "$unit" || fail "$unit is not a unit of pamir_core"
done
cut=$(for unit in $units; do echo $keep | tr ' ' '\n' | grep -qx "$unit" || echo $unit; done)

# design files, as design.json lists them; the SRAM wrappers and the pads are
# replaced by the models in tests/formal/models.v
files=$(cd "$root" && python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "design.json could not be read"
files=$(echo "$files" | grep -v -e "^rtl/sram_" -e "^rtl/pamir_chip.v$")
for file in $files tests/formal/models.v; do
  [ -f "$root/$file" ] || fail "missing $file"
done

# mutant copy
rm -rf "$out"
mkdir -p "$out/mutant" || fail "cannot create $out"
(cd "$root" && cp --parents $files "$out/mutant/") || fail "cannot copy the RTL"
patch -s -p1 -d "$out/mutant" < "$case_file" > "$out/patch.log" 2>&1 ||
  fail "the patch does not apply to the RTL (log in $out/patch.log)"
cmp -s <(cd "$root" && cat $files) <(cd "$out/mutant" && cat $files) &&
  fail "the patch changes nothing"

# gold and mutant, each cut to the kept units and flattened
read_design() {
  local tree=$1 label=$2
  echo "design -reset"
  echo "read_verilog -sv -DSYNTHESIS $root/tests/formal/models.v"
  for file in $files; do
    echo "read_verilog -sv -DSYNTHESIS $tree/$file"
  done
  echo "blackbox" $cut
  echo "hierarchy -top pamir_core"
  echo "proc"
  echo "memory"
  echo "flatten"
  echo "expose -evert" $(for unit in $cut; do printf 't:%s ' $unit; done) "t:ram_word_*"
  echo "setundef -zero -init"
  echo "setundef -zero"
  echo "opt_clean"
  echo "rename pamir_core $label"
  echo "design -stash $label"
}

{
  read_design "$root" gold
  read_design "$out/mutant" mutant
  echo "design -reset"
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from mutant -as mutant mutant"
  echo "miter -equiv -flatten gold mutant miter"
  echo "hierarchy -top miter"
  for pin in $hold; do
    port=${pin%=*}
    value=${pin#*=}
    echo "select -assert-count 1 miter/w:in_$port"
    echo "delete -input miter/w:in_$port"
    echo "cd miter"
    echo "connect -set in_$port 1'b$value"
    echo "cd"
  done
  echo "write_rtlil $out/miter.il"
} > "$out/miter.ys"

yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1 ||
  fail "yosys could not build the miter (log in $out/miter.log)"

# A clock named in the case file toggles at every step of the proof. Every
# other input of the miter stays a free input.
top=miter
if [ -n "$clock" ]; then
  top=proof_top
  python3 - "$out/miter.il" "in_$clock" > "$out/proof_top.v" <<'EOF' || fail "the miter has no input in_$clock"
import re
import sys

ports = []
for line in open(sys.argv[1]):
    match = re.match(r"\s*wire (?:width (\d+) )?input \d+ \\(\S+)$", line)
    if match:
        ports.append((match.group(2), int(match.group(1) or 1)))
if sys.argv[2] not in [name for name, width in ports]:
    sys.exit(1)

inputs = [(name, width) for name, width in ports if name != sys.argv[2]]
print("module proof_top (")
for name, width in inputs:
    print(f"  input [{width - 1}:0] \\{name} ,")
print("  output trigger")
print(");")
print()
print("  reg clock = 1'b0;")
print()
print("  always @($global_clock)")
print("    clock <= !clock;")
print()
print("  miter u_miter (")
for name, width in inputs:
    print(f"    .\\{name} (\\{name} ),")
print(f"    .\\{sys.argv[2]} (clock),")
print("    .trigger (trigger)")
print("  );")
print()
print("endmodule")
EOF
fi

# sequential proof from a start of zeros
cat > "$out/aiger.ys" <<EOF
read_rtlil $out/miter.il
EOF
[ -n "$clock" ] && echo "read_verilog -formal $out/proof_top.v" >> "$out/aiger.ys"
cat >> "$out/aiger.ys" <<EOF
hierarchy -top $top
proc
flatten
setundef -undriven -anyseq
clk2fflogic
setundef -zero -init
techmap
opt -fast
aigmap
setundef -zero
opt_clean
write_aiger -zinit -map $out/miter.map $out/miter.aig
EOF
yosys -q -l "$out/aiger.log" "$out/aiger.ys" > /dev/null 2>&1 ||
  fail "yosys could not write the miter as AIGER (log in $out/aiger.log)"

(cd "$out" && timeout $((limit + 600)) yosys-abc -c "read_aiger $out/miter.aig; print_stats; dprove -v -T $limit" > "$out/proof.log" 2>&1)
status=$?
grep -E "i/o =|equivalent|UNDECIDED|asserted" "$out/proof.log" | tail -3
[ $status -eq 124 ] && fail "no verdict in time (log in $out/proof.log)"
if grep -q "Networks are equivalent" "$out/proof.log"; then
  echo "mutant_equiv $name: PASS, no output of the kept units can tell the mutant from the design"
  exit 0
fi
if grep -qi -e "not equivalent" -e "asserted" "$out/proof.log"; then
  fail "an output differs (log in $out/proof.log)"
fi
fail "no verdict (log in $out/proof.log)"
