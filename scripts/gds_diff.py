#!/usr/bin/env python3
"""Shapes added and removed per GDS layer between two layouts of one design."""

import argparse
import collections
import hashlib
import re
import sys

import klayout.db as db

METAL = re.compile(r'^(M[1-9]|V[1-9]|Pad)$')


def layer_names(lyp):
    names = {}
    with open(lyp) as handle:
        text = handle.read()
    for match in re.finditer(r'<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>', text):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    return names


def cell_shapes(layout, cell):
    """Shapes of the cell itself per layer, and its instances, as counted text."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if counter:
            shapes[(info.layer, info.datatype)] = counter
    instances = collections.Counter(f'{layout.cell(i.cell_index).name} {i.trans} {i.cplx_trans}' for i in cell.each_inst())
    return shapes, instances


def digest(shapes, instances):
    text = repr(sorted((key, sorted(counter.items())) for key, counter in shapes.items())) + repr(sorted(instances.items()))
    return hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('--layers', required=True, help='KLayout layer properties (.lyp) for the layer names')
    parser.add_argument('--top', required=True)
    parser.add_argument('--boxes', help='write the box in um of every added or removed shape and via')
    args = parser.parse_args()
    names = layer_names(args.layers)

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = layouts

    # Every cell below the top must be the same
    status = 0
    base_cells = {c.name: c for c in base.each_cell()}
    changed_cells = {c.name: c for c in changed.each_cell()}
    if set(base_cells) != set(changed_cells):
        print('GDS DIFF: cells differ:', sorted(set(base_cells) ^ set(changed_cells)))
        status = 1
    for name in sorted(set(base_cells) & set(changed_cells)):
        if name == args.top:
            continue
        if digest(*cell_shapes(base, base_cells[name])) != digest(*cell_shapes(changed, changed_cells[name])):
            print(f'GDS DIFF: cell {name} differs')
            status = 1

    # The top's own shapes, layer by layer, and its instances
    base_shapes, base_instances = cell_shapes(base, base_cells[args.top])
    changed_shapes, changed_instances = cell_shapes(changed, changed_cells[args.top])

    # Vias are written as cells of metal and via shapes; an instance of any
    # other cell is a placed cell, fill or macro, and must be unchanged.
    def cell_layers(layout, cell):
        layers = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                layers.add(names.get((info.layer, info.datatype), '?'))
        return layers

    via_cells = {}
    for layout in (base, changed):
        for cell in layout.each_cell():
            if cell.name != args.top:
                layers = cell_layers(layout, cell)
                if layers and all(METAL.match(layer) for layer in layers):
                    via_cells[cell.name] = '+'.join(sorted(layer for layer in layers if layer.startswith('V')))
    added = changed_instances - base_instances
    removed = base_instances - changed_instances
    placed = [text for text in list(added) + list(removed) if text.split()[0] not in via_cells]
    if placed:
        print(f'GDS DIFF: {len(placed)} placed instances of the top differ, for example {placed[0]}')
        status = 1
    else:
        print(f'GDS DIFF: all {sum(v for k, v in base_instances.items() if k.split()[0] not in via_cells)} '
              'placed cell instances of the top are the same')
    via_added = collections.Counter()
    via_removed = collections.Counter()
    for text, count in added.items():
        if text.split()[0] in via_cells:
            via_added[via_cells[text.split()[0]]] += count
    for text, count in removed.items():
        if text.split()[0] in via_cells:
            via_removed[via_cells[text.split()[0]]] += count
    print(f'{"layer":<16} {"added":>8} {"removed":>8} {"shapes":>9}')
    for layer in sorted(set(via_added) | set(via_removed)):
        print(f'{"via cells " + layer:<16} {via_added[layer]:>8} {via_removed[layer]:>8}')
    if args.boxes:
        with open(args.boxes, 'w') as handle:
            for layout, cell, kind in ((base, base_cells[args.top], 'removed'), (changed, changed_cells[args.top], 'added')):
                other = changed_shapes if kind == 'removed' else base_shapes
                for index in layout.layer_indexes():
                    info = layout.get_info(index)
                    against = other.get((info.layer, info.datatype), collections.Counter())
                    for shape in cell.shapes(index).each():
                        if str(shape) not in against:
                            box = shape.dbbox()
                            handle.write(f'{kind} {names.get((info.layer, info.datatype), "?")} '
                                         f'{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n')
                other_instances = changed_instances if kind == 'removed' else base_instances
                for instance in cell.each_inst():
                    name = layout.cell(instance.cell_index).name
                    text = f'{name} {instance.trans} {instance.cplx_trans}'
                    if name in via_cells and text not in other_instances:
                        box = instance.dbbox()
                        handle.write(f'{kind} {via_cells[name]} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n')
    base_layers_changed = []
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        before = base_shapes.get(key, collections.Counter())
        after = changed_shapes.get(key, collections.Counter())
        added = sum((after - before).values())
        removed = sum((before - after).values())
        name = names.get(key, '?')
        if added or removed:
            print(f'{name + " " + str(key[0]) + "/" + str(key[1]):<16} {added:>8} {removed:>8} {sum(after.values()):>9}')
            if not METAL.match(name):
                base_layers_changed.append(name)
    if base_layers_changed:
        print('GDS DIFF FAIL: base layers changed:', ' '.join(base_layers_changed))
        status = 1
    elif status == 0:
        print('GDS DIFF PASS: only metal and via layers changed; every base layer, cell and instance is the same')
    else:
        print('GDS DIFF FAIL')
    sys.exit(status)


if __name__ == '__main__':
    main()
