#!/bin/sh
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$model_dir/../.." && pwd)
work=${MODEL_BUILD:-$root/build/protocol}
threads=2
limit=300
status=0

mkdir -p "$work" || exit 1

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# build a verifier from a model, optionally with one constant changed
build() {
  name=$1
  source=$2
  change=${3:-}
  if [ -n "$change" ]; then
    sed "$change" "$source" > "$work/$name.m" || return 1
    cmp -s "$source" "$work/$name.m" && { echo "FAIL: $name: the change matched nothing"; return 1; }
  else
    cp "$source" "$work/$name.m" || return 1
  fi
  rumur --threads $threads --deadlock-detection stuttering -o "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 \
    || { echo "FAIL: $name: rumur"; cat "$work/$name.rumur.log"; return 1; }
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1 \
    || { echo "FAIL: $name: cc"; cat "$work/$name.cc.log"; return 1; }
}

# run a verifier, and print its states and time
verify() {
  name=$1
  start=$(date +%s)
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$work/$name.log")
  if [ $code -eq 124 ]; then
    echo "$name: did not finish in $limit s"
    return 2
  fi
  echo "$name: ${states:-no state count}, $seconds s, exit $code"
  if [ $code -ne 0 ] || ! grep -q "No error found" "$work/$name.log" || [ -z "$states" ]; then
    grep -A2 "error trace for the error" "$work/$name.log" | sed -n 3p
    return 1
  fi
  return 0
}

# a variant with one protection removed must be refuted
refute() {
  name=$1
  verify "$name"
  code=$?
  if [ $code -eq 1 ] && grep -q "error trace for the error" "$work/$name.log"; then
    echo "$name: refuted as expected"
    return 0
  fi
  echo "FAIL: $name was not refuted"
  return 1
}

slot=$model_dir/slot_handshake.m
store=$model_dir/store_pipeline.m

build slot_handshake "$slot" && verify slot_handshake || status=1
build slot_handshake_no_reset "$slot" 's/^  RESETS: true;/  RESETS: false;/' && verify slot_handshake_no_reset || status=1
build store_pipeline "$store" && verify store_pipeline || status=1

build slot_unordered "$slot" 's/^  ORDERED: true;/  ORDERED: false;/' && refute slot_unordered || status=1
build slot_early_ack "$slot" 's/^  DEFER_ACK: true;/  DEFER_ACK: false;/' && refute slot_early_ack || status=1
build store_no_interlock "$store" 's/^  INTERLOCKS: true;/  INTERLOCKS: false;/' && refute store_no_interlock || status=1

if [ $status -ne 0 ]; then
  echo "FAIL: protocol models"
  exit 1
fi
echo "PASS: protocol models"
