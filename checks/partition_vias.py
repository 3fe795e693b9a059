import argparse
import os
import sys

import klayout.db as db


def via_layers(map_file):
    layers = {}
    for line in open(map_file):
        words = line.split()
        if len(words) == 4 and "VIA" in words[1].split(",") and "Via" in words[0]:
            layers[words[0]] = (int(words[2]), int(words[3]))
    if not layers:
        raise ValueError(f"{map_file} names no via layer")
    return layers


def read(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


# Placements of a cell anywhere below the top cell.
def placements(layout, cell_index, top_index):
    if cell_index == top_index:
        return 1
    total = 0
    for parent in layout.cell(cell_index).each_parent_inst():
        total += parent.inst().size() * placements(layout, parent.parent_cell_index(), top_index)
    return total


# Via shapes under a cell, flattened through every level below it: the raw
# count, and the merged region, whose polygons are the distinct vias since
# cuts never touch. The shapes are walked one by one, because a region built
# straight from the iterator of a cell in a large layout counted shapes from
# outside that cell.
def flat_vias(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0, db.Region()
    polygons = []
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        polygons.append(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    return len(polygons), db.Region(polygons).merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", default="redonda_eq")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", nargs="+", required=True, metavar="CELL=GDS:PLACEMENTS",
                        help="a cell of the block, the GDS that it comes from and its placement count")
    options = parser.parse_args()

    lines = []
    failures = 0
    try:
        layers = via_layers(options.map)
        block = read(options.block)
        top = block.cell(options.top)
        if top is None:
            raise ValueError(f"{options.block} has no cell {options.top}")
        for entry in options.expect:
            name, _, rest = entry.partition("=")
            source, _, expected = rest.rpartition(":")
            own = read(source)
            own_cell = own.cell(name)
            merged = block.cell(name)
            if own_cell is None or merged is None:
                raise ValueError(f"cell {name} missing from {source if own_cell is None else options.block}")

            # PLACEMENTS IN THE BLOCK
            count = placements(block, merged.cell_index(), top.cell_index())
            lines.append(f"{name}: {count} placements in {options.top} (expected {expected}), against {source}")
            if count != int(expected):
                failures += 1
                lines.append(f"  wrong number of placements")
            for instance in sorted((item for item in top.each_inst() if item.cell_index == merged.cell_index()),
                                   key=lambda item: (-item.trans.disp.y, item.trans.disp.x)):
                lines.append(f"  placed at ({instance.trans.disp.x / 1000:.2f}, {instance.trans.disp.y / 1000:.2f}) um, "
                             f"{instance.trans.to_s().split()[0]}")

            # VIAS BY LAYER
            # Merged, the vias must match in number and place. Shapes that the
            # block repeats exactly on top of its own are shown, not failed.
            lines.append(f"  {'layer':<8} {'own':>9} {'block':>9} {'own, merged':>12} {'block, merged':>14} "
                         f"{'missing':>8} {'extra':>8}")
            total = 0
            for layer_name, layer in layers.items():
                own_count, own_region = flat_vias(own, own_cell, layer)
                block_count, block_region = flat_vias(block, merged, layer)
                missing = (own_region - block_region).count()
                extra = (block_region - own_region).count()
                distinct = block_region.count()
                total += own_count
                wrong = missing or extra or distinct != own_region.count()
                failures += bool(wrong)
                lines.append(f"  {layer_name:<8} {own_count:9d} {block_count:9d} {own_region.count():12d} {distinct:14d} "
                             f"{missing:8d} {extra:8d}{'  DIFFERS' if wrong else ''}"
                             f"{f'  {block_count - own_count} shapes repeated' if block_count > own_count else ''}")
            if not total:
                failures += 1
                lines.append(f"  {source} holds no via under {name}")
    except (ValueError, RuntimeError, OSError) as error:
        print(f"FAIL partition vias: {error}")
        return 1

    with open(options.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FAIL partition vias: {failures} differences, in {options.out}")
        return 1
    print(f"PASS partition vias: every placed cell holds exactly the vias of its own GDS, in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
