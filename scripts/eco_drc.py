#!/usr/bin/env python3
"""Design rules of the places where an ECO's GDS differs from the GDS it was made on.

The sign-off run checks a large die on a sample of its windows, which need not hold an ECO's few
cells and wires. This script finds every place where the top cell of the ECO's GDS differs from that
of the earlier GDS (its own shapes on each layer, and the cells it places), cuts both GDS files into
the same tiles around those places, runs the kit flow's KLayout deck on each tile of each, and fails
on any marker that the ECO's tile has and the earlier tile has not. Markers that both have (those of
the kit's own cells, and those that the cut makes at a tile's edge) are counted but not judged. New
markers of a rule named with --unjudged are listed and counted, and not judged either.

It fails, too, when the two layouts do not differ, when a deck run fails or writes no report, and
when a marker's place cannot be read.

    eco_drc.py --before OLD.gds --after ECO.gds --top TOP --deck DECK.lydrc --out DIR [--jobs N]
               [--unjudged RULE ...]
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"eco_drc: FAIL {message}")
    sys.exit(1)


def read_top(path, top):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    return layout, cell


def differences(before, after):
    """Region of the top cells' own shapes that only one layout has, and of cells placed in one only"""
    (layout_a, top_a), (layout_b, top_b) = before, after
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"the GDS files have different database units ({layout_a.dbu} and {layout_b.dbu})")
    layers = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    region = db.Region()
    changed_layers = []
    for layer, datatype in sorted(layers):
        shapes = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(layer, datatype)
            shapes.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        difference = shapes[0] ^ shapes[1]
        if not difference.is_empty():
            changed_layers.append(f"{layer}/{datatype}")
            region += difference

    def placed(layout, top):
        cells = {}
        for instance in top.each_inst():
            key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans))
            cells[key] = instance.bbox()
        return cells

    cells_a, cells_b = placed(layout_a, top_a), placed(layout_b, top_b)
    changed_cells = [box for key, box in cells_a.items() if key not in cells_b]
    changed_cells += [box for key, box in cells_b.items() if key not in cells_a]
    for box in changed_cells:
        region.insert(box)
    return region.merged(), changed_layers, len(changed_cells)


def tiles_of(region, dbu, tile_um):
    """Grid tiles (in um, lower-left corners) that the region reaches"""
    tile = int(round(tile_um / dbu))
    tiles = set()
    for polygon in region.each():
        box = polygon.bbox()
        for column in range(box.left // tile, box.right // tile + 1):
            for row in range(box.bottom // tile, box.top // tile + 1):
                square = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
                if not (region & db.Region(square)).is_empty():
                    tiles.add((column, row))
    return sorted(tiles)


def cut(layout, top, box, out):
    clipped = layout.clip(top.cell_index(), box)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(out, options)


def run_deck(deck, gds, report, log):
    with open(log, "w") as stream:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return f"the deck ended with exit {status} on {gds}, see {log}"
    if not os.path.isfile(report):
        return f"the deck wrote no report for {gds}, see {log}"
    return None


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
FORMS = ("edge-pair: ", "polygon: ", "box: ", "edge: ", "path: ", "text: ")


def markers(report, tile_box):
    """(rule, place) of each marker whose place reaches the tile, and how many markers the report holds"""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    found = set()
    total = 0
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not rule or not values:
            fail(f"a marker of {report} has no rule or no place")
        for value in values:
            total += 1
            if not value.startswith(FORMS):
                fail(f"cannot read the place '{value[:60]}' of a {rule} marker in {report}")
            numbers = [float(number) for number in NUMBER.findall(value.split(":", 1)[1])]
            if len(numbers) < 4 or len(numbers) % 2:
                fail(f"cannot read the place '{value[:60]}' of a {rule} marker in {report}")
            xs, ys = numbers[0::2], numbers[1::2]
            place = db.DBox(min(xs), min(ys), max(xs), max(ys))
            if place.overlaps(tile_box) or tile_box.contains(place.center()):
                found.add((rule, value))
    return found, total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=5.0, help="tile size in um")
    parser.add_argument("--margin", type=float, default=1.0, help="layout kept around each tile, in um")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--unjudged", nargs="*", default=[], help="rules whose new markers are listed, not judged")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.deck):
        fail(f"no deck {arguments.deck}")
    before = read_top(arguments.before, arguments.top)
    after = read_top(arguments.after, arguments.top)
    dbu = before[0].dbu
    region, changed_layers, changed_cells = differences(before, after)
    if region.is_empty():
        fail("the two layouts do not differ, so there is nothing to check")
    tiles = tiles_of(region, dbu, arguments.tile)
    print(f"eco_drc: the top cells differ on layers {', '.join(changed_layers) or 'none'} and in {changed_cells} "
          f"placed cells; {len(tiles)} tiles of {arguments.tile:g} um reach the differences")

    os.makedirs(arguments.out, exist_ok=True)
    jobs = []
    for column, row in tiles:
        tile_box = db.DBox(column * arguments.tile, row * arguments.tile,
                           (column + 1) * arguments.tile, (row + 1) * arguments.tile)
        cut_box = tile_box.enlarged(arguments.margin, arguments.margin)
        for label, (layout, top) in (("before", before), ("after", after)):
            stem = os.path.join(arguments.out, f"tile_{column}_{row}_{label}")
            cut(layout, top, cut_box, stem + ".gds")
            jobs.append((column, row, label, tile_box, stem))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        errors = list(pool.map(lambda job: run_deck(arguments.deck, os.path.abspath(job[4] + ".gds"),
                                                    os.path.abspath(job[4] + ".lyrdb"), job[4] + ".log"), jobs))
    for error in errors:
        if error:
            fail(error)

    results = {}
    for column, row, label, tile_box, stem in jobs:
        results[(column, row, label)] = markers(stem + ".lyrdb", tile_box)
    new_markers = []
    for column, row in tiles:
        (old, old_total), (new, new_total) = results[(column, row, "before")], results[(column, row, "after")]
        added = sorted(new - old)
        print(f"eco_drc: tile {column * arguments.tile:g},{row * arguments.tile:g} um: {len(old)} markers before, "
              f"{len(new)} after, {len(added)} new ({old_total} and {new_total} in the cut)")
        new_markers += [(column, row, rule, value) for rule, value in added]
    judged = [marker for marker in new_markers if marker[2] not in arguments.unjudged]
    for column, row, rule, value in new_markers:
        verdict = "not judged" if rule in arguments.unjudged else "judged"
        print(f"eco_drc: new marker {rule} at {value} (tile {column * arguments.tile:g},{row * arguments.tile:g} um, "
              f"{verdict})")
    unjudged = len(new_markers) - len(judged)
    if judged:
        fail(f"{len(judged)} markers in the ECO's layout that the earlier layout lacks, and {unjudged} not judged")
    print(f"eco_drc: PASS {len(tiles)} tiles, no judged marker that the earlier layout lacks, {unjudged} not judged")


if __name__ == "__main__":
    main()
