#!/bin/sh
# Antenna check of the final GDS with a stricter copy of the kit's antenna
# deck, in which a diode counts only where it is joined on the gate's own
# net below the metal being judged, so that a macro pin whose LEF carries no
# antenna values cannot hide a long wire. The copy is written at run time
# into the output folder; the kit's deck is read, never changed.
#
# usage: scripts/antenna_strict.sh [GDS [OUT_DIR]]
# Exits non-zero if klayout fails, its report is missing or unreadable, or
# any marker is found; prints the markers by rule.
set -eu

gds=${1:-build/flow/8_pamir.gds}
out=${2:-build/antenna_strict}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -s "$gds" ]; then
  echo "FAIL $gds is missing or empty"
  exit 1
fi
if [ ! -s "$deck_dir/antenna.drc" ]; then
  echo "FAIL $deck_dir/antenna.drc is missing"
  exit 1
fi

mkdir -p "$out"
# klayout resolves the report path from elsewhere: give it absolute paths.
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# The three edits must all have taken, or the copy is the kit's deck.
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area("; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    echo "FAIL the strict copy of antenna.drc lacks: $pattern"
    exit 1
  fi
done

# The deck takes every core unless told, and it runs beside sign-off.
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=pamir_chip -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" \
  > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "FAIL klayout stopped"; exit 1; }

python3 - "$out/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ET
path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print("FAIL cannot read %s: %s" % (path, error))
    sys.exit(1)
items = root.find("items")
if items is None:
    print("FAIL %s has no items section" % path)
    sys.exit(1)
counts = {}
places = []
for item in items.findall("item"):
    category = (item.findtext("category") or "?").strip("'")
    counts[category] = counts.get(category, 0) + 1
    values = item.find("values")
    shape = values.findtext("value") if values is not None else None
    places.append("%s %s" % (category, (shape or "?")[:120]))
rules = [c.findtext("name") for c in root.iter("category")]
print("antenna_strict: %d rules read from %s" % (len(rules), path))
for category in sorted(counts):
    print("FAIL %s: %d markers" % (category, counts[category]))
if counts:
    for place in places[:20]:
        print("marker %s" % place)
    print("antenna_strict: %d markers" % sum(counts.values()))
    sys.exit(1)
print("antenna_strict: no marker")
EOF
