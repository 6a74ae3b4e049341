# The project's own check that no routed VIA12 cut stands nearer than 23 nm corner to corner to a V1 cut drawn
# inside a standard cell (the deck's V1.S.2 distance), on a whole GDS, where sign-off's DRC reads sampled windows.
# Cuts of the cells named in V1_SKIP_CELLS (hardened blocks, checked on their own GDS) are left out.
#   $PYTHON_EXE scripts/v1_cut_check.py GDS [V1_SKIP_CELLS="bzd_lane"]     exit 1 on any pair, or on no cut read
import math
import os
import sys

import klayout.db as kdb

CLEAR_NM = 23.0


def main():
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    cut_layer = layout.find_layer(21, 0)
    if cut_layer is None:
        print("v1 cut check: FAIL, no V1 layer (21/0) in %s" % sys.argv[1])
        return 1
    skip = set(os.environ.get("V1_SKIP_CELLS", "").split())
    shapes = top.begin_shapes_rec(cut_layer)
    skipped = [cell.cell_index() for cell in layout.each_cell() if cell.name in skip]
    if skipped:
        shapes.unselect_cells(skipped)
    routed, drawn = [], {}
    grid = 4000
    while not shapes.at_end():
        name = shapes.cell().name
        box = shapes.shape().bbox().transformed(shapes.trans())
        if name.startswith("VIA_VIA12"):
            routed.append(box)
        elif not name.startswith("VIA_"):
            drawn.setdefault((box.left // grid, box.bottom // grid), []).append(box)
        shapes.next()
    if not routed or not drawn:
        print("v1 cut check: FAIL, %d routed and %d cell cuts read" % (len(routed), len(drawn)))
        return 1
    misses = []
    for box in routed:
        for gx in range(box.left // grid - 1, box.left // grid + 2):
            for gy in range(box.bottom // grid - 1, box.bottom // grid + 2):
                for other in drawn.get((gx, gy), []):
                    dx = max(other.left - box.right, box.left - other.right)
                    dy = max(other.bottom - box.top, box.bottom - other.top)
                    if dx > 0 and dy > 0:
                        gap = math.hypot(dx, dy) * layout.dbu * 1000
                        if gap < CLEAR_NM:
                            misses.append((gap, box.center().x * layout.dbu, box.center().y * layout.dbu))
    for gap, x, y in sorted(misses):
        print("v1 cut check: routed V1 at (%.3f, %.3f) um, %.1f nm from a cell's V1" % (x, y, gap))
    print("v1 cut check: %s, %d routed V1 cuts, %d pairs under %.0f nm" % ("FAIL" if misses else "pass", len(routed),
                                                                             len(misses), CLEAR_NM))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
