#!/bin/bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: scripts/bench_case.sh FOLDER TEST" >&2
  exit 2
fi
out=$1
test=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

fail() {
  echo "bench_case $test: FAIL, $*" >&2
  exit 1
}

for tool in python3 verilator make timeout; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# sources, as design.json lists them
files=$(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
') || fail "design.json could not be read"
[ -n "$files" ] || fail "design.json lists no files"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') ||
  fail "design.json gives no bench"
cases=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["data"][0])') ||
  fail "design.json gives no case folder"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="
$stdcell/sg13g2_udp.v
$stdcell/sg13g2_stdcell.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v
"

for file in $models $files $bench; do
  [ -f "$file" ] || fail "missing $file"
done
for suffix in script rx sends llr bits; do
  [ -f "$cases/$test.$suffix" ] || fail "missing $cases/$test.$suffix"
done

# pad models
# The kit's pad models drive the pad as an inout, which Verilator refuses on a
# chip input port. These carry the same function with fixed directions.
cat > "$out/pads.v" <<'EOF'
module sg13g2_Corner;
endmodule
module sg13g2_IOPadIOVdd;
endmodule
module sg13g2_IOPadIOVss;
endmodule
module sg13g2_IOPadVdd;
endmodule
module sg13g2_IOPadVss;
endmodule
module sg13g2_IOPadIn (output p2c, input pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
EOF

# build
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-assign unique --x-initial unique --top-module pamir_tb \
    --Mdir "$out/obj" -o bench $models "$out/pads.v" $files $bench \
    > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -20 >&2
  fail "the bench did not build (log in $out/build.log)"
fi

# run
log=$out/$test.log
timeout 600 "$out/obj/bench" +verilator+seed+1 +test="$test" +cases="$cases" +period_ns=8.68 > "$log" 2>&1
status=$?
grep "BENCH" "$log"

# Verilator ends every run with report lines that begin with "- ", and those
# are not the bench's own output.
last=$(grep -v "^- " "$log" | tail -1)
[ $status -eq 0 ] || fail "the run ended with status $status (log in $log)"
grep -q "BENCH FAIL" "$log" && fail "log in $log"
grep -q "^%Error" "$log" && fail "Verilator reported an error (log in $log)"
[ "$last" = "BENCH PASS" ] || fail "the last line is not BENCH PASS (log in $log)"
echo "bench_case $test: PASS"
