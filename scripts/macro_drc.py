"""The kit's DRC deck on the SRAMs' areas of a GDS, with the macros' own shapes

signoff's drc takes the kit's SRAMs as black boxes (their pins and metal),
so a fault between the layout's shapes and a shape inside a macro that is
not in its black box, such as a via next to one of the macro's own vias, is
not in its report. This check cuts each SRAM's area out of the GDS, with a
margin of MARGIN um: the macro whole, as a copy of its own cell tree, and
every other shape in the area (cells and wiring) flat and clipped. Pin
(datatype 16) and fill (datatype 28) shapes on poly, li1 and met1 to met5,
the macro's own too, are counted as drawn. It runs the kit's
sky130A_mr.drc (front and back end) on each cut, and lists every marker
but those within BAND um of the cut's edge, where the cut itself makes
the clipped shapes narrow.

The macro keeps its cell names, so the deck's exclusions for the kit's
SRAMs (nwell.6, nsd and psd rules in cells named *sky130_sram_*kbyte_*)
hold as in a full run: the kit's 32x512 macro alone gives no marker here,
and 14 front-end markers of those rules when flattened. Gaps between the
nwells of cells in a row next to a macro read as nwell.2a until fill cells
close them, so the check is for a filled layout.

Usage: macro_drc.py --gds GDS --out DIR [--deck DECK] [--threads N] [--jobs N]
                    [--margin UM] [--band UM]

The check fails on any marker, on a GDS with no SRAM, on a deck run that
fails or leaves no report, and on a report it can't read.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

METAL_LAYERS = (66, 67, 68, 69, 70, 71, 72)  # poly, li1, met1 to met5
COUNTED_AS_DRAWN = (16, 28)  # pin, fill


def fail(message):
    print("macro_drc: FAIL, " + message)
    sys.exit(1)


def macro_instances(layout, top):
    found = []
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name.startswith("sky130_sram_"):
            for trans in inst.cell_inst.each_cplx_trans():
                box = cell.bbox().transformed(trans).to_dtype(layout.dbu)
                found.append((cell, trans, box))
    return found


def cut(layout, top, macro, trans, window, path):
    """Writes the cut: the macro as a copy of its own cell tree, so that the
    deck's exclusions by cell name (nwell.6, nsd and psd in *sky130_sram_*)
    hold as they do in the kit's layout, and every other shape in the window
    flat and clipped."""
    dbu = layout.dbu
    out = db.Layout()
    out.dbu = dbu
    name = "macro_cut"
    cell = out.create_cell(name)
    copy = out.create_cell(macro.name)
    copy.copy_tree(macro)
    cell.insert(db.CellInstArray(copy.cell_index(), trans))
    box = window.to_itype(dbu)
    clip = db.Region(box)
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes_in = top.begin_shapes_rec_touching(index, box)
        shapes_in.unselect_cells([macro.cell_index()])
        region = db.Region(shapes_in) & clip
        if region.is_empty():
            continue
        cell.shapes(out.layer(info.layer, info.datatype)).insert(region)
        shapes += region.count()
    for index in list(out.layer_indexes()):
        info = out.get_info(index)
        if info.layer in METAL_LAYERS and info.datatype in COUNTED_AS_DRAWN:
            out.move_layer(index, out.layer(info.layer, 20))
    out.write(path)
    return name, shapes


def run_deck(args, gds, top_name, report, log):
    command = ["klayout", "-b", "-r", args.deck, "-rd", "input=" + gds, "-rd", "topcell=" + top_name,
               "-rd", "report=" + report, "-rd", "feol=true", "-rd", "beol=true",
               "-rd", "thr=%d" % args.threads]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status


def to_top(database, cell_id, seen=()):
    """Every transformation from a report cell into the cut's top cell. In
    deep mode the deck reports a marker in the cell where it finds it, in
    that cell's coordinates, with the cell's references to its parents."""
    cell = database.cell_by_id(cell_id)
    if cell.name() == database.top_cell_name:
        return [db.DCplxTrans()]
    if cell_id in seen:
        fail("the report's cell %s references itself" % cell.qname())
    found = []
    for reference in cell.each_reference():
        for upper in to_top(database, reference.parent_cell_id, seen + (cell_id,)):
            found.append(upper * reference.trans)
    if not found:
        fail("the report's cell %s has no path to %s" % (cell.qname(), database.top_cell_name))
    return found


def markers(report):
    database = rdb.ReportDatabase()
    database.load(report)
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
        placements = to_top(database, item.cell_id())
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_box():
                box = value.box()
            else:
                fail("%s: a marker of %s that is no polygon, edge pair, edge or box: %s"
                     % (report, rule, value.to_s()))
            for trans in placements:
                found.append((rule, box.transformed(trans)))
    # The same marker can come once from a cell and once from its variant:
    # each place counts once
    unique = {}
    for rule, box in found:
        unique[(rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))] = (rule, box)
    return list(unique.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "sky130A/libs.tech/klayout/drc/sky130A_mr.drc"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--band", type=float, default=1.5)
    args = parser.parse_args()

    for path in (args.gds, args.deck):
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (args.gds, len(tops)))
    top = tops[0]

    macros = macro_instances(layout, top)
    if not macros:
        fail("%s places no sky130_sram_ cell in %s" % (args.gds, top.name))
    cuts = []
    for macro, trans, box in macros:
        master = macro.name
        window = box.enlarged(args.margin, args.margin)
        index = len(cuts)
        gds = os.path.join(args.out, "cut_%d.gds" % index)
        top_name, shapes = cut(layout, top, macro, trans, window, gds)
        print("macro_drc: cut %d, %s at (%.3f, %.3f) to (%.3f, %.3f) um, %d flat shapes beside it"
              % (index, master, window.left, window.bottom, window.right, window.top, shapes))
        cuts.append((index, master, window, gds, top_name))
    def one(entry):
        index, master, window, gds, top_name = entry
        report = os.path.join(args.out, "cut_%d.lyrdb" % index)
        log = os.path.join(args.out, "cut_%d.log" % index)
        if os.path.exists(report):
            os.remove(report)
        status = run_deck(args, gds, top_name, report, log)
        return entry, report, log, status

    faults = []
    edge_markers = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for entry, report, log, status in pool.map(one, cuts):
            index, master, window, gds, top_name = entry
            if status != 0:
                fail("the deck stopped with status %d on cut %d (%s)" % (status, index, log))
            if not os.path.isfile(report):
                fail("the deck left no report for cut %d (%s)" % (index, log))
            inner = window.enlarged(-args.band, -args.band)
            for rule, box in markers(report):
                if inner.contains(box.p1) and inner.contains(box.p2):
                    faults.append((rule, master, box))
                else:
                    edge_markers += 1

    rules = {}
    with open(os.path.join(args.out, "faults.txt"), "w") as listing:
        for rule, master, box in sorted(faults, key=lambda fault: (fault[0], fault[2].left, fault[2].bottom)):
            rules[rule] = rules.get(rule, 0) + 1
            line = "%s in %s's cut at (%.3f, %.3f) to (%.3f, %.3f) um" % (
                rule, master, box.left, box.bottom, box.right, box.top)
            listing.write(line + "\n")
            print("macro_drc: " + line)
    print("macro_drc: %d cuts, %d markers within %.1f um of a cut's edge left out"
          % (len(cuts), edge_markers, args.band))
    if faults:
        counts = ", ".join("%d %s" % (rules[rule], rule) for rule in sorted(rules))
        fail("%d markers (%s), listed in %s" % (len(faults), counts, os.path.join(args.out, "faults.txt")))
    print("macro_drc: PASS, no marker")


if __name__ == "__main__":
    main()
