#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/table_reset_block"
table=""

while [ $# -gt 0 ]; do
  case "$1" in
    --table) table=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "table_reset_block: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "table_reset_block: FAIL, $*" >&2
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# kit models
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models="
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
"
for model in $models; do
  [ -f "$model" ] || fail "missing model $model"
done

# the table's files, as design.json lists them
files=$(cd "$root" && python3 -c '
import json, os
wanted = ["replica_table.v", "sram_64x64.v", "clock_reset.v", "clock_gate.v", "clock_mux.v", "sync_2ff.v"]
listed = {os.path.basename(name): name for name in json.load(open("design.json"))["files"]}
for name in wanted:
    print(listed.get(name, "missing:" + name))
') || fail "design.json could not be read"

sources=""
for file in $files; do
  case "$file" in
    missing:*) fail "design.json lists no ${file#missing:}" ;;
    */replica_table.v) [ -n "$table" ] && file=$table ;;
  esac
  case "$file" in
    /*) ;;
    *) file="$root/$file" ;;
  esac
  [ -f "$file" ] || fail "missing design file $file"
  sources="$sources $file"
done

bench="$root/tests/table_reset_tb.v"
[ -f "$bench" ] || fail "missing $bench"
mkdir -p "$out" || fail "cannot make $out"

# build
if ! iverilog -g2012 -DFUNCTIONAL -s table_reset_tb -o "$out/table_reset.vvp" \
    "$bench" $sources $models > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" >&2
  fail "the simulation did not build (log in $out/build.log)"
fi

# Icarus before 13 leaves the delayed nets of the kit's timing checks
# undriven, so every clock gate would stay closed.
if grep -q "delayed signal .* will not be driven" "$out/build.log"; then
  fail "$(iverilog -V 2>&1 | head -n 1) does not drive the kit's delayed nets, Icarus 13 or later is needed"
fi

# run
timeout 60 vvp -n "$out/table_reset.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|TABLE RESET BLOCK)" "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status (log in $out/run.log)"

final=$(grep "^TABLE RESET BLOCK" "$out/run.log" | tail -n 1)
case "$final" in
  "TABLE RESET BLOCK PASS"*) ;;
  "TABLE RESET BLOCK FAIL"*) fail "$final" ;;
  *) fail "the bench gave no final line (log in $out/run.log)" ;;
esac
grep -q "^FAIL" "$out/run.log" && fail "a case failed"

echo "table_reset_block: PASS"
