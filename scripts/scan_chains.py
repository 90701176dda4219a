import argparse
import collections
import re
import sys

CHAINS = 16

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
REPORT_LINE = re.compile(r'^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops')


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    sinks = collections.defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell == 'module':
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    aliases = {right: left for left, right in ASSIGN.findall(text)}
    return cells, sinks, aliases


def is_scan_flop(cell):
    return cell.startswith('SDF')


# Repair after the clock tree also uses the kit's clock inverters (CKINVDC) as data buffers.
BUFFERS = ('BUF', 'HB')
INVERTERS = ('INV', 'CKINVDC')


# From a net through buffers and inverters to the scan inputs and ports that it reaches
def reach(net, cells, sinks, aliases):
    found = []
    ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            ports.append((aliases[net], inversions))
        if net.startswith('scan_out['):
            ports.append((net, inversions))
        for name, pin in sinks.get(net, []):
            cell, pins = cells[name]
            if is_scan_flop(cell) and pin == 'SI':
                found.append((name, inversions))
            elif cell.startswith(BUFFERS + INVERTERS) and pin == 'A' and 'Y' in pins:
                pending.append((pins['Y'], inversions + cell.startswith(INVERTERS)))
    return found, ports


def trace(chain, cells, sinks, aliases, limit):
    flops = []
    inversions = 0
    faults = []
    net = f'scan_in[{chain}]'
    visited = set()
    while True:
        found, ports = reach(net, cells, sinks, aliases)
        ends = [(port, count) for port, count in ports if port == f'scan_out[{chain}]']
        others = [port for port, count in ports if port.startswith('scan_out') and port != f'scan_out[{chain}]']
        if others:
            faults.append(f'after {len(flops)} flops the chain also drives {others[0]}')
        if len(found) > 1:
            faults.append(f'after {len(flops)} flops the chain forks to {len(found)} scan inputs')
        if ends:
            inversions += ends[0][1]
            return flops, inversions, faults, True
        if not found:
            faults.append(f'after {len(flops)} flops the chain reaches no scan input and no scan_out[{chain}]')
            return flops, inversions, faults, False
        name, count = found[0]
        if name in visited:
            faults.append(f'after {len(flops)} flops the chain loops back to {name}')
            return flops, inversions, faults, False
        if len(flops) >= limit:
            faults.append(f'more than {limit} flops')
            return flops, inversions, faults, False
        visited.add(name)
        flops.append(name)
        inversions += count + 1
        net = cells[name][1].get('QN', '')


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = REPORT_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('package')
    parser.add_argument('--report')
    arguments = parser.parse_args()

    cells, sinks, aliases = read_netlist(arguments.netlist)
    scan_flops = sum(1 for cell, pins in cells.values() if is_scan_flop(cell))
    lengths = read_report(arguments.report) if arguments.report else {}
    if arguments.report and sorted(lengths) != list(range(CHAINS)):
        sys.exit(f'{arguments.report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}')

    # EXPECTED LENGTH AND INVERSION
    # The length comes from the layout's report where there is one, so that a chain damaged in the
    # netlist is measured against what the stitch made. Each flop inverts, and so does every
    # inverter found between the flops.
    expected = []
    on_chains = 0
    for chain in range(CHAINS):
        flops, inversions, faults, complete = trace(chain, cells, sinks, aliases, scan_flops)
        on_chains += len(flops)
        length = lengths.get(chain, len(flops))
        extra = inversions - len(flops)
        expected.append((length, (length + extra) % 2, complete))
        state = 'complete' if complete else 'broken'
        print(f'chain {chain}: {len(flops)} flops traced ({state}), {length} expected, '
              f'{extra} inverters between flops')
        for fault in faults:
            print(f'chain {chain}: {fault}')
    print(f'{on_chains} of {scan_flops} scan flops traced on the chains')

    with open(arguments.package, 'w') as package:
        package.write('package scan_chain_pkg;\n\n')
        package.write(f'  localparam int CHAINS = {CHAINS};\n')
        values = ', '.join(str(length) for length, parity, complete in expected)
        package.write(f'  localparam int LENGTH [CHAINS] = \'{{{values}}};\n')
        values = ', '.join(str(parity) for length, parity, complete in expected)
        package.write(f'  localparam bit INVERTS [CHAINS] = \'{{{values}}};\n')
        values = ', '.join(str(int(complete)) for length, parity, complete in expected)
        package.write(f'  localparam bit TRACED [CHAINS] = \'{{{values}}};\n\n')
        package.write('endpackage\n')


if __name__ == '__main__':
    main()
