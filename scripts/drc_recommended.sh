#!/bin/sh
# The kit's recommended DRC rules on the final GDS. The sign-off DRC runs the
# kit's deck without them; this runs the kit's runner (run_drc.py) on the
# tables that hold them, with recommended rules on, and fails on any marker
# of those tables:
#   topmetal2        TM2.bR: 5 um between TopMetal2 lines when one is wider
#                    than 5 um over a parallel run of more than 50 um
#   pad              Pad.fR_*
#   mim              MIM.gR
#   npnsubstratetie  npn13G2.bR, npn13G2L.cR
# The kit's deck as installed finds no TM2.bR marker where two TopMetal2
# lines 10 um wide stand 3 um apart over 100 um (tests/cases/
# tm2_spacing_fault.py), so scripts/tm2_wide_spacing.py judges that rule from
# its text as well. The kit's runner and deck are read, never changed.
#
# usage: scripts/drc_recommended.sh [GDS [OUT_DIR [TOPCELL]]]
# Exits non-zero if the runner stops, its merged report or a table's log is
# missing or unreadable, a log does not show the recommended rules enabled
# and each one executed, or either part finds a marker; prints the markers by
# rule.
set -u

gds=${1:-build/flow/8_pamir.gds}
out=${2:-build/drc_recommended}
top=${3:-pamir_chip}
drc_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc
python=${PYTHON_EXE:-/opt/eda/bin/python3}
tables="topmetal2 pad mim npnsubstratetie"

if [ ! -s "$gds" ]; then
  echo "FAIL $gds is missing or empty"
  exit 1
fi
if [ ! -s "$drc_dir/run_drc.py" ]; then
  echo "FAIL $drc_dir/run_drc.py is missing"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

table_args=""
for table in $tables; do
  table_args="$table_args --table=$table"
done
# The runner exits non-zero when it finds a marker as well as when it stops,
# so its status is judged with its report below.
# shellcheck disable=SC2086
"$python" "$drc_dir/run_drc.py" --path="$gds" --topcell="$top" --run_dir="$out" \
  --mp="${DRC_THREADS:-4}" $table_args > "$out/run_drc.log" 2>&1
runner=$?

"$python" - "$out" "$tables" "$runner" <<'EOF'
import glob
import os
import re
import sys
import xml.etree.ElementTree as ET

out, tables, runner = sys.argv[1], sys.argv[2].split(), int(sys.argv[3])
failed = False
# rules that the recommended switch adds, by table
recommended = {
    "topmetal2": ["TM2.bR"],
    "pad": ["Pad.fR_"],
    "mim": ["MIM.gR"],
    "npnsubstratetie": ["npn13G2.bR", "npn13G2L.cR"],
}
for table in tables:
    logs = glob.glob(os.path.join(out, "*_%s.log" % table))
    if len(logs) != 1:
        print("FAIL table %s: %d logs, expected one" % (table, len(logs)))
        failed = True
        continue
    log = open(logs[0], errors="replace").read()
    if "KLayout DRC run for tables '%s' completed" % table not in log:
        print("FAIL table %s: the log does not show the table's run completed" % table)
        failed = True
    if "RECOMMENDED enabled: true" not in log:
        print("FAIL table %s: the log does not show the recommended rules enabled" % table)
        failed = True
    for rule in recommended[table]:
        if "Executing rule " + rule not in log:
            print("FAIL table %s: the log does not show rule %s executed" % (table, rule))
            failed = True

# The runner merges the tables' reports into one.
counts = {}
places = []
reports = glob.glob(os.path.join(out, "*_full.lyrdb"))
root = None
if len(reports) != 1:
    print("FAIL %d merged reports (*_full.lyrdb), expected one" % len(reports))
    failed = True
else:
    try:
        root = ET.parse(reports[0]).getroot()
    except (OSError, ET.ParseError) as error:
        print("FAIL cannot read %s: %s" % (reports[0], error))
        failed = True
if root is not None:
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        print("FAIL %s has no items or categories section" % reports[0])
        failed = True
    else:
        names = [c.findtext("name") for c in categories.findall("category")]
        print("kit deck, tables %s: %d rules, %d markers (%s)"
              % (", ".join(tables), len(names), len(items.findall("item")), os.path.basename(reports[0])))
        for item in items.findall("item"):
            category = (item.findtext("category") or "").strip().strip("'")
            counts[category] = counts.get(category, 0) + 1
            text = ""
            values = item.find("values")
            if values is not None:
                first = values.find("value")
                if first is not None and first.text:
                    text = first.text.strip()
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", text)]
            if len(numbers) >= 4:
                xs, ys = numbers[0::2], numbers[1::2]
                places.append("%s at (%.2f, %.2f)" % (category, sum(xs) / len(xs), sum(ys) / len(ys)))
            else:
                places.append("%s: %s" % (category, text[:80]))
if runner != 0 and not counts:
    print("FAIL run_drc.py exited with %d and reported no marker" % runner)
    failed = True
for category in sorted(counts):
    print("FAIL %s: %d markers" % (category, counts[category]))
for place in places[:20]:
    print("  " + place)
if counts or failed:
    sys.exit(1)
print("PASS kit deck: no marker with the recommended rules on")
EOF
kit=$?

"$python" scripts/tm2_wide_spacing.py "$gds" "$top"
own=$?
if [ $kit -ne 0 ] || [ $own -ne 0 ]; then
  echo "FAIL recommended rules"
  exit 1
fi
echo "PASS recommended rules"
