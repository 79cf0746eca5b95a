"""The kit's DRC deck on the SRAMs' areas of a GDS, with the macros' own shapes

signoff's drc takes the kit's SRAMs as black boxes (their pins and metal),
so a fault between the layout's shapes and a shape inside a macro that is
not in its black box, such as a via next to one of the macro's own vias, is
not in its report. This check cuts each SRAM's area out of the GDS, with a
margin, as flat shapes of every layer: the macro's own, the cells' and the
wiring. Pin (datatype 16) and fill (datatype 28) shapes on poly, li1 and
met1 to met5 are counted as drawn metal. It runs the kit's sky130A_mr.drc
(front and back end) on each cut, and lists every marker but those within
BAND um of the cut's edge, where the cut itself makes shapes narrow.

The kit's 32x512 macro cut alone with a margin of 3 um gives no marker, so
a marker here comes from what the layout adds; the cases of make
macro-drc-test show a fault on the kit's 32x256 macro.

Usage: macro_drc.py --gds GDS --out DIR [--deck DECK] [--threads N] [--jobs N]
                    [--margin UM] [--band UM] [--box X1,Y1,X2,Y2]

--box limits the cuts to one area (the test's small cases). The check
fails on any marker, on a GDS with no SRAM, on a deck run that fails or
leaves no report, and on a report it can't read.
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
            for index, trans in enumerate(inst.cell_inst.each_cplx_trans()):
                box = cell.bbox().transformed(trans).to_dtype(layout.dbu)
                found.append(("%s#%d" % (cell.name, len(found)), cell.name, box))
    return found


def cut(layout, top, window, path):
    dbu = layout.dbu
    out = db.Layout()
    out.dbu = dbu
    name = "macro_cut"
    cell = out.create_cell(name)
    box = window.to_itype(dbu)
    clip = db.Region(box)
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        datatype = info.datatype
        if info.layer in METAL_LAYERS and datatype in COUNTED_AS_DRAWN:
            datatype = 20
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & clip
        if region.is_empty():
            continue
        cell.shapes(out.layer(info.layer, datatype)).insert(region)
        shapes += region.count()
    out.write(path)
    return name, shapes


def run_deck(args, gds, top_name, report, log):
    command = ["klayout", "-b", "-r", args.deck, "-rd", "input=" + gds, "-rd", "topcell=" + top_name,
               "-rd", "report=" + report, "-rd", "feol=true", "-rd", "beol=true",
               "-rd", "thr=%d" % args.threads]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status


def markers(report):
    database = rdb.ReportDatabase()
    database.load(report)
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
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
            found.append((rule, box))
    return found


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
    parser.add_argument("--box")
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
    limit = None
    if args.box:
        x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
        limit = db.DBox(x1, y1, x2, y2)

    cuts = []
    for label, master, box in macros:
        window = box.enlarged(args.margin, args.margin)
        if limit is not None:
            window = window & limit
            if window.empty():
                continue
        index = len(cuts)
        gds = os.path.join(args.out, "cut_%d.gds" % index)
        top_name, shapes = cut(layout, top, window, gds)
        print("macro_drc: cut %d, %s at (%.3f, %.3f) to (%.3f, %.3f) um, %d shapes"
              % (index, master, window.left, window.bottom, window.right, window.top, shapes))
        cuts.append((index, master, window, gds, top_name))
    if not cuts:
        fail("no macro lies in the box %s" % args.box)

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
