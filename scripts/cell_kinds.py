"""Usage: python3 scripts/cell_kinds.py LEVEL_BUILD_FOLDER..."""

import re
import sys
from pathlib import Path

KINDS = [
    ("spare cells", "name", r"spare_"),
    ("hold buffers", "name", r"hold\d|hold_end\d"),
    ("operand hold delay cells", "name", r"operand_delay\d"),
    ("clock tree", "name", r"clkbuf_|clkload|sram_clock\d|sram_tap\d|feeder_tap\d|.*_group\d+$"),
    ("clock delay buffers", "name", r"late_capture\d|lane_clock_delay\d"),
    ("repair buffers", "name", r"rebuffer\d|max_length\d|max_cap\d|load_slew\d|split\d|wire\d"),
    ("repair logic", "name", r"remap\d|clone\d"),
    ("port buffers", "name", r"input\d|output\d|port_buffer\d"),
    ("reset delay chains", "name", r"reset_delay\d"),
    ("ties", "master", r"TIE(HI|LO)"),
    ("scan lockups", "master", r"DLL"),
]
PHYSICAL = [
    ("taps and end caps", r"TAPCELL"),
    ("fill and decap", r"FILLER|DECAP"),
]


def components(path):
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells[fields[1]] = fields[2]
    raise SystemExit(f"{path}: no COMPONENTS section")


def count(folder):
    name = Path(folder).name
    start = components(Path(folder) / "floorplan" / f"{name}.def")
    final = components(Path(folder) / "final" / f"{name}.def")
    counts = {kind: 0 for kind, _, _ in KINDS}
    counts.update({kind: 0 for kind, _ in PHYSICAL})
    counts["blocks and SRAMs"] = 0
    counts["synthesized cells"] = 0
    unknown = []
    for cell, master in final.items():
        physical = [kind for kind, pattern in PHYSICAL if re.match(pattern, master)]
        if physical:
            counts[physical[0]] += 1
            continue
        if master in ("vfma_lane", "fakeregfile_64x64"):
            counts["blocks and SRAMs"] += 1
            continue
        if cell in start:
            counts["synthesized cells"] += 1
            continue
        matched = [kind for kind, field, pattern in KINDS if re.match(pattern, cell if field == "name" else master)]
        if not matched:
            unknown.append(f"{cell} ({master})")
            continue
        counts[matched[0]] += 1
    if unknown:
        raise SystemExit(f"{folder}: {len(unknown)} cells of no known kind, such as {', '.join(unknown[:5])}")
    removed = sum(1 for cell, master in start.items() if cell not in final and not re.match(r"TAPCELL", master))
    counts["synthesized cells removed"] = removed
    added = sum(counts[kind] for kind, _, _ in KINDS)
    counts["added cells"] = added
    counts["placed cells, fill excluded"] = counts["synthesized cells"] + added + counts["taps and end caps"]
    return counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    columns = [count(folder) for folder in sys.argv[1:]]
    rows = ["synthesized cells", "synthesized cells removed"] + [kind for kind, _, _ in KINDS] + [
        "added cells", "taps and end caps", "placed cells, fill excluded", "fill and decap", "blocks and SRAMs"]
    width = max(len(row) for row in rows)
    print(" " * width + "".join(f"  {Path(folder).name[-14:]:>14}" for folder in sys.argv[1:]))
    for row in rows:
        print(f"{row:<{width}}" + "".join(f"  {column[row]:>14,}" for column in columns))


if __name__ == "__main__":
    main()
