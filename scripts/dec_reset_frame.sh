#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/rtl_faults/dec_reset_frame
rtl=$root/rtl

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "dec_reset_frame: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "dec_reset_frame: FAIL, $*"
  exit 1
}

for tool in python3 verilator timeout; do
  command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# chip sources as design.json lists them, taken from the RTL folder
names=$(cd "$root" && python3 -c '
import json, os
for name in json.load(open("design.json"))["files"]:
    print(os.path.basename(name))
') || fail "design.json could not be read"
[ -n "$names" ] || fail "design.json lists no files"
sources=""
for name in $names; do
  [ -f "$rtl/$name" ] || fail "missing $rtl/$name"
  sources="$sources $rtl/$name"
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
"
bench=$root/tests/dec_reset_frame_tb.sv
for file in $models $bench; do
  [ -f "$file" ] || fail "missing $file"
done

# pad models with fixed directions, as Verilator refuses the kit's inout pads on chip inputs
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
rm -rf "$out/obj"
if ! timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-assign unique --x-initial unique --top-module dec_reset_frame_tb \
    --Mdir "$out/obj" -o bench $models "$out/pads.v" $sources "$bench" > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -20
  fail "the bench did not build (log in $out/build.log)"
fi

# run
log=$out/run.log
timeout 300 "$out/obj/bench" +verilator+seed+1 > "$log" 2>&1
status=$?
grep -E "^(FAIL|DEC RESET FRAME)" "$log"
[ $status -eq 0 ] || fail "the run ended with status $status (log in $log)"
grep -q "^%Error" "$log" && fail "Verilator reported an error (log in $log)"

final=$(grep "^DEC RESET FRAME" "$log" | tail -n 1)
case "$final" in
  "DEC RESET FRAME PASS"*) ;;
  "DEC RESET FRAME FAIL"*) fail "$final" ;;
  *) fail "the bench gave no final line (log in $log)" ;;
esac
grep -q "^FAIL" "$log" && fail "a check failed (log in $log)"

echo "dec_reset_frame: PASS"
