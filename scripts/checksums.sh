#!/bin/sh
set -eu

view_dir=${VIEW_DIR:-build/flow/views}
handoff_dir=${HANDOFF_DIR:-build/handoff}

files="
$view_dir/pamir_chip.gds
$view_dir/pamir_chip.v
$view_dir/pamir_chip_pg.v
$view_dir/pamir_chip_func.sdc
$view_dir/pamir_chip_shift.sdc
$view_dir/pamir_chip.lef
$view_dir/pamir_chip_slow.lib
$view_dir/pamir_chip_fast.lib
$view_dir/pamir_chip_slow.spef
$view_dir/pamir_chip_fast.spef
$view_dir/pamir_tx_outputs_slow.txt
$view_dir/pamir_tx_outputs_fast.txt
$handoff_dir/pad_order.csv
$handoff_dir/lanes_slow.txt
$handoff_dir/lanes_fast.txt
"

missing=0
for file in $files; do
  if [ ! -s "$file" ]; then
    echo "FAIL $file is missing or empty"
    missing=$((missing + 1))
  fi
done
if [ "$missing" -gt 0 ]; then
  echo "checksums: $missing delivered files missing"
  exit 1
fi

mkdir -p "$handoff_dir"
sha256sum $files > "$handoff_dir/checksums.txt.tmp"
mv "$handoff_dir/checksums.txt.tmp" "$handoff_dir/checksums.txt"
echo "checksums: $(wc -l < "$handoff_dir/checksums.txt") files in $handoff_dir/checksums.txt"
