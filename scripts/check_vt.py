#!/usr/bin/env python3
"""SLVT share of the placed standard cells of an mvv database, and its utilization.

Run inside OpenROAD:
    openroad -python -no_init -exit scripts/check_vt.py --odb DATABASE [--limit 25] [--max-utilization PERCENT]
"""

import argparse
import re
import sys

import odb

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
PHYSICAL_NAMES = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL|ENDCAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--max-utilization", type=float, help="largest utilization in percent")
    options = parser.parse_args()
    if options.max_utilization is not None and not 0 < options.max_utilization <= 100:
        parser.error(f"--max-utilization {options.max_utilization:g} must be above 0 and at most 100")

    database = odb.dbDatabase.create()
    odb.read_db(database, options.odb)
    block = database.getChip().getBlock()

    # Count placed standard cells, leaving out fill, taps and endcaps
    cells = 0
    slvt = 0
    used_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        used_area += master.getWidth() * master.getHeight()
        if master.isBlock() or not inst.isPlaced():
            continue
        cells += 1
        slvt += master.getName().endswith("_SL")

    core = block.getCoreArea()
    utilization = 100.0 * used_area / (core.dx() * core.dy())
    share = 100.0 * slvt / cells if cells else 0.0
    if options.max_utilization is None:
        print(f"utilization {utilization:.1f}% (cells and macros over the core area)")
    else:
        print(f"utilization {utilization:.1f}% (cells and macros over the core area, limit {options.max_utilization:g}%)")
    print(f"SLVT {slvt} of {cells} standard cells, {share:.1f}% (limit {options.limit:g}%)")
    over_utilization = options.max_utilization is not None and utilization > options.max_utilization
    if cells == 0 or share > options.limit or over_utilization:
        print("VT CHECK FAILED")
        sys.exit(1)
    print("VT CHECK PASSED")


if __name__ == "__main__":
    main()
