import re
import sys

import klayout.db as kdb

ORIENTATIONS = {
    "N": kdb.Trans.R0, "W": kdb.Trans.R90, "S": kdb.Trans.R180, "E": kdb.Trans.R270,
    "FN": kdb.Trans.M90, "FW": kdb.Trans.M135, "FS": kdb.Trans.M0, "FE": kdb.Trans.M45,
}


def layer_numbers(map_file):
    """Pin and label layers of each routing layer, from the stream map."""
    pins, labels = {}, {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kind, number, datatype = fields
        if kind == "PIN,LEFPIN":
            pins[name] = (int(number), int(datatype))
        elif name == "NAME" and kind.endswith("/PIN"):
            labels[kind.split("/")[0]] = (int(number), int(datatype))
    return pins, labels


def def_pins(def_file):
    """(name, layer, box in DEF units) for every port of every pin."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section is None:
        raise SystemExit("check_gds: no PINS section in " + def_file)
    found = []
    for entry in section.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        if name is None:
            continue
        layer, box = None, None
        for token in re.finditer(
                r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry):
            if token.group(1):
                layer = token.group(1)
                box = kdb.Box(*(int(token.group(i)) for i in range(2, 6)))
            else:
                if layer is None:
                    raise SystemExit("check_gds: pin %s is placed before its layer" % name.group(1))
                trans = kdb.Trans(ORIENTATIONS[token.group(8)], int(token.group(6)), int(token.group(7)))
                found.append((name.group(1).replace("\\", ""), layer, trans * box))
                layer = None
    return units, found


def main(gds_file, def_file, map_file):
    pins, labels = layer_numbers(map_file)
    units, ports = def_pins(def_file)
    if not ports:
        raise SystemExit("check_gds: no placed pins in " + def_file)

    layout = kdb.Layout()
    layout.read(gds_file)
    top = layout.top_cells()
    design = re.search(r"\nDESIGN (\S+) ;", open(def_file).read()).group(1)
    if len(top) != 1 or top[0].name != design:
        raise SystemExit("check_gds: top cells %s, expected %s" % ([c.name for c in top], design))
    top = top[0]
    scale = layout.dbu * units

    failures = []
    empty = [c.name for c in layout.each_cell() if c.is_empty() and not c.name.startswith("RM_IHPSG13_1P_BITKIT")]
    if empty:
        failures.append("empty cells: " + " ".join(empty[:10]))

    for name, layer, box in ports:
        if layer not in pins or layer not in labels:
            failures.append("%s: no pin or label layer for %s in the map" % (name, layer))
            continue
        region = kdb.Box(round(box.left / scale), round(box.bottom / scale),
                         round(box.right / scale), round(box.top / scale))
        pin_layer = layout.find_layer(*pins[layer])
        label_layer = layout.find_layer(*labels[layer])
        if pin_layer is None or not kdb.Region(top.begin_shapes_rec_touching(pin_layer, region)).interacting(
                kdb.Region(region)).count():
            failures.append("%s: no %s shape on %d/%d" % (name, layer, *pins[layer]))
        texts = [] if label_layer is None else [
            shape.shape().text_string for shape in top.begin_shapes_rec_touching(label_layer, region)
            if shape.shape().is_text()]
        if name not in texts:
            failures.append("%s: no label on %d/%d" % (name, *labels[layer]))

    for failure in failures[:20]:
        print("check_gds: " + failure)
    if failures:
        raise SystemExit("check_gds: %d failures in %s" % (len(failures), gds_file))
    print("check_gds: %d pin shapes with their labels, no empty cell, top cell %s" % (len(ports), design))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_gds.py GDS DEF MAP")
    main(*sys.argv[1:])
