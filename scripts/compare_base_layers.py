import argparse
import collections
import os
import pathlib
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

KLAYOUT_DIR = pathlib.Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/KLayout'
PURPOSES = ('drawing', 'pin', 'label', 'net', 'blockage')

# A layer is placed in the stack by its name in the map and never by its number, because V1 is
# numbered 21 and M2 is 20. The metals M1 to M9 with every purpose (drawing, pin, label, net,
# blockage), the vias V1 to V9 and the boundary and die area may change in a respin. V0, the wells,
# fins, gates, diffusion, local interconnect and the threshold and marker layers lie below M1.
UPPER = re.compile(r'^(M[1-9]\d*|V[1-9]\d*|BOUNDARY|DIEAREA|Die Area)$', re.I)
NUMBERS = re.compile(r'^\s*\d+\s*/\s*\d+\s*')


class Layer:
    def __init__(self, name, info):
        self.name = name
        self.info = info

    @property
    def key(self):
        return (self.info.layer, self.info.datatype)

    @property
    def label(self):
        return f'{self.name} {self.info.layer}/{self.info.datatype}'


class Stream:
    def __init__(self, role, path):
        self.role = role
        self.layout = db.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise ValueError(f'{role} stream {path} cannot be read: {str(error).splitlines()[0]}')
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f'{role} stream {path} has {len(tops)} top cells, where one was expected')
        self.top = tops[0]
        self.copies = self.count_copies()

    # Placements of each cell under the top, so that flat counts need no flattening
    def count_copies(self):
        copies = collections.Counter({self.top.cell_index(): 1})
        for index in self.layout.each_cell_top_down():
            if copies[index] == 0:
                continue
            for instance in self.layout.cell(index).each_inst():
                copies[instance.cell_index] += copies[index] * instance.cell_inst.size()
        return copies

    def drawn(self):
        keys = set()
        for index in self.layout.layer_indexes():
            if self.shape_count(index):
                info = self.layout.get_info(index)
                keys.add((info.layer, info.datatype))
        return keys

    def index(self, layer):
        return self.layout.layer(layer.info.layer, layer.info.datatype)

    def shape_count(self, index):
        return sum(count * self.layout.cell(cell).shapes(index).size() for cell, count in self.copies.items())

    def texts(self, index):
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index)
        iterator.shape_flags = db.Shapes.STexts
        found = collections.Counter()
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
            iterator.next()
        return found


# LAYER MAP
# An entry that the properties file leaves unnamed takes its name from the LEF/DEF map of the
# technology file (the die area, 235/0).
def read_map(properties, technology):
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef_names = {}
    for line in lefdef.layer_map.to_string().splitlines():
        name, _, target = line.partition(' : ')
        info = db.LayerInfo.from_string(target.strip())
        lefdef_names[(info.layer, info.datatype)] = name.strip()

    view = lay.LayoutView()
    view.load_layer_props(str(properties))
    entries = []
    node = view.begin_layers()
    while not node.at_end():
        current = node.current()
        if not current.has_children():
            info = db.LayerInfo(current.source_layer, current.source_datatype)
            name = NUMBERS.sub('', current.name).strip() or lefdef_names.get((info.layer, info.datatype), '')
            entries.append(Layer(name, info))
        node.next()
    view._destroy()
    if not entries:
        raise ValueError(f'no layers read from {properties}')
    return entries


def is_base(layer):
    words = layer.name.split()
    if words and words[-1].lower() in PURPOSES:
        words = words[:-1]
    return bool(words) and not UPPER.match(' '.join(words))


