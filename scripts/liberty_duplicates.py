"""Cells defined in more than one Liberty file of a sign-off corner.

For each [[corner]] of the sign-off configuration (its includes merged by
corner name), the files of the corner are the kit's standard-cell Liberty of
that corner's name, the Liberty of each [[macro]] at that corner's process
and supply (sg13g2_sram/lib/MACRO_<name>.lib, or else the one file
MACRO_<slow|typ|fast>_<supply>_*.lib), and the corner's extra_lib files.
A cell that two of these files define, or one file twice, is a failure:
which definition a tool takes then depends on the order of reading.

usage: python3 scripts/liberty_duplicates.py [signoff/pamir.toml]
Exits non-zero on a duplicate, a corner without files, a file that is
missing or defines no cell, or a configuration it cannot read.
"""
import glob
import os
import re
import sys
import tomllib

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_$!]+)\"?\s*\)")


def expand(path, variables):
    path = path.replace("$PDK_ROOT", os.environ.get("PDK_ROOT", "/opt/pdk"))
    path = path.replace("$FLOW_HOME", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    for name, value in variables.items():
        path = path.replace("$" + name, value)
    return path


def load(path, seen):
    if path in seen:
        raise ValueError("%s includes itself" % path)
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    merged = {"corner": {}, "macro": [], "vars": dict(data.get("vars", {}))}
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        sub = load(include, seen)
        for name, corner in sub["corner"].items():
            merged["corner"].setdefault(name, {}).update(corner)
        merged["macro"] += sub["macro"]
        merged["vars"].update(sub["vars"])
    for corner in data.get("corner", []):
        merged["corner"].setdefault(corner["name"], {}).update(corner)
    merged["macro"] += [m["name"] for m in data.get("macro", [])]
    return merged


def cells_of(path):
    names = []
    with open(path, errors="replace") as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                names.append(match.group(1))
    return names


def main():
    config = sys.argv[1] if len(sys.argv) > 1 else "signoff/pamir.toml"
    try:
        merged = load(config, set())
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("FAIL cannot read %s: %s" % (config, error))
        return 1
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    stdcell_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
    sram_dir = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    failed = False
    if not merged["corner"]:
        print("FAIL %s names no corner" % config)
        return 1
    for name in sorted(merged["corner"]):
        corner = merged["corner"][name]
        files = [os.path.join(stdcell_dir, "sg13g2_stdcell_%s.lib" % name)]
        process, supply = name.split("_")[0], name.split("_")[1]
        for macro in merged["macro"]:
            exact = os.path.join(sram_dir, "%s_%s.lib" % (macro, name))
            if os.path.exists(exact):
                files.append(exact)
                continue
            found = sorted(glob.glob(os.path.join(sram_dir, "%s_%s_%s_*.lib" % (macro, process, supply))))
            if len(found) != 1:
                print("FAIL corner %s: %d Liberty files of macro %s" % (name, len(found), macro))
                failed = True
            files += found
        extra = corner.get("extra_lib", [])
        if isinstance(extra, str):
            extra = [extra]
        files += [expand(path, merged["vars"]) for path in extra]
        defined = {}
        for path in files:
            if not os.path.isfile(path):
                print("FAIL corner %s: %s is missing" % (name, path))
                failed = True
                continue
            names = cells_of(path)
            if not names:
                print("FAIL corner %s: %s defines no cell" % (name, path))
                failed = True
            for cell in names:
                defined.setdefault(cell, []).append(os.path.basename(path))
        twice = {cell: where for cell, where in defined.items() if len(where) > 1}
        for cell in sorted(twice):
            print("FAIL corner %s: %s is defined in %s" % (name, cell, ", ".join(twice[cell])))
        if twice:
            failed = True
        print("corner %s: %d files, %d cells, %d defined more than once"
              % (name, len(files), len(defined), len(twice)))
    if failed:
        return 1
    print("PASS every cell of every corner is defined once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
