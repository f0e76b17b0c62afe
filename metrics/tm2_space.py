"""Hold a GDS to the kit's recommended TopMetal2 rule TM2.bR.

TM2.bR: a TopMetal2 line wider than 5.0 um keeps 5.0 um of space to any other
TopMetal2 shape along a parallel run of more than 50.0 um (not checked inside
inductor regions). The sign-off command's DRC leaves the kit's recommended
rules out. The kit's own deck (run_drc.py --table topmetal2), run on the bad
case of tests/cases/drc_recommended, gives one marker of the two: the wide line
beside the narrow one. Its two-layer separation check is shielded by a wide
line's own shape, so two wide lines facing each other, as the core ring's VDD
and VSS lines do, give no marker. So the rule is
written here as the deck defines its parts: the wide parts are the TopMetal2
outside inductor regions, shrunk and grown by half the width; the space check
is the deck's single-layer one on merged TopMetal2, at 5.0 um with a projection
of more than 50.0 um, and a pair counts where either edge lies on a wide part.

    python3 tm2_space.py GDS TOPCELL REPORT

Writes REPORT and exits 0 on 'TM2.BR PASS'. Any other end, a missing file, a
missing top cell or no TopMetal2 at all, fails.
"""
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def check(gds, topcell):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        return ["TM2.BR FAIL: no top cell %s in %s" % (topcell, gds)], False
    dbu = layout.dbu

    def region(spec):
        index = layout.find_layer(*spec)
        if index is None:
            return kdb.Region()
        return kdb.Region(top.begin_shapes_rec(index))

    tm2 = region(TOPMETAL2)
    tm2.merge()
    if tm2.is_empty():
        return ["TM2.BR FAIL: no TopMetal2 shapes in %s" % topcell], False
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = (tm2 - region(IND)).sized(-half).sized(half)
    wide_edges = wide.edges()
    pairs = tm2.space_check(int(round(SPACE_UM / dbu)), False, kdb.Region.Euclidian,
                            None, int(round(RUN_UM / dbu)) + 1, None)
    hits = []
    for pair in pairs.each():
        on_wide = any(not (kdb.Edges([edge]) & wide_edges).is_empty()
                      for edge in (pair.first, pair.second))
        if on_wide:
            hits.append(pair)
    lines = ["TopMetal2: %d merged shapes, %d with parts wider than %.1f um, %d space pairs under "
             "%.1f um over runs above %.1f um" % (tm2.count(), wide.count(), WIDTH_UM, pairs.count(),
                                                   SPACE_UM, RUN_UM)]
    for pair in sorted(hits, key=lambda p: (p.bbox().center().x, p.bbox().center().y)):
        box = pair.bbox()
        centre = box.center()
        lines.append("TM2.bR at (%.2f, %.2f): space %.2f um over %.2f um" % (
            centre.x * dbu, centre.y * dbu, pair.distance() * dbu,
            max(box.width(), box.height()) * dbu))
    if hits:
        lines.append("TM2.BR FAIL: %d markers in %s" % (len(hits), topcell))
        return lines, False
    lines.append("TM2.BR PASS: no marker in %s" % topcell)
    return lines, True


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tm2_space.py GDS TOPCELL REPORT")
    gds, topcell, report = sys.argv[1:]
    try:
        lines, ok = check(gds, topcell)
    except Exception as error:  # a crash is a failure, never a pass
        lines, ok = ["TM2.BR FAIL: %s" % error], False
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
