#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/reset_xcheck"
plusargs=""

for option in "$@"; do
  case "$option" in
    --skip-reset) plusargs="+skip_reset" ;;
    *) echo "reset_xcheck: unknown option $option" >&2; exit 2 ;;
  esac
done

if [ -z "${PDK_ROOT:-}" ]; then
  echo "reset_xcheck: FAIL, PDK_ROOT is not set" >&2
  exit 1
fi

# kit models
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models="
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
"

for model in $models; do
  if [ ! -f "$model" ]; then
    echo "reset_xcheck: FAIL, missing model $model" >&2
    exit 1
  fi
done

for tool in iverilog vvp timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "reset_xcheck: FAIL, $tool not found" >&2
    exit 1
  fi
done

# design files, as design.json lists them
files=$(cd "$root" && python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    print(name)
') || { echo "reset_xcheck: FAIL, design.json could not be read" >&2; exit 1; }
files=$(for file in $files; do echo "$root/$file"; done)
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "reset_xcheck: FAIL, missing design file $file" >&2
    exit 1
  fi
done

mkdir -p "$out"

# build
# Icarus prints a "sorry" line for every ifnone edge path in the cell
# models. Those paths carry no delay, so the lines are left in the log.
if ! iverilog -g2012 -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
    "$root/tests/reset_xcheck_tb.v" $files $models > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/build.log" >&2
  echo "reset_xcheck: FAIL, the simulation did not build (log in $out/build.log)" >&2
  exit 1
fi

# run
timeout 600 vvp -n "$out/reset_xcheck.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"

if [ $status -ne 0 ]; then
  echo "reset_xcheck: FAIL, vvp ended with status $status" >&2
  exit 1
fi

if grep -q "RESET XCHECK FAIL" "$out/run.log" || ! grep -q "RESET XCHECK PASS" "$out/run.log"; then
  echo "reset_xcheck: FAIL" >&2
  exit 1
fi

echo "reset_xcheck: PASS"
