"""SLVT share of the standard cells in a database.

Run under OpenROAD's Python:
    openroad -no_init -no_splash -exit -python scripts/check_slvt.py \
        --db build/flow/5_place.odb
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from checks import Checker, load

MAX_SHARE = 0.32

# Physical-only cells, which the specification's share does not count
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def flavour(master_name):
    suffix = master_name.rsplit("_", 1)[-1]
    if not master_name.endswith(f"_ASAP7_75t_{suffix}") or suffix not in ("L", "R", "SL"):
        raise RuntimeError(f"{master_name} is not an ASAP7 7.5-track cell")
    return suffix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database to measure")
    parser.add_argument("--max-share", type=float, default=MAX_SHARE,
                        help="largest share of SLVT cells, as a fraction")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        _, block = load(arguments.db)

        counts = collections.Counter()
        areas = collections.Counter()
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_PREFIXES):
                continue
            suffix = flavour(name)
            counts[suffix] += 1
            areas[suffix] += master.getWidth() * master.getHeight()

        total = sum(counts.values())
        if total == 0:
            raise RuntimeError("no standard cells")
        share = counts["SL"] / total
        area_share = areas["SL"] / sum(areas.values())
        print(f"cells: {total} standard cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
        checker.result("SLVT share", share <= arguments.max_share,
                       f"{counts['SL']} of {total} cells, {100 * share:.2f}% "
                       f"(limit {100 * arguments.max_share:.2f}%), {100 * area_share:.2f}% of cell area")
    except Exception as error:  # a check that can't run fails
        checker.result("SLVT share", False, f"could not run: {error}")

    checker.finish("check_slvt")


if __name__ == "__main__":
    main()
