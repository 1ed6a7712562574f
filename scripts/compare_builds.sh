#!/bin/sh
# Compares the stage outputs of two builds of one commit, in flow order.
# Databases are compared as DEF, since an .odb holds the path it was
# written from.
set -u

first=${1:?usage: compare_builds.sh FIRST_BUILD SECOND_BUILD [OUT_DIR]}
second=${2:?usage: compare_builds.sh FIRST_BUILD SECOND_BUILD [OUT_DIR]}
out=${3:-build/compare}
threads=${THREADS:-4}

mkdir -p "$out/first" "$out/second"
report=$out/report.txt
: > "$report"

# stage outputs in flow order
# Every database that either build wrote is compared, so a stage that only
# one of them ran shows as missing.
synth=flow/orfs/results/ihp-sg13g2/pamir/base/1_2_yosys.v
# patterns expand inside each build
listed() {
  for pattern in "$@"; do
    (cd "$first" && ls -d $pattern)
    (cd "$second" && ls -d $pattern)
  done 2>/dev/null | sort -u
}
databases=$(listed flow/*.odb | sort -V)
stages="
$synth
$databases
flow/7_7_sta.log
flow/8_pamir.gds
$(listed flow/views/* handoff/*)
"

checksum() {
  build=$1
  file=$2
  side=$3
  path=$build/$file
  if [ ! -s "$path" ]; then
    echo missing
    return
  fi
  case $file in
    *.odb)
      def=$out/$side/$(basename "$file" .odb).def
      if ! ODB=$path DEF=$def openroad -no_init -threads "$threads" -exit scripts/write_def.tcl \
          > "$def.log" 2>&1; then
        echo unreadable
        return
      fi
      md5sum < "$def" | cut -c1-32
      ;;
    *)
      md5sum < "$path" | cut -c1-32
      ;;
  esac
}

differ=0
missing=0
for stage in $stages; do
  first_sum=$(checksum "$first" "$stage" first)
  second_sum=$(checksum "$second" "$stage" second)
  if [ "$first_sum" = missing ] || [ "$second_sum" = missing ] || \
     [ "$first_sum" = unreadable ] || [ "$second_sum" = unreadable ]; then
    state=missing
    missing=$((missing + 1))
  elif [ "$first_sum" = "$second_sum" ]; then
    state=same
  else
    state=differs
    differ=$((differ + 1))
  fi
  printf '%-60s %-32s %-32s %s\n' "$stage" "$first_sum" "$second_sum" "$state" | tee -a "$report"
done

if [ "$differ" -gt 0 ] || [ "$missing" -gt 0 ]; then
  first_stage=$(awk '$4 != "same" {print $1; exit}' "$report")
  echo "FAIL builds differ: $differ outputs differ, $missing missing, first at $first_stage" | tee -a "$report"
  exit 1
fi
echo "PASS builds equal: every stage output is the same" | tee -a "$report"
