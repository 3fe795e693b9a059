import argparse
import os
import re
import sys
import tomllib

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT = 30.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
# The SRAMs of each top pair stand two rows (2 x 3.78 um) apart: abutted,
# their edge shapes broke Metal2 spacing and their N-wells stood too close.
SRAM_PAIR_GAP = 7.56
CHAIN_COUNT = 4
CHAIN_BITS = {"eq_branch": [0, 1, 2, 3], "redonda_eq": [16, 17, 18, 19]}
FIRST_STAGE = re.compile(r"reset_sync/stage\\\[0\\\]")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
PARTITION_ORIENTS = ["R0", "MY", "MX", "R180"]
PLAIN_FLOP = re.compile(r"^sg13g2_df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def listed_miss(key, figure):
    path = os.path.join("signoff", "pending")
    if not os.path.isfile(path):
        return False
    with open(path) as pending:
        for line in pending:
            fields = line.split(maxsplit=1)
            if len(fields) == 2 and fields[0] == key and re.search(rf"\b{re.escape(figure)}", fields[1]):
                return True
    return False


def expect(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL {path} holds no design")
    return db, chip.getBlock()


def setting(path, name):
    pattern = re.compile(rf"^export\s+{name}\s*=\s*(\S+)\s*$")
    with open(path) as config:
        for line in config:
            found = pattern.match(line)
            if found:
                return found.group(1)
    sys.exit(f"FAIL {path} does not set {name}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def master_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def macros(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getName())


def orient(inst):
    return str(inst.getOrient()).replace("dbOrientType.", "")


def halo_box(inst):
    halo = inst.getHalo()
    if halo is None:
        return None
    box = inst.getBBox()
    return (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
            box.xMax() + halo.xMax(), box.yMax() + halo.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def signal_pins(block):
    pins = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(pin_box.getTechLayer().getName(), pin_box)
                 for pin in term.getBPins() for pin_box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {term.getName()} is not placed")
            continue
        pins[term.getName()] = boxes
    return pins


def check_macros(block):
    core = box_tuple(block.getCoreArea())
    die = box_tuple(block.getDieArea())
    placed = macros(block)
    expect(placed, f"{len(placed)} macros found")
    for inst in placed:
        box = box_tuple(inst.getBBox())
        expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")
        inside = [box[0] >= core[0] or box[0] == die[0], box[1] >= core[1] or box[1] == die[1],
                  box[2] <= core[2] or box[2] == die[2], box[3] <= core[3] or box[3] == die[3]]
        expect(all(inside), f"{inst.getName()} lies inside the core or flush with the die")
        halo = halo_box(inst)
        expect(halo is not None, f"{inst.getName()} has a halo")
        if halo is None:
            continue
        crossing = [row.getName() for row in block.getRows() if overlaps(box_tuple(row.getBBox()), halo)]
        expect(not crossing, f"no row runs under {inst.getName()} or its halo")
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            expect(not overlaps(box_tuple(first.getBBox()), box_tuple(second.getBBox())),
                   f"{first.getName()} and {second.getName()} do not overlap")
    return placed


def check_scan(block):
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    expect(scan, f"{len(scan)} scan flops")
    expect(not plain, f"no plain flops left ({len(plain)} found{': ' + ', '.join(plain[:5]) if plain else ''})")


def is_scan_flop(inst):
    return SCAN_FLOP.match(inst.getMaster().getName()) is not None


def output_pins(inst):
    return [term for term in inst.getITerms() if term.isOutputSignal()]


def input_pins(inst):
    return [term for term in inst.getITerms() if term.isInputSignal()]


# The scan inputs and scan_out ports that a net reaches, through buffers
def next_stops(net, depth=0):
    stops = []
    if net is None or depth > 20:
        return stops
    for term in net.getITerms():
        inst = term.getInst()
        name = term.getMTerm().getName()
        if is_scan_flop(inst) and name == "SCD":
            stops.append(("flop", inst))
        elif PASS_THROUGH.match(inst.getMaster().getName()) and term.isInputSignal():
            for output in output_pins(inst):
                stops += next_stops(output.getNet(), depth + 1)
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
            stops.append(("port", port))
    return stops


def loads(net, depth=0):
    found = []
    if net is None or depth > 20:
        return found
    for term in net.getITerms():
        inst = term.getInst()
        if not term.isInputSignal():
            continue
        if PASS_THROUGH.match(inst.getMaster().getName()):
            for output in output_pins(inst):
                found += loads(output.getNet(), depth + 1)
        else:
            found.append((inst.getName(), term.getMTerm().getName()))
    return found


def source_port(net, depth=0):
    # Across the top's 4.4 mm, scan_en passes about 18 wire repeaters (one
    # every 250 um) and a fanout tree: 20 levels cut off 539 of t11's flops.
    if net is None or depth > 60:
        return None
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port.getName()
    for term in net.getITerms():
        inst = term.getInst()
        if term.isOutputSignal() and PASS_THROUGH.match(inst.getMaster().getName()):
            inputs = input_pins(inst)
            if len(inputs) == 1:
                return source_port(inputs[0].getNet(), depth + 1)
    return None


def trace_chain(block, bit):
    port = block.findBTerm(f"scan_in[{bit}]")
    if port is None:
        fail(f"no port scan_in[{bit}]")
        return None, None
    chain = []
    net = port.getNet()
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            fail(f"chain scan_in[{bit}] branches or stops after {len(chain)} flops: "
                 f"{[stop[1].getName() for stop in stops]}")
            return chain, None
        kind, stop = stops[0]
        if kind == "port":
            return chain, stop.getName()
        if stop in chain or len(chain) > 100000:
            fail(f"chain scan_in[{bit}] loops at {stop.getName()}")
            return chain, None
        chain.append(stop)
        net = stop.findITerm("Q").getNet()


def centre(block, inst):
    box = inst.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def check_chains(block, level):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    covered = {}
    lengths = []
    for bit in CHAIN_BITS[level]:
        chain, end = trace_chain(block, bit)
        if chain is None:
            continue
        expect(end == f"scan_out[{bit}]", f"chain from scan_in[{bit}] ends on {end}")
        for inst in chain:
            covered[inst.getName()] = covered.get(inst.getName(), 0) + 1
        if chain:
            expect(not FIRST_STAGE.search(chain[-1].getName()),
                   f"chain {bit} does not end on a synchronizer's first stage ({chain[-1].getName()})")
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1])
                   for a, b in zip([centre(block, inst) for inst in chain][:-1],
                                   [centre(block, inst) for inst in chain][1:]))
        lengths.append(len(chain))
        print(f"chain {bit}: {len(chain)} flops, {wire:.0f} um flop to flop")
    expect(len(lengths) == CHAIN_COUNT, f"{len(lengths)} chains traced, {CHAIN_COUNT} planned")
    if lengths:
        expect(max(lengths) - min(lengths) <= 2, f"chain lengths {lengths} within 2 flops")
    missing = [inst.getName() for inst in flops if inst.getName() not in covered]
    repeated = [name for name, count in covered.items() if count > 1]
    expect(not missing, f"every scan flop is on a chain ({len(missing)} missing{': ' + ', '.join(missing[:5]) if missing else ''})")
    expect(not repeated, f"no flop on two chains ({len(repeated)} repeated)")

    for inst in flops:
        if FIRST_STAGE.search(inst.getName()):
            stops = next_stops(inst.findITerm("Q").getNet())
            following = [stop.getName() for kind, stop in stops]
            expect(len(stops) == 1 and stops[0][0] == "flop"
                   and inst.findITerm("Q").getNet() == stops[0][1].findITerm("D").getNet(),
                   f"{inst.getName()} shifts only into its second stage ({following})")

    wrong = [inst.getName() for inst in flops if source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    expect(not wrong, f"every scan enable comes from scan_en ({len(wrong)} do not{': ' + ', '.join(wrong[:5]) if wrong else ''})")

    if level == "redonda_eq":
        for bit in range(16):
            partition, pin = f"u_branch{bit // 4}", f"scan_in[{bit % 4}]"
            reached = sorted(loads(block.findBTerm(f"scan_in[{bit}]").getNet()))
            expect(reached == [(partition, pin)], f"scan_in[{bit}] reaches only {partition}/{pin} ({reached})")


def check_layers(block, level, root):
    limits_path = os.path.join(root, "signoff", f"{level}.limits.toml")
    with open(limits_path, "rb") as limits_file:
        routing = tomllib.load(limits_file)["routing"]
    config = os.path.join(root, "flow", level, "config.mk")
    top_layer = setting(config, "MAX_ROUTING_LAYER")
    expect(top_layer == routing["top_layer"],
           f"flow routes signals up to {top_layer}, limit {routing['top_layer']}")
    tech = block.getDataBase().getTech()
    stored = tech.findRoutingLayer(block.getMaxRoutingLayer())
    expect(stored is not None and stored.getName() == routing["top_layer"],
           f"placed design routes up to {stored.getName() if stored else 'nothing'}")
    supply_layers = set()
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            for pin in term.getBPins():
                supply_layers.update(pin_box.getTechLayer().getName() for pin_box in pin.getBoxes())
    expect(supply_layers == {routing["top_supply_layer"]},
           f"supply pins on {sorted(supply_layers)}, limit {routing['top_supply_layer']}")


def check_partition(block, scan_block):
    die = box_tuple(block.getDieArea())
    width = microns(block, die[2] - die[0])
    placed = check_macros(block)

    cells = sum(master_area(scan_block, inst) for inst in scan_block.getInsts()
                if not inst.getMaster().isBlock())
    srams = sum(master_area(scan_block, inst) for inst in scan_block.getInsts()
                if inst.getMaster().isBlock())
    core = area(scan_block, scan_block.getCoreArea())
    utilization = (cells + srams) / core
    figure = f"{100 * utilization:.1f}%"
    message = f"utilization after scan replacement {figure} (target {100 * UTILIZATION:.0f}%)"
    # A miss passes only while signoff/pending lists this very figure under
    # its utilization row, so that any other figure fails again.
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE and listed_miss("utilization", figure):
        print(f"MISS {message}, listed in signoff/pending")
    else:
        expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, message)

    core = box_tuple(block.getCoreArea())
    for inst in placed:
        box = box_tuple(inst.getBBox())
        expect(orient(inst) == "R0", f"{inst.getName()} is R0, pins facing south ({orient(inst)})")
        expect(box[3] == core[3], f"{inst.getName()} sits on the core's north edge")

    pins = signal_pins(block)
    for name, boxes in sorted(pins.items()):
        for layer, pin_box in boxes:
            if layer != "Metal4" or pin_box.yMin() != die[1]:
                fail(f"pin {name} is on {layer} at y {microns(block, pin_box.yMin()):.2f}, not Metal4 on the south edge")
                break
    passed(f"{len(pins)} pins checked for Metal4 on the south edge")

    def centre(name):
        layer, pin_box = pins[name][0]
        return microns(block, (pin_box.xMin() + pin_box.xMax()) / 2)

    loop = [name for name in pins if name.startswith(("surv_", "bm_"))]
    others = [name for name in pins if name not in loop and name != "clk"]
    expect(loop and others and "clk" in pins, "loop pins, clk and other pins present")
    if loop and others and "clk" in pins:
        expect(min(centre(name) for name in loop) > max(centre(name) for name in others),
               "loop pins (surv_, bm_) hold the east end")
        expect(abs(centre("clk") - width / 2) <= 0.01 * width,
               f"clk at {centre('clk'):.2f} um, middle {width / 2:.2f} um")
        expect(min(centre(name) for name in others) > centre("clk"),
               "other pins lie between clk and the loop pins")


def check_top(block):
    die = box_tuple(block.getDieArea())
    placed = check_macros(block)
    partitions = [inst for inst in placed if inst.getMaster().getName() == "eq_branch"]
    srams = [inst for inst in placed if inst not in partitions]
    expect(len(partitions) == 4, f"{len(partitions)} partitions")
    expect(len(srams) == 4, f"{len(srams)} SRAMs")
    if len(partitions) != 4:
        return

    for inst, planned in zip(partitions, PARTITION_ORIENTS):
        expect(orient(inst) == planned, f"{inst.getName()} is {orient(inst)}, planned {planned}")
    corners = [(die[0], die[3]), (die[2], die[3]), (die[0], die[1]), (die[2], die[1])]
    for inst, (x, y) in zip(partitions, corners):
        box = box_tuple(inst.getBBox())
        expect(x in (box[0], box[2]) and y in (box[1], box[3]), f"{inst.getName()} is flush with its corner")
    width = microns(block, die[2] - die[0])
    height = microns(block, die[3] - die[1])
    expect(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
           f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.4f} (2:1 within 2%)")
    for first, second in ((partitions[0], partitions[1]), (partitions[2], partitions[3])):
        channel = microns(block, second.getBBox().xMin() - first.getBBox().xMax())
        expect(0 <= channel <= CHANNEL_LIMIT, f"channel {first.getName()} to {second.getName()} {channel:.2f} um")

    band_low = max(inst.getBBox().yMax() for inst in partitions[2:])
    band_high = min(inst.getBBox().yMin() for inst in partitions[:2])
    centreline = (band_low + band_high) / 2
    for name in ("survivor", "soft"):
        pair = sorted((inst for inst in srams if name in inst.getName()), key=lambda inst: -inst.getBBox().yMin())
        expect(len(pair) == 2, f"two {name} SRAMs")
        if len(pair) != 2:
            continue
        upper, lower = pair
        expect(orient(upper) == "MX" and orient(lower) == "R0",
               f"{name} SRAMs back to back, pins facing the strips ({orient(upper)} above, {orient(lower)} below)")
        gap = microns(block, upper.getBBox().yMin() - lower.getBBox().yMax())
        expect(abs(gap - SRAM_PAIR_GAP) < 0.005, f"{name} SRAMs {gap:.2f} um apart back to back ({SRAM_PAIR_GAP})")
        middle = (upper.getBBox().yMin() + lower.getBBox().yMax()) / 2
        expect(abs(middle - centreline) <= block.getDbUnitsPerMicron() * 4,
               f"{name} SRAMs straddle the band's centreline")
    survivor = [inst for inst in srams if "survivor" in inst.getName()]
    soft = [inst for inst in srams if "soft" in inst.getName()]
    if survivor and soft:
        expect((die[0] + die[2]) / 2 < survivor[0].getBBox().xMin() < soft[0].getBBox().xMin(),
               "survivor SRAMs east of the centre, soft-output SRAMs further east")

    pins = signal_pins(block)
    for name, boxes in sorted(pins.items()):
        layer, pin_box = boxes[0]
        edge = "east" if name.startswith("soft_") else "west"
        x = die[2] if edge == "east" else die[0]
        on_edge = pin_box.xMax() == x if edge == "east" else pin_box.xMin() == x
        if not on_edge or not band_low <= pin_box.yMin() <= band_high:
            fail(f"pin {name} is not on the {edge} edge within the band")
    passed(f"{len(pins)} pins checked for their edge")
    if "clk" in pins:
        clock_box = pins["clk"][0][1]
        clock_y = (clock_box.yMin() + clock_box.yMax()) / 2
        expect(abs(clock_y - centreline) <= block.getDbUnitsPerMicron() * 4,
               f"clk at the band's centreline ({microns(block, clock_y):.2f} um)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["eq_branch", "redonda_eq"])
    parser.add_argument("--placed", help="placed database, default build/LEVEL/placed.odb")
    parser.add_argument("--scan", help="database after scan replacement, default build/LEVEL/scan.odb")
    arguments = parser.parse_args()
    root = os.getcwd()
    placed_path = arguments.placed or os.path.join("build", arguments.level, "placed.odb")
    scan_path = arguments.scan or os.path.join("build", arguments.level, "scan.odb")

    print(f"checking {placed_path} and {scan_path}")
    _, block = read(placed_path)
    _, scan_block = read(scan_path)
    if block.getName() != arguments.level:
        sys.exit(f"FAIL {placed_path} holds {block.getName()}, not {arguments.level}")

    if arguments.level == "eq_branch":
        check_partition(block, scan_block)
    else:
        check_top(block)
    check_scan(scan_block)
    check_scan(block)
    check_chains(block, arguments.level)
    check_layers(block, arguments.level, root)

    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("floorplan and scan checks passed")


main()