# XOR
# One tiled pass over all layers. Each tile's result is clipped to the tile so that shapes crossing
# a border are counted once.
def xor_layers(base, respin, layers, tile, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.layout.dbu
    processor.tile_size(tile, tile)
    differences = []
    script = []
    for number, layer in enumerate(layers):
        processor.input(f'base{number}', base.layout, base.top.cell_index(), base.index(layer))
        processor.input(f'respin{number}', respin.layout, respin.top.cell_index(), respin.index(layer))
        differences.append(db.Region())
        processor.output(f'difference{number}', differences[-1])
        script.append(f'_output(difference{number}, base{number} ^ respin{number}, true)')
    processor.queue('; '.join(script))
    processor.execute('base-layer XOR')
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('respin')
    parser.add_argument('--report')
    parser.add_argument('--properties', default=KLAYOUT_DIR / 'asap7.lyp')
    parser.add_argument('--technology', default=KLAYOUT_DIR / 'asap7.lyt')
    parser.add_argument('--threads', type=int, default=int(os.environ.get('THREADS', 4)))
    parser.add_argument('--tile', type=float, default=25.0, help='um')
    arguments = parser.parse_args()

    started = time.monotonic()
    lines = []
    passed = 0
    failed = 0

    def say(line):
        print(line, flush=True)
        lines.append(line)

    def verdict(ok, name, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        say(f'{"PASS" if ok else "FAIL"} {name}: {detail}')

    try:
        entries = read_map(arguments.properties, arguments.technology)
        base_entries = [layer for layer in entries if is_base(layer)]
        say(f'layer map: {arguments.properties}, {len(entries)} entries, {len(base_entries)} below M1')

        base = Stream('base', arguments.base)
        respin = Stream('respin', arguments.respin)
        for stream, path in ((base, arguments.base), (respin, arguments.respin)):
            say(f'{stream.role}: {path}, top cell {stream.top.name}, {stream.top.child_instances()} instances')
        if base.top.name != respin.top.name:
            raise ValueError(f'top cells differ: {base.top.name} in the base, {respin.top.name} in the respin')
        if base.layout.dbu != respin.layout.dbu:
            raise ValueError(f'database units differ: {base.layout.dbu} and {respin.layout.dbu} um')

        # BASE LAYERS
        # A map entry drawn in neither stream is listed but not judged, because the kit's map names
        # many purposes that the cells never use.
        drawn = base.drawn() | respin.drawn()
        layers = [layer for layer in base_entries if layer.key in drawn]
        unused = [layer for layer in base_entries if layer.key not in drawn]
        mapped = {layer.key for layer in entries}
        unmapped = sorted(key for key in drawn if key not in mapped)
        if unused:
            say('not drawn in either stream: ' + ', '.join(layer.label for layer in unused))
        # A drawn layer that the map does not name (the merge writes the placement blockages on one)
        # is compared as well, because the map can't place it above M1.
        layers += [Layer('unmapped', db.LayerInfo(*key)) for key in unmapped]
        if unmapped:
            say('not in the layer map, compared as well: ' + ', '.join(f'{key[0]}/{key[1]}' for key in unmapped))
        if not layers:
            raise ValueError('no layer below M1 is drawn in either stream')

        differences = xor_layers(base, respin, layers, arguments.tile, arguments.threads)

        area_unit = base.layout.dbu ** 2
        for layer, difference in zip(layers, differences):
            counts = [stream.shape_count(stream.index(layer)) for stream in (base, respin)]
            area = difference.area()
            detail = f'base {counts[0]} shapes, respin {counts[1]} shapes, xor {area * area_unit:.6g} um2'
            ok = area == 0 and all(counts)
            texts = [stream.texts(stream.index(layer)) for stream in (base, respin)]
            if texts[0] or texts[1]:
                only_base = sum((texts[0] - texts[1]).values())
                only_respin = sum((texts[1] - texts[0]).values())
                detail += (f', texts {sum(texts[0].values())} and {sum(texts[1].values())}'
                           f' ({only_base} only in the base, {only_respin} only in the respin)')
                ok = ok and only_base == only_respin == 0
            missing = [role for role, count in zip(('base', 'respin'), counts) if count == 0]
            if missing:
                detail += f', missing from the {missing[0]}'
            if area:
                box = difference.bbox().to_dtype(base.layout.dbu)
                detail += f', within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um'
            verdict(ok, layer.label, detail)
        say(f'run time: {time.monotonic() - started:.1f} s, {arguments.threads} threads, '
            f'{arguments.tile:g} um tiles')
    except (ValueError, RuntimeError, OSError) as error:
        verdict(False, 'input', str(error))

    say(f'base_layers: {passed} passed, {failed} failed')
    if arguments.report:
        pathlib.Path(arguments.report).write_text('\n'.join(lines) + '\n')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
