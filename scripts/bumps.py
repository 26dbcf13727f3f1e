#!/usr/bin/env python3
"""Write the top's supply bumps into signoff/currant_cmp.toml as power.sources.

The flow places one M9 pin of VDD or VSS on the strap under each bump pad (flow/currant_cmp/bumps.tcl).
Each bump is handed to sign-off as points along that strap segment, 2 um apart.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff", "currant_cmp.toml")
BEGIN = "# supply bumps, written by scripts/bumps.py from the bump pins of the top"
END = "# end of supply bumps"
STEP = 2.0

LIST_PINS = """
read_db $::env(BUMP_DATABASE)
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "bump $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
"""


def read_bumps(database):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(LIST_PINS)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=dict(os.environ, BUMP_DATABASE=database),
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f"bumps: openroad failed on {database}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    dbu = None
    bumps = {"VDD": [], "VSS": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["dbu"]:
            dbu = int(fields[1])
        elif fields[:1] == ["bump"]:
            bumps[fields[1]].append((fields[2], *map(int, fields[3:7])))
    if dbu is None or not bumps["VDD"] or not bumps["VSS"]:
        sys.exit(f"bumps: no bump pins of both rails in {database}")
    return bumps, dbu


def points(bumps, dbu):
    found = {}
    for net, boxes in bumps.items():
        found[net] = []
        for layer, x_min, y_min, x_max, y_max in sorted(boxes, key=lambda box: (box[1], box[2])):
            x = (x_min + x_max) / 2 / dbu
            count = round((y_max - y_min) / dbu / STEP)
            for k in range(count + 1):
                found[net].append((layer, x, y_min / dbu + k * STEP))
    return found


def block(found, bumps):
    lines = [BEGIN,
             f"# ({len(bumps['VDD'])} on VDD, {len(bumps['VSS'])} on VSS, each as points {STEP:g} um apart on",
             "# the M9 strap under its 16 um pad)"]
    for net, entries in found.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in entries)
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?",
                        default=os.path.join(ROOT, "build", "currant_cmp", "results", "2_floorplan.odb"))
    arguments = parser.parse_args()
    bumps, dbu = read_bumps(arguments.database)
    with open(CONFIG) as handle:
        text = handle.read()
    generated = block(points(bumps, dbu), bumps)
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        sys.exit(f"bumps: {CONFIG} has no block from '{BEGIN}' to '{END}' in its [power] table")
    text = pattern.sub(lambda match: generated, text)
    with open(CONFIG, "w") as handle:
        handle.write(text)
    print(f"bumps: {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps written to {CONFIG}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
