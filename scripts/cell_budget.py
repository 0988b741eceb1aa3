"""Usage: python3 scripts/cell_budget.py LANE_FOLDER TOP_FOLDER LANES CLUSTER_MAX TOP_MAX TOP_HOLD_MAX [PENDING]"""

import sys
from pathlib import Path

from cell_kinds import count

HOLD_KINDS = ("hold buffers", "operand hold delay cells")


def standard_cells(counts):
    # placed logic cells, without taps, fill, blocks and spares
    return counts["placed cells, fill excluded"] - counts["taps and end caps"] - counts["spare cells"]


ITEMS = ("cluster_cells", "top_cells", "top_hold_cells")


def listed(pending):
    # items of this check that the open-item list holds, each under its own name, which has no colon, so that no
    # row reads as an item of a sign-off check
    if not pending:
        return set()
    items = set()
    for line in Path(pending).read_text().splitlines():
        key = line.split("\t")[0].strip()
        if key in ITEMS:
            items.add(key)
    return items


def main():
    if len(sys.argv) not in (7, 8):
        raise SystemExit(__doc__)
    open_items = listed(sys.argv[7] if len(sys.argv) == 8 else "")
    lane_folder, top_folder = sys.argv[1:3]
    lanes, cluster_max, top_max, hold_max = (int(value) for value in sys.argv[3:7])
    lane = count(lane_folder)
    top = count(top_folder)
    lane_cells = standard_cells(lane)
    top_cells = standard_cells(top)
    cluster_cells = lanes * lane_cells + top_cells
    hold_cells = sum(top[kind] for kind in HOLD_KINDS)
    spares = lanes * lane["spare cells"] + top["spare cells"]
    print(f"FIGURE lane_cells {lane_cells}")
    print(f"FIGURE top_cells {top_cells}")
    print(f"FIGURE cluster_cells {cluster_cells}")
    print(f"FIGURE spare_cells {spares}")
    print(f"FIGURE top_hold_cells {hold_cells}")
    failed = []
    if cluster_cells > cluster_max:
        failed.append(("cluster_cells", f"cluster has {cluster_cells:,} standard cells, over {cluster_max:,}"))
    if top_cells > top_max:
        failed.append(("top_cells", f"top has {top_cells:,} cells of its own, over {top_max:,}"))
    if hold_cells > hold_max:
        failed.append(("top_hold_cells", f"top has {hold_cells:,} hold buffers and delay cells, over {hold_max:,}"))
    unlisted = 0
    for item, message in failed:
        if item in open_items:
            print(f"OPEN cell_budget: {message}, listed as {item}")
        else:
            print(f"FAIL cell_budget: {message}")
            unlisted += 1
    if unlisted:
        raise SystemExit(1)
    print("PASS cell_budget" if not failed else "OPEN cell_budget: every miss is listed")


if __name__ == "__main__":
    main()
