import argparse
import sys

import klayout.db as db

PLACEMENTS = {"cmp_channel": 8, "fakeram_256x128": 8, "fakeram7_64x256": 8}


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    return layout


def shapes_by_layer(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            counts[str(layout.get_info(index))] = number
    return counts


def placements(cell):
    return sum(parent.child_inst().size() for parent in cell.each_parent_inst())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--channel", required=True)
    arguments = parser.parse_args()

    top = read(arguments.top)
    names = [cell.name for cell in top.top_cells()]
    if names != ["currant_cmp"]:
        fail(f"{arguments.top} has the top cells {names}, not currant_cmp alone")

    for name, expected in PLACEMENTS.items():
        cell = top.cell(name)
        if cell is None:
            fail(f"{arguments.top} has no cell {name}")
        if placements(cell) != expected:
            fail(f"{arguments.top} places {name} {placements(cell)} times, not {expected}")

    # the merged partition against its own layout
    channel = read(arguments.channel)
    own = channel.cell("cmp_channel")
    if own is None or [cell.name for cell in channel.top_cells()] != ["cmp_channel"]:
        fail(f"{arguments.channel} does not hold cmp_channel as its only top cell")
    merged = top.cell("cmp_channel")
    if merged.bbox() != own.bbox():
        fail(f"cmp_channel in {arguments.top} spans {merged.bbox()}, the partition's layout {own.bbox()}")
    merged_shapes = shapes_by_layer(top, merged)
    own_shapes = shapes_by_layer(channel, own)
    if merged_shapes != own_shapes:
        layers = sorted(set(merged_shapes.items()) ^ set(own_shapes.items()))
        fail(f"cmp_channel in {arguments.top} differs from the partition's layout on {layers[:4]}")
    if merged.child_instances() != own.child_instances():
        fail(f"cmp_channel in {arguments.top} places {merged.child_instances()} cells,"
             f" the partition's layout {own.child_instances()}")
    print(f"cmp_channel: placed 8 times, and its cell matches the partition's layout in bounding box, in the"
          f" number of shapes on each layer ({sum(own_shapes.values())} on {len(own_shapes)} layers) and in the"
          f" number of cell placements ({own.child_instances()})")

    for name in ("fakeram_256x128", "fakeram7_64x256"):
        cell = top.cell(name)
        if cell.bbox().empty():
            print(f"{name}: placed 8 times as an empty cell")
        else:
            print(f"{name}: placed 8 times, {sum(shapes_by_layer(top, cell).values())} shapes")


if __name__ == "__main__":
    main()
