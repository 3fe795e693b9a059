import argparse
import os
import sys

import odb

UTILIZATION_PCT = 52.0
TOLERANCE_PCT = 2.0
CHANNEL_LIMIT_UM = 30.0
PAIRS = [("u_branch0", "u_branch1"), ("u_branch2", "u_branch3")]

failures = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path, name):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    block = db.getChip().getBlock()
    if block.getName() != name:
        fail(f"{path} holds {block.getName()}, not {name}")
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/eq_branch/scan.odb",
                        help="the partition after scan replacement, on its floorplan")
    parser.add_argument("--top", default="build/redonda_eq/final.odb")
    arguments = parser.parse_args()

    # STARTING UTILIZATION OF THE PARTITION
    block = read(arguments.partition, "eq_branch")
    microns = block.getDbUnitsPerMicron()
    cells = srams = 0.0
    flops = scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / microns ** 2
        if master.isBlock():
            srams += size
        elif not master.isFiller():
            cells += size
            flops += master.getName().startswith("sg13g2_df")
            scan_flops += master.getName().startswith("sg13g2_sdf")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / microns ** 2
    if core_area <= 0 or srams <= 0:
        fail(f"{arguments.partition} has no core area or no SRAM")
    if flops or not scan_flops:
        fail(f"{arguments.partition} holds {flops} plain flops and {scan_flops} scan flops, so scan replacement has not run")
    utilization = 100.0 * (cells + srams) / core_area
    print(f"utilization eq_branch: ({cells:.0f} + {srams:.0f}) um2 / {core_area:.0f} um2 = {utilization:.1f}% "
          f"(plan {UTILIZATION_PCT:.0f}% +-{TOLERANCE_PCT:.0f}), core {core.dx() / microns:.2f} x {core.dy() / microns:.2f} um")
    if abs(utilization - UTILIZATION_PCT) > TOLERANCE_PCT:
        failures.append(f"starting utilization {utilization:.1f}%")

    # CHANNELS BETWEEN THE PARTITIONS
    top = read(arguments.top, "redonda_eq")
    microns = top.getDbUnitsPerMicron()
    for west_name, east_name in PAIRS:
        west, east = top.findInst(west_name), top.findInst(east_name)
        if west is None or east is None:
            fail(f"{arguments.top} lacks {west_name} or {east_name}")
        west_box, east_box = west.getBBox(), east.getBBox()
        channel = (east_box.xMin() - west_box.xMax()) / microns
        overlap = min(west_box.yMax(), east_box.yMax()) - max(west_box.yMin(), east_box.yMin())
        print(f"channel {west_name} to {east_name}: {channel:.2f} um (limit {CHANNEL_LIMIT_UM:.0f}), "
              f"facing over {overlap / microns:.2f} um")
        if overlap <= 0:
            failures.append(f"{west_name} and {east_name} do not face each other")
        if not 0 <= channel <= CHANNEL_LIMIT_UM:
            failures.append(f"channel {west_name} to {east_name} {channel:.2f} um")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS starting utilization and channels")


main()
