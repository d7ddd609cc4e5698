#!/usr/bin/env python3
# ==============================================================================
# check_eco_caps.py : instance and area caps of an ECO revision
# ==============================================================================
"""Compare an ECO database with the frozen base it started from.

Counts netlist instances (macros and physical-only cells such as fill left
out) that were added, removed, resized or moved, against 4% of the base's
instances, and the added standard-cell area against 2% of the base's.
Exit status 1 when a cap is broken, 2 when the check cannot run.
"""

import argparse
import os
import subprocess
import sys
import tempfile

INSTANCE_CAP_PCT = 4.0
AREA_CAP_PCT = 2.0


def dump(odb, folder, label):
    out = os.path.join(folder, label + ".tsv")
    env = dict(os.environ, FDC_DUMP_ODB=odb, FDC_DUMP_OUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dump_instances.tcl")
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                         env=env, capture_output=True, text=True)
    if run.returncode != 0 or "dump_instances:" not in run.stdout:
        sys.stderr.write(run.stdout + run.stderr)
        raise RuntimeError(f"could not read {odb}")
    cells = {}
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise RuntimeError(f"unparsed line in {out}: {line!r}")
            name, master, x, y, area, physical, block = fields
            if physical == "1" or block == "1":
                continue
            cells[name] = (master, int(x), int(y), float(area))
    if not cells:
        raise RuntimeError(f"no instances in {odb}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="frozen routed base database")
    parser.add_argument("eco", help="ECO revision's database")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        try:
            base = dump(args.base, folder, "base")
            eco = dump(args.eco, folder, "eco")
        except RuntimeError as error:
            print(f"FAIL eco caps: {error}")
            return 2

    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moved = [name for name in eco if name in base and eco[name][0] == base[name][0]
             and eco[name][1:3] != base[name][1:3]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    changed_pct = 100.0 * changed / len(base)

    base_area = sum(cell[3] for cell in base.values())
    eco_area = sum(cell[3] for cell in eco.values())
    area_pct = 100.0 * (eco_area - base_area) / base_area

    print(f"base instances {len(base)}, added {len(added)}, removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moved)}")
    print(f"base cell area {base_area:.1f} um2, ECO cell area {eco_area:.1f} um2")
    failed = False
    verdict = "PASS" if changed_pct <= INSTANCE_CAP_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} instances changed {changed_pct:.2f}% (cap {INSTANCE_CAP_PCT}%)")
    verdict = "PASS" if area_pct <= AREA_CAP_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} cell area added {area_pct:.2f}% (cap {AREA_CAP_PCT}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
