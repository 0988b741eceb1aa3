"""Usage: python3 scripts/cell_slack.py LEVEL_BUILD_FOLDER SETUP_TSV HOLD_TSV"""

import csv
import re
import sys
from collections import Counter
from pathlib import Path

from cell_kinds import components
from cell_stages import change, kind

SETUP_STEPS = [0, 20, 40, 50, 60, 100]


def read_table(path):
    with open(path) as text:
        rows = list(csv.DictReader(text, delimiter="\t"))
    if not rows or "slack" not in rows[0]:
        raise SystemExit(f"{path}: no cell table")
    return {row["cell"]: row for row in rows}


def unescaped(name):
    return name.replace("\\", "")


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("scan_"):
        return "scan port"
    if base.startswith("ctl_"):
        return "control port"
    if base.startswith("op_") or base.startswith("in_"):
        return "operand port" if re.match(r"(op|in)_(a|b|c)$", base) else "operation port"
    return f"port {base}"


def start_group(name, masters):
    if name == "-":
        return "no path"
    if "/" not in name:
        return port_group(name)
    master = masters.get(name.rsplit("/", 1)[0], "")
    if master.startswith("fakeregfile"):
        return "SRAM"
    if master == "vfma_lane":
        return "lane output"
    return "register"


def end_group(name, masters):
    if name == "-":
        return "no path"
    if "/" not in name:
        return "output port"
    instance, pin = name.rsplit("/", 1)
    master = masters.get(instance, "")
    if master.startswith("fakeregfile"):
        return "SRAM"
    if master == "vfma_lane":
        return "lane input"
    if pin == "SI":
        return "scan input"
    return "register"


def buckets(title, groups, table, steps):
    columns = ["cells", "untimed"] + [f"> {step} ps" for step in steps]
    width = max(len(title), *(len(name) for name in groups))
    print(f"{title:<{width}}" + "".join(f"  {column:>9}" for column in columns))
    for name, cells in groups.items():
        slacks = [float(table[cell]["slack"]) for cell in cells if table[cell]["slack"] != "-"]
        counts = [len(cells), len(cells) - len(slacks)] + [sum(1 for slack in slacks if slack > step) for step in steps]
        print(f"{name:<{width}}" + "".join(f"  {count:>9,}" for count in counts))
    print()


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    name = folder.name.removesuffix("_eco")
    start = components(folder / "floorplan" / f"{name}.def")
    scan = components(folder / "scan" / f"{name}.def")
    final = components(folder / "final" / f"{name}.def")
    setup = read_table(sys.argv[2])
    hold = read_table(sys.argv[3])
    missing = [cell for cell in final if kind(cell, final[cell], start) not in (
        "taps and end caps", "fill and decap", "blocks and SRAMs") and cell not in setup]
    if missing:
        raise SystemExit(f"{sys.argv[2]}: {len(missing)} cells missing, such as {', '.join(missing[:3])}")

    # setup slack through each kind of added cell and through the cells that repair changed
    groups = {}
    for cell, master in final.items():
        group = kind(cell, master, start)
        if group in ("taps and end caps", "fill and decap", "blocks and SRAMs"):
            continue
        if group == "synthesized cells":
            step = change(scan[cell], master) if scan[cell] != master else None
            if step:
                group = "resized: " + ("size" if "size" in step else "Vt only")
        groups.setdefault(group, []).append(cell)
    buckets("setup slack by kind", dict(sorted(groups.items())), setup, SETUP_STEPS)

    # SLVT cells, which could go back to LVT
    slvt = {}
    for cell, master in final.items():
        group = kind(cell, master, start)
        if master.endswith("_SL") and group not in ("taps and end caps", "fill and decap"):
            slvt.setdefault("SLVT " + group, []).append(cell)
            slvt.setdefault("SLVT, all", []).append(cell)
    buckets("setup slack of SLVT cells", dict(sorted(slvt.items())), setup, SETUP_STEPS)

    # hold buffers by the ends of the path that they pad
    masters = {unescaped(cell): master for cell, master in final.items()}
    pads = Counter()
    for cell, master in final.items():
        if kind(cell, master, start) != "hold buffers":
            continue
        row = hold[cell]
        pads[(start_group(row["start"], masters), end_group(row["end"], masters), master)] += 1
    print("hold buffers by the path that they pad")
    for (begin, end, master), count in sorted(pads.items(), key=lambda item: -item[1]):
        print(f"{count:>7,}  {begin} to {end}, {master}")
    print()


if __name__ == "__main__":
    main()
