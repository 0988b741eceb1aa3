"""Usage: python3 scripts/cell_stages.py LEVEL_BUILD_FOLDER [STAGE...]"""

import re
import sys
from collections import Counter
from pathlib import Path

from cell_kinds import KINDS, PHYSICAL, components

STAGES = ["floorplan", "scan", "pdn", "global_place", "place", "cts", "route", "eco", "final"]
MASTER = re.compile(r"^(.+?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def kind(cell, master, start):
    physical = [name for name, pattern in PHYSICAL if re.match(pattern, master)]
    if physical:
        return physical[0]
    if master in ("vfma_lane", "fakeregfile_64x64"):
        return "blocks and SRAMs"
    if cell in start:
        return "synthesized cells"
    matched = [name for name, field, pattern in KINDS if re.match(pattern, cell if field == "name" else master)]
    if not matched:
        raise SystemExit(f"{cell} ({master}) is of no known kind")
    return matched[0]


def drive(master):
    match = MASTER.match(master)
    if not match:
        return None
    family, size, fast, vt = match.groups()
    return family, float(size.replace("p", ".")), vt


def change(before, after):
    old = drive(before)
    new = drive(after)
    if old is None or new is None or old[0] != new[0]:
        return "function"
    if new[1] > old[1] or (new[1] == old[1] and after != before and old[2] == new[2]):
        step = "size up"
    elif new[1] < old[1]:
        step = "size down"
    else:
        step = None
    if old[2] != new[2]:
        swap = f"{VT_NAMES[old[2]]} to {VT_NAMES[new[2]]}"
        return f"{step}, {swap}" if step else swap
    return step


def table(title, columns, rows, counts):
    width = max(len(row) for row in rows + [title])
    print(f"{title:<{width}}" + "".join(f"  {column:>12}" for column in columns))
    for row in rows:
        print(f"{row:<{width}}" + "".join(f"  {count.get(row, 0):>12,}" for count in counts))
    print()


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    name = folder.name.removesuffix("_eco")
    stages = sys.argv[2:] or [stage for stage in STAGES if (folder / stage / f"{name}.def").exists()]
    missing = [stage for stage in stages if not (folder / stage / f"{name}.def").exists()]
    if missing:
        raise SystemExit(f"{folder}: no DEF at {', '.join(missing)}")
    layouts = {stage: components(folder / stage / f"{name}.def") for stage in stages}
    start = layouts[stages[0]]

    # cells by kind at each stage
    kinds = []
    for stage in stages:
        count = Counter(kind(cell, master, start) for cell, master in layouts[stage].items())
        count["synthesized cells removed"] = sum(
            1 for cell, master in start.items() if cell not in layouts[stage] and not re.match("TAPCELL", master))
        count["added cells"] = sum(count[row] for row, _, _ in KINDS)
        count["placed cells, taps and fill excluded"] = count["synthesized cells"] + count["added cells"]
        kinds.append(count)
    rows = ["synthesized cells", "synthesized cells removed"] + [row for row, _, _ in KINDS] + [
        "added cells", "placed cells, taps and fill excluded", "taps and end caps", "fill and decap"]
    table("cells by kind", stages, rows, kinds)

    # what each stage added and removed, by kind
    flows = []
    for before, after in zip(stages, stages[1:]):
        count = Counter()
        for cell, master in layouts[after].items():
            if cell not in layouts[before]:
                count["added: " + kind(cell, master, start)] += 1
        for cell, master in layouts[before].items():
            if cell not in layouts[after]:
                count["removed: " + kind(cell, master, start)] += 1
        flows.append(count)
    rows = sorted({row for count in flows for row in count if not row.endswith("fill and decap")})
    table("cells added and removed", stages[1:], rows, flows)

    # cells that kept their name but changed master, by the step that changed them
    changes = []
    for before, after in zip(stages, stages[1:]):
        count = Counter()
        for cell, master in layouts[after].items():
            old = layouts[before].get(cell)
            if old is not None and old != master:
                count[change(old, master) or "same size and Vt"] += 1
        changes.append(count)
    rows = sorted({row for count in changes for row in count})
    table("cells changed in place", stages[1:], rows, changes)

    # logic cells by threshold voltage and drive at each stage
    vts = []
    for stage in stages:
        count = Counter()
        for cell, master in layouts[stage].items():
            if kind(cell, master, start) in ("taps and end caps", "fill and decap", "blocks and SRAMs"):
                continue
            match = re.search(r"_(L|SL|R)$", master)
            count[VT_NAMES[match.group(1)] if match else "other"] += 1
            parts = drive(master)
            if parts:
                size = parts[1]
                count["drive x1 or less" if size <= 1 else "drive x1p5 to x3" if size <= 3 else "drive x4 and up"] += 1
        vts.append(count)
    rows = ["LVT", "SLVT", "RVT", "other", "drive x1 or less", "drive x1p5 to x3", "drive x4 and up"]
    table("logic cells by Vt and drive", stages, rows, vts)


if __name__ == "__main__":
    main()
