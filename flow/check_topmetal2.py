#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys
import tempfile

import klayout.db as db

# TopMetal2 drawing is GDS 134/0: the kit's layer map (sg13g2.map, "TopMetal2 NET,SPNET,PIN,LEFPIN,VIA 134 0")
# and its DRC layer definitions (topmetal2_drw = get_polygons(134, 0)).
TOPMETAL2 = (134, 0)
TOPMETAL1 = (126, 0)

# TM2.bR from the kit's rule values (sg13g2_tech_default.json): TM2_bR 5.0, TM2_bR_w 5.0, TM2_bR_cr 50.0
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0

REPORT_LIMIT = 20


class CheckError(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: not readable as a layout: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{path}: no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{path}: {len(tops)} top cells ({names}); name one with --top")
    return tops[0]


def flat_region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def check(path, top_name=None):
    layout = read_layout(path)
    cell = top_cell(layout, path, top_name)
    if cell.bbox().empty():
        raise CheckError(f"{path}: top cell {cell.name} is empty")
    dbu = layout.dbu

    # Flatten TopMetal2, straps and rings included
    metal = flat_region(layout, cell, TOPMETAL2)
    strap_count = flat_region(layout, cell, TOPMETAL1).count()

    # Keep the parts wider than 5 um: an opening by half the width drops every narrower line.
    # Inductor regions are not left out, unlike the kit's deck: the check is stricter without them.
    half_width = round(WIDTH_UM / 2 / dbu)
    wide = metal.sized(-half_width).sized(half_width)

    # Space under 5 um between a wide part and any TopMetal2, over a projected run of more than 50 um.
    # Shielding stays off: with it, a wide line's own edge hides the other wide line, so two wide straps
    # 3 um apart pass unseen. Without it, a measure across a third line would need 2 + 2 + 2 um at the
    # kit's TM2.a and TM2.b minima, which is over 5 um, so no false report comes from it.
    found = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
                                   round(RUN_UM / dbu) + 1, None, False)

    # Count each facing pair once: two wide lines give it from both sides
    pairs = {}
    for pair in found.each():
        key = frozenset(edge_key(edge) for edge in (pair.first, pair.second))
        pairs.setdefault(key, pair)
    return cell.name, dbu, metal, wide, strap_count, list(pairs.values())


def edge_key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


def report(path, top_name=None):
    print(f"check_topmetal2: reading {path}")
    try:
        name, dbu, metal, wide, strap_count, pairs = check(path, top_name)
    except CheckError as error:
        print(f"check_topmetal2: ERROR {error}")
        return 2
    print(f"check_topmetal2: top cell {name}, TopMetal1 {TOPMETAL1[0]}/{TOPMETAL1[1]} shapes {strap_count}")
    print(f"check_topmetal2: TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]} shapes {metal.count()}, "
          f"wider than {WIDTH_UM} um {wide.count()}")
    count = len(pairs)
    for index, pair in enumerate(pairs):
        if index == REPORT_LIMIT:
            print(f"  ... {count - REPORT_LIMIT} more")
            break
        box = pair.bbox()
        print(f"  TM2.bR space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    verdict = "FAIL" if count else "PASS"
    print(f"{verdict} TM2.bR: {count} violations (space {SPACE_UM} um where a line is wider than {WIDTH_UM} um "
          f"over a run of more than {RUN_UM} um), {metal.count()} TopMetal2 shapes")
    return 1 if count else 0


# A supply ring 10 um wide around 300 x 300 um
RING = [(0, 0, 300, 10), (0, 290, 300, 300), (0, 10, 10, 290), (290, 10, 300, 290)]

# Self-test cases: (name, [(x0, y0, x1, y1) in um], violations expected)
CASES = [
    ("wide_3um_run_60um", [(0, 0, 60, 6), (0, 9, 60, 15)], True),
    ("wide_6um_run_60um", [(0, 0, 60, 6), (0, 12, 60, 18)], False),
    ("narrow_3um_run_60um", [(0, 0, 60, 4), (0, 7, 60, 11)], False),
    ("wide_3um_run_40um", [(0, 0, 40, 6), (0, 9, 40, 15)], False),
    ("wide_and_narrow_3um_run_60um", [(0, 0, 60, 6), (0, 9, 60, 11)], True),
    ("single_wide_line", [(0, 0, 200, 10)], False),
    ("ring_and_strap_3um", RING + [(13, 20, 19, 280)], True),
    ("ring_and_strap_5um", RING + [(15, 20, 21, 280)], False),
]


def write_case(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TM2_CASE")
    layer = layout.layer(*TOPMETAL2)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(path)


def selftest(case_dir):
    if case_dir:
        os.makedirs(case_dir, exist_ok=True)
    else:
        case_dir = tempfile.mkdtemp(prefix="check_topmetal2_")
    misses = 0
    for name, boxes, violating in CASES:
        path = os.path.join(case_dir, f"{name}.gds")
        write_case(path, boxes)
        status = report(path)
        expected = 1 if violating else 0
        outcome = "as expected" if status == expected else "NOT AS EXPECTED"
        print(f"selftest: {name}: exit {status}, expected {expected}, {outcome}")
        misses += status != expected

    # Unreadable input
    path = os.path.join(case_dir, "not_a_layout.gds")
    with open(path, "w") as handle:
        handle.write("not a layout\n")
    status = report(path)
    print(f"selftest: not_a_layout: exit {status}, expected 2, {'as expected' if status == 2 else 'NOT AS EXPECTED'}")
    misses += status != 2

    total = len(CASES) + 1
    print(f"selftest: cases in {case_dir}")
    print(f"{total - misses} passed, {misses} failed")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) of a GDS")
    parser.add_argument("gds", nargs="?", help="layout to check")
    parser.add_argument("--top", help="top cell, where the layout has several")
    parser.add_argument("--selftest", action="store_true", help="check generated cases against their expected outcome")
    parser.add_argument("--case-dir", help="folder for the self-test's layouts (default: a new temporary folder)")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.case_dir)
    if not args.gds:
        parser.error("a GDS path or --selftest is needed")
    return report(args.gds, args.top)


if __name__ == "__main__":
    sys.exit(main())
