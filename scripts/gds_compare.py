#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Routing layers are M1 to M9 and V1 to V9, with their pin, label, net and blockage purposes. Every other layer of
# the map is a base layer: well, fin, gate, gate cut, dummy, active, the selects, the local interconnects LIG and
# LISD, V0, SDT, the Vt layers (LVT, SLVT, SRAMVT), P_SUB, SRAMDRC, BOUNDARY, TEXT and the die area. LIG, LISD and
# V0 are drawn only inside the cells, so a change there is a change of a cell and never a metal-only one.
ROUTING_FAMILY = re.compile(r"^[MV][1-9]$")
VIA_PREFIX = "VIA_"
INSTANCE_NAME = 1
DETAIL_LINES = 20


class CheckError(Exception):
    pass


def layer_names(properties_file, technology_file):
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match or not name.strip():
            continue
        # the map's names repeat the number, as in "20   / 0     M2 drawing"
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
        names.setdefault((int(match.group(1)), int(match.group(2))), name)

    # the die area and a few others are named only in the LEF/DEF reader's map
    for layer_map in ElementTree.parse(technology_file).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckError(f"no layer names in {properties_file} or {technology_file}")
    return names


def family(name):
    return re.split(r"[\s.]", name)[0]


def shape_key(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_text():
        return "text " + str(shape.text)
    raise CheckError(f"a shape of a kind that the comparison does not read: {shape}")


def moved_key(shape, transformation):
    if shape.is_box():
        return "box " + str(shape.box.transformed(transformation))
    if shape.is_path():
        return "path " + str(shape.path.transformed(transformation))
    if shape.is_polygon():
        return "polygon " + str(shape.polygon.transformed(transformation))
    if shape.is_text():
        return "text " + str(shape.text.transformed(transformation))
    raise CheckError(f"a shape of a kind that the comparison does not read: {shape}")


def placement(instance):
    array = instance.cell_inst
    key = str(array.cplx_trans)
    if array.is_regular_array():
        key += f" array {array.a} {array.b} {array.na} {array.nb}"
    return key


class Gds:
    def __init__(self, path):
        if not Path(path).is_file():
            raise CheckError(f"no GDS {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.layers = {index: (self.layout.get_info(index).layer, self.layout.get_info(index).datatype)
                       for index in self.layout.layer_indexes()}
        self.vias = {}
        self.via_ids = {}

    def used_layers(self):
        return {pair for index, pair in self.layers.items()
                if not self.top.begin_shapes_rec(index).at_end()}

    def is_via(self, cell, routing):
        index = cell.cell_index()
        if index not in self.vias:
            self.vias[index] = cell.name.startswith(VIA_PREFIX) and not cell.child_instances() \
                and not cell.is_empty() \
                and all(cell.shapes(layer).is_empty() or pair in routing for layer, pair in self.layers.items())
        return self.vias[index]

    def shapes(self, cell):
        content = {}
        for index, pair in self.layers.items():
            keys = Counter(shape_key(shape) for shape in cell.shapes(index).each())
            if keys:
                content[pair] = keys
        return content

    def children(self, cell):
        return Counter((instance.cell.name, placement(instance)) for instance in cell.each_inst())

    def cell_tree(self, routing):
        # every cell below the top but the vias that only the top places, which count as the top's routing
        names = set()
        for instance in self.top.each_inst():
            cell = instance.cell
            if cell.name not in names and not self.is_via(cell, routing):
                names.add(cell.name)
                names.update(self.layout.cell(index).name for index in cell.called_cells())
        return names


def layer_changes(old, new):
    changes = {}
    for pair in set(old) | set(new):
        before = old.get(pair, Counter())
        after = new.get(pair, Counter())
        added = sum((after - before).values())
        removed = sum((before - after).values())
        if added or removed:
            changes[pair] = (added, removed)
    return changes


def top_routing(gds, routing, signatures):
    shapes = gds.shapes(gds.top)
    vias = Counter()
    instances = Counter()
    for instance in gds.top.each_inst():
        cell = instance.cell
        if gds.is_via(cell, routing):
            # vias are matched by content, because a generated via takes its name from the DEF that made it
            if cell.cell_index() not in gds.via_ids:
                signature = tuple(sorted((pair, key) for pair, keys in gds.shapes(cell).items()
                                         for key in keys.elements()))
                gds.via_ids[cell.cell_index()] = signatures.setdefault(signature, len(signatures))
            vias[(gds.via_ids[cell.cell_index()], placement(instance))] += 1
        else:
            instances[(cell.name, placement(instance))] += 1
    return shapes, vias, instances


def add_vias(gds, shapes, wanted, routing):
    # the vias that only one side places, drawn out as shapes of the top
    if not wanted:
        return
    for instance in gds.top.each_inst():
        cell = instance.cell
        if not gds.is_via(cell, routing):
            continue
        key = (gds.via_ids[cell.cell_index()], placement(instance))
        if wanted[key] <= 0:
            continue
        wanted[key] -= 1
        for transformation in instance.cell_inst.each_cplx_trans():
            for index, pair in gds.layers.items():
                for shape in cell.shapes(index).each():
                    shapes.setdefault(pair, Counter())[moved_key(shape, transformation)] += 1


def named_instances(gds, keys):
    found = {}
    unnamed = []
    for instance in gds.top.each_inst():
        key = (instance.cell.name, placement(instance))
        if keys[key] <= 0:
            continue
        keys[key] -= 1
        name = instance.property(INSTANCE_NAME)
        if name is None:
            unnamed.append((key, instance))
        else:
            found[str(name)] = (key, instance)
    return found, unnamed


def where(gds, instance):
    transformation = instance.cplx_trans
    x = transformation.disp.x * gds.layout.dbu
    y = transformation.disp.y * gds.layout.dbu
    return f"({x:.3f}, {y:.3f}) {orientation(transformation)}"


def orientation(transformation):
    # the layout viewer's notation, as r90 or m45 (mirrored at the 45 degree axis)
    return str(transformation).split()[0]


def instance_changes(old, new, removed, added):
    messages = []
    before, before_unnamed = named_instances(old, removed)
    after, after_unnamed = named_instances(new, added)
    for name in sorted(set(before) | set(after)):
        if name not in after:
            key, instance = before[name]
            messages.append(f"instance {name} ({key[0]}) at {where(old, instance)} is removed")
        elif name not in before:
            key, instance = after[name]
            messages.append(f"instance {name} ({key[0]}) at {where(new, instance)} is added")
        else:
            (old_cell, _), old_instance = before[name]
            (new_cell, _), new_instance = after[name]
            if old_cell != new_cell:
                messages.append(f"instance {name} changes its cell from {old_cell} to {new_cell}")
            elif orientation(old_instance.cplx_trans) != orientation(new_instance.cplx_trans):
                messages.append(f"instance {name} ({old_cell}) is reoriented from {where(old, old_instance)} "
                                f"to {where(new, new_instance)}")
            else:
                messages.append(f"instance {name} ({old_cell}) is moved from {where(old, old_instance)} "
                                f"to {where(new, new_instance)}")
    for key, instance in before_unnamed:
        messages.append(f"an unnamed {key[0]} at {where(old, instance)} is removed")
    for key, instance in after_unnamed:
        messages.append(f"an unnamed {key[0]} at {where(new, instance)} is added")
    return messages


def describe(pair, names, counts):
    added, removed = counts
    return f"{pair[0]}/{pair[1]} {names[pair]}, {added} added, {removed} removed"


def compare(arguments):
    names = layer_names(arguments.layer_properties, arguments.technology)
    old = Gds(arguments.old)
    new = Gds(arguments.new)
    print(f"gds compare: {old.path} (old) against {new.path} (new)")
    if old.top.name != new.top.name:
        raise CheckError(f"the top cells differ: {old.top.name} and {new.top.name}")
    if old.layout.dbu != new.layout.dbu:
        raise CheckError(f"the database units differ: {old.layout.dbu} and {new.layout.dbu}")
    unnamed = sorted((old.used_layers() | new.used_layers()) - set(names))
    if unnamed:
        raise CheckError("layers that the layer map does not name: " + " ".join(f"{l}/{d}" for l, d in unnamed))
    routing = {pair for pair, name in names.items() if ROUTING_FAMILY.match(family(name))}
    failures = []

    # cell definitions: cells, SRAMs, lanes and the vias inside them
    old_cells = old.cell_tree(routing)
    new_cells = new.cell_tree(routing)
    changed_cells = 0
    for name in sorted(old_cells | new_cells):
        if name not in new_cells:
            failures.append(f"cell {name} is no longer placed")
            changed_cells += 1
            continue
        if name not in old_cells:
            failures.append(f"cell {name} is new")
            changed_cells += 1
            continue
        old_cell = old.layout.cell(name)
        new_cell = new.layout.cell(name)
        differences = [describe(pair, names, counts)
                       for pair, counts in sorted(layer_changes(old.shapes(old_cell), new.shapes(new_cell)).items())]
        before = old.children(old_cell)
        after = new.children(new_cell)
        if before != after:
            differences.append(f"{sum((after - before).values())} instances added, "
                               f"{sum((before - after).values())} removed")
        if differences:
            failures.append(f"cell {name} differs from the old one: " + "; ".join(differences))
            changed_cells += 1

    # placements of the top
    signatures = {}
    old_shapes, old_vias, old_instances = top_routing(old, routing, signatures)
    new_shapes, new_vias, new_instances = top_routing(new, routing, signatures)
    changes = instance_changes(old, new, old_instances - new_instances, new_instances - old_instances)
    failures.extend(changes)

    # the top's own shapes, with the vias that were added or removed
    add_vias(old, old_shapes, old_vias - new_vias, routing)
    add_vias(new, new_shapes, new_vias - old_vias, routing)
    changed = layer_changes(old_shapes, new_shapes)
    base = 0
    for pair, counts in sorted(changed.items()):
        print(f"LAYER {describe(pair, names, counts)}")
        if pair not in routing:
            failures.append(f"base layer {pair[0]}/{pair[1]} {names[pair]} differs in the top "
                            f"({counts[0]} added, {counts[1]} removed)")
            base += 1

    print(f"FIGURE changed_layers {len(changed)}")
    print(f"FIGURE changed_base_layers {base}")
    print(f"FIGURE changed_instances {len(changes)}")
    print(f"FIGURE changed_cells {changed_cells}")
    return changed, names, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Path(arguments.report)
    report.unlink(missing_ok=True)
    try:
        changed, names, failures = compare(arguments)
    except CheckError as error:
        print(f"FAIL gds_compare: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL gds_compare: {type(error).__name__}: {error}")
        sys.exit(1)

    for message in failures[:DETAIL_LINES]:
        print(f"FAIL gds_compare: {message}")
    if len(failures) > DETAIL_LINES:
        print(f"FAIL gds_compare: {len(failures) - DETAIL_LINES} more differences")
    if failures:
        sys.exit(1)

    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("".join(describe(pair, names, counts) + "\n" for pair, counts in sorted(changed.items())))
    listed = ", ".join(names[pair] for pair in sorted(changed)) or "none"
    print(f"PASS gds_compare: {len(changed)} layer{'' if len(changed) == 1 else 's'} changed ({listed}), "
          f"listed in {report}")


if __name__ == "__main__":
    main()
