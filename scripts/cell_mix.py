import argparse
import collections
import gzip
import pathlib
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
PORT = re.compile(r'^\s*(?:input|output|inout)\b[^;]*?(\\\S+|[A-Za-z_]\w*)\s*;', re.M)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)
LIBERTY_AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)', re.M)
LEF_MACRO = re.compile(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', re.M | re.S)
LEF_SIZE = re.compile(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', re.M)
VT = re.compile(r'_(LVT|RVT|SLVT|SRAM)_')

# Taps count towards the cell area, as in the floorplan's utilization, but not towards the
# threshold-voltage mix. Fillers and decaps count towards neither.
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')
UNCOUNTED = ('FILLER', 'DECAP')
TIES = ('TIEHI', 'TIELO')
SPARE_OUTPUTS = ('Y', 'QN')


def read_text(path):
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


# Cell name to threshold voltage and area, the voltage from the library's file name; memories have
# no voltage.
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        match = VT.search(pathlib.Path(path).name)
        vt = match.group(1) if match else 'macro'
        starts = [(found.start(), found.group(1)) for found in LIBERTY_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = LIBERTY_AREA.search(text, start, end)
            cells.setdefault(name, (vt, float(area.group(1)) if area else None))
    return cells


def read_lef(paths):
    sizes = {}
    for path in paths:
        for name, body in LEF_MACRO.findall(read_text(path)):
            size = LEF_SIZE.search(body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lib', nargs='+', default=[])
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--slvt-most', type=float, default=32.0, help='percent of cells')
    parser.add_argument('--spare-least', type=float, default=2.0, help='percent of cell area')
    parser.add_argument('--spare-prefix', default='u_spare')
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def verdict(ok, name, detail):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')

    try:
        library = read_liberty(arguments.lib)
        outlines = read_lef(arguments.lef)
        text = read_text(arguments.netlist)
        instances = [(cell, name.lstrip('\\'), dict(PIN.findall(body)))
                     for cell, name, body in INSTANCE.findall(text) if cell != 'module']
        if not library or not instances:
            raise ValueError(f'{len(library)} library cells and {len(instances)} instances read')

        # USED SPARES
        # A spare gate is used once its output has a reader or an input is driven by anything but a
        # tie cell, and a spare flop once its D input is. A flop's other pins are on the clock tree
        # and its scan chain in every stepping. A used cell no longer counts as a spare.
        references = collections.Counter(net for _, _, pins in instances for net in pins.values() if net)
        references.update(name.lstrip('\\') for name in PORT.findall(text))
        tied = {net for cell, _, pins in instances if cell.startswith(TIES) for net in pins.values()}
        used = set()
        for cell, name, pins in instances:
            if not name.startswith(arguments.spare_prefix) or cell.startswith(TIES):
                continue
            flop = 'CLK' in pins
            for pin, net in pins.items():
                if flop:
                    read = pin == 'D' and net not in tied
                elif pin in SPARE_OUTPUTS:
                    read = bool(net) and references[net] > 1
                else:
                    read = net not in tied
                if read:
                    used.add(name)

        # CELLS
        unknown = collections.Counter()
        counted = 0
        slvt = 0
        area = 0.0
        spare_area = 0.0
        spare_cells = 0
        spare_ties = 0.0
        groups = set()
        used_area = 0.0
        for cell, name, _ in instances:
            vt, cell_area = library.get(cell, (None, None))
            if cell_area is None:
                cell_area = outlines.get(cell)
            if cell_area is None:
                unknown[cell] += 1
                continue
            if vt == 'macro' or cell.startswith(UNCOUNTED):
                continue
            area += cell_area
            if not cell.startswith(PHYSICAL):
                counted += 1
                slvt += vt == 'SLVT'
            if name.startswith(arguments.spare_prefix):
                if cell.startswith(TIES):
                    spare_ties += cell_area
                elif name in used:
                    used_area += cell_area
                else:
                    spare_area += cell_area
                    spare_cells += 1
                    groups.add(name.rsplit('.', 1)[0])

        verdict(not unknown, 'library',
                f'{len(instances)} instances, {sum(unknown.values())} of a cell found in no library'
                + (f' ({", ".join(sorted(unknown)[:3])})' if unknown else ''))

        # THRESHOLD VOLTAGE
        share = 100.0 * slvt / counted if counted else 100.0
        verdict(counted > 0 and share <= arguments.slvt_most, 'slvt',
                f'{slvt} of {counted} cells are SLVT ({share:.1f}%, at most {arguments.slvt_most:g}%);'
                ' taps, fillers, decaps and memories are not counted')

        # SPARES
        share = 100.0 * spare_area / area if area else 0.0
        with_ties = 100.0 * (spare_area + spare_ties) / area if area else 0.0
        verdict(area > 0 and share >= arguments.spare_least, 'spares',
                f'{len(groups)} groups of {spare_cells} unused cells hold {spare_area:.1f} of {area:.1f} um2 cell area'
                f' ({share:.3f}%, at least {arguments.spare_least:g}%; {with_ties:.2f}% with their tie cells);'
                f' {len(used)} used cells ({used_area:.1f} um2) not counted'
                + (f' ({", ".join(sorted(used)[:3])}{", ..." if len(used) > 3 else ""})' if used else ''))
    except (OSError, ValueError, EOFError) as error:
        verdict(False, 'input', str(error))

    print(f'cell_mix: {passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
