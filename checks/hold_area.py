import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 8.0
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def area(block, inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["eq_branch", "redonda_eq"])
    parser.add_argument("--odb", help="default build/LEVEL/final.odb")
    parser.add_argument("--before", help="the level's database before hold repair, for a second count")
    arguments = parser.parse_args()
    path = arguments.odb or os.path.join("build", arguments.level, "final.odb")
    block = read(path)
    if block.getName() != arguments.level:
        fail(f"{path} holds {block.getName()}, not {arguments.level}")

    # STANDARD CELLS
    # Fill and other physical-only cells are left out, as in the flow's area.
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
    cell_area = sum(area(block, inst) for inst in cells)
    if cell_area <= 0:
        fail(f"{path} holds no standard cells")

    # HOLD BUFFERS BY NAME
    # Hold repair names every buffer it inserts holdN.
    named = [inst for inst in cells if HOLD_NAME.match(inst.getName())]
    named_area = sum(area(block, inst) for inst in named)
    share = 100.0 * named_area / cell_area
    print(f"hold area {arguments.level}: {len(named)} hold buffers, {named_area:.1f} um2 of {cell_area:.1f} um2 "
          f"of standard cells, {share:.2f}% (limit {LIMIT_PCT:.0f}%), from {path}")

    # BUFFERS ADDED SINCE THE DATABASE BEFORE REPAIR
    if arguments.before:
        before = {inst.getName() for inst in read(arguments.before).getInsts()}
        added = [inst for inst in cells if inst.getName() not in before and DELAY_CELL.match(inst.getMaster().getName())]
        added_area = sum(area(block, inst) for inst in added)
        unnamed = [inst.getName() for inst in added if not HOLD_NAME.match(inst.getName())]
        print(f"hold area {arguments.level}: {len(added)} buffers added since {arguments.before}, {added_area:.1f} um2, "
              f"{100.0 * added_area / cell_area:.2f}%, {len(unnamed)} of them not named hold")
        share = max(share, 100.0 * added_area / cell_area)

    if share >= LIMIT_PCT:
        fail(f"hold buffers take {share:.2f}% of the standard-cell area of {arguments.level}, limit {LIMIT_PCT:.0f}%")
    print(f"PASS hold buffers of {arguments.level} under {LIMIT_PCT:.0f}% of the standard-cell area")


main()
