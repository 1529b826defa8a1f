"""Where the markers that an extra-rules run left out lie.

scripts/drc_windows.py keeps a marker only in the window whose core holds its centre. This
report reads every window's own report and gives, by rule, how many markers each window found,
and the largest distance of any of them from the outline of its window, which is the edge along
which the window was cut out of the GDS, or the block's own edge. Markers on a cut edge come from
the cut itself (shapes cut short, wells cut open).
It is a report, not a check: it exits with 1 only when it can't read a window.
"""
import argparse
import collections
import glob
import os
import sys

import klayout.db as db
import klayout.rdb as rdb


def shape_of(value):
    for test, getter in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_box", "box"),
                         ("is_edge", "edge"), ("is_path", "path"), ("is_text", "text")):
        if getattr(value, test)():
            return getattr(value, getter)()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir", help="run folder of scripts/drc_windows.py")
    arguments = parser.parse_args()
    reports = sorted(glob.glob(os.path.join(arguments.run_dir, "windows", "*.lyrdb")))
    if not reports:
        sys.exit(f"no window report in {arguments.run_dir}/windows")
    rules = collections.Counter()
    total = 0
    farthest = 0.0
    for report_path in reports:
        gds = report_path[:-len(".lyrdb")] + ".gds"
        if not os.path.isfile(gds):
            sys.exit(f"no window layout {gds}")
        layout = db.Layout()
        layout.read(gds)
        clip = layout.top_cell().dbbox()
        report = rdb.ReportDatabase("")
        report.load(report_path)
        found = 0
        for item in report.each_item():
            shapes = [shape for shape in (shape_of(value) for value in item.each_value()) if shape is not None]
            if not shapes:
                sys.exit(f"marker without geometry in {report_path}")
            box = db.DBox()
            for shape in shapes:
                box += shape.bbox()
            farthest = max(farthest, min(box.left - clip.left, clip.right - box.right,
                                         box.bottom - clip.bottom, clip.top - box.top))
            rules[report.category_by_id(item.category_id()).name()] += 1
            found += 1
        total += found
        print(f"{os.path.basename(report_path)[:-6]:28s} {found:6d} markers")
    for rule, count in rules.most_common():
        print(f"  {rule:26s} {count:6d}")
    print(f"{total} markers in {len(reports)} window reports, the farthest {farthest:.3f} um from its window's outline")


if __name__ == "__main__":
    main()
