#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the forwarded clock pin moves to the north edge off its centre, and one capture flop leaves its pin
SPOIL = """
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
place_pin -pin_name rx_clk -layer M5 -pin_size {0.024 0.4} -force_to_die_boundary \\
  -location [list [expr { [ord::dbu_to_microns [$die xCenter]] + 10.0 }] [ord::dbu_to_microns [$die yMax]]]
set flop [lindex [[$block findGroup capture_row] getInsts] 0]
lassign [$flop getLocation] x y
$flop setLocation $x [expr { $y + [ord::microns_to_dbu 50.0] }]
write_db $::env(SPOILED_DATABASE)
"""

EXPECTED = ["pin rx_clk on the north side", "rx_clk is", "capture flop"]


def run_check(level, database=None):
    env = dict(os.environ)
    if database:
        env["CHECK_DATABASE"] = database
    makefiles = ["-f", "flow/flow.mk"] + (["-f", "flow/top.mk"] if level == "top" else [])
    command = ["make", "--no-print-directory", "-C", ROOT, *makefiles, f"{level}-floorplan-check"]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def self_test():
    build = os.path.join(ROOT, "build", "cmp_channel")
    placed = os.path.join(build, "results", "3_place.odb")
    if not os.path.exists(placed):
        print(f"self-test: no placed partition at {placed}")
        return 1
    spoiled = os.path.join(build, "check", "spoiled.odb")
    os.makedirs(os.path.dirname(spoiled), exist_ok=True)
    script = os.path.join(build, "check", "spoil.tcl")
    with open(script, "w") as handle:
        handle.write(SPOIL)
    env = dict(os.environ, SPOILED_DATABASE=spoiled, RESULTS_DIR=os.path.join(build, "results"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(spoiled):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("self-test: could not write the spoiled database")
        return 1

    code, output = run_check("channel", spoiled)
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    for line in failures:
        print(line)
    missing = [text for text in EXPECTED if not any(text in line for line in failures)]
    if code == 0 or missing:
        print(f"self-test: the check did not fail as expected (exit {code}, missing {missing})")
        return 1
    print(f"self-test: the spoiled partition failed {len(failures)} checks, as it should")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", nargs="?", choices=["cmp_channel", "currant_cmp"])
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.level:
        parser.error("name a level or give --self-test")
    level = "channel" if arguments.level == "cmp_channel" else "top"
    code, output = run_check(level)
    for line in output.splitlines():
        if line.startswith(("FAIL ", "outline ", "slvt ", "scan flops", "chain from", "[INFO FLW", "[ERROR")):
            print(line)
    if code != 0:
        print(f"check_floorplan: {arguments.level} failed (exit {code})")
    return 1 if code != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
