import argparse
import json
import pathlib
import re
import sys

PINS = ([(f'u_index_buffer[{i}]', 'clk') for i in range(2)]
        + [(f'u_split_list[{i}]', 'clk') for i in range(2)]
        + [(f'u_element_map[{i}]', 'clk') for i in range(2)]
        + [(f'u_fault_queue[{i}]', 'clk') for i in range(2)]
        + [(f'u_line_bank[{i}]', pin) for i in range(8) for pin in ('wclk', 'rclk')])
SPANS = ('window', 'run')
FIELDS = ('open', 'cycles', 'access', 'edges')


def fail(message, details=()):
    print(f'FAIL {message}')
    for line in details:
        print(f'  {line}')
    sys.exit(1)


# COUNTS FROM ONE RUN

def check_run(log, status):
    lines = log.read_text(errors='replace').splitlines() if log.exists() else []
    failures = [line for line in lines if line.startswith('BENCH FAIL')]
    test = [line for line in lines if line.startswith('TEST ')]

    if not test:
        errors = [line for line in lines if re.search(r'error|not found|unknown|cannot', line, re.I)]
        fail(f'simulation: the bench did not start, exit status {status} ({log})', (errors or lines)[:10])
    if test[0] != 'TEST workload seed 1':
        fail(f'workload: the run is "{test[0]}", not the workload')
    if failures or 'BENCH PASS' not in lines:
        fail(f'workload: the run did not end with BENCH PASS, exit status {status} ({log})',
             failures[:5] or lines[-5:])
    if status != 0:
        fail(f'simulation: exit status {status} after BENCH PASS ({log})')
    return lines


def read_counts(lines):
    header = [line for line in lines if line.startswith('MEMORY_CLOCKS ')]
    if len(header) != 1:
        fail('counts: no MEMORY_CLOCKS line, so the counters never closed')
    stepping = dict(word.split('=', 1) for word in header[0].split()[1:])

    counts = {}
    for line in lines:
        if line.startswith('MEMORY_CLOCK '):
            words = dict(word.split('=', 1) for word in line.split()[1:])
            counts[words['instance'], words['pin'], words['span']] = {field: int(words[field]) for field in FIELDS}
    missing = [f'{instance} {pin} {span}' for instance, pin in PINS for span in SPANS
               if (instance, pin, span) not in counts]
    if missing:
        fail(f'counts: {len(missing)} pin count(s) missing', missing)
    return stepping, counts


def check_counts(stepping, counts, lines):
    summary = [line for line in lines if line.startswith('SUMMARY workload')]
    cycles = int(re.search(r'(\d+) cycles$', summary[-1]).group(1)) if summary else None
    problems = []
    for (instance, pin, span), count in counts.items():
        name = f'{instance} {pin} ({span})'

        # An ungated pin sees every edge, and a gated one exactly the edges of its open cycles.
        expected = count['open'] if stepping['stepping'] == 'gated' else count['cycles']
        if count['edges'] != expected:
            problems.append(f'{name}: {count["edges"]} clock edges against {expected} expected')
        if count['open'] < count['access']:
            problems.append(f'{name}: open in {count["open"]} cycles, fewer than its {count["access"]} accesses')
        if span == 'run' and count['cycles'] != cycles:
            problems.append(f'{name}: {count["cycles"]} cycles against the SUMMARY line\'s {cycles}')
    if problems:
        fail(f'counts: {len(problems)} inconsistent count(s)', problems[:10])
    return cycles


def counts_command(arguments):
    lines = check_run(arguments.log, arguments.status)
    stepping, counts = read_counts(lines)
    cycles = check_counts(stepping, counts, lines)

    rows = ['\t'.join(('instance', 'pin', 'span') + FIELDS)]
    for instance, pin in PINS:
        for span in SPANS:
            count = counts[instance, pin, span]
            rows.append('\t'.join([instance, pin, span] + [str(count[field]) for field in FIELDS]))
    arguments.write.write_text('\n'.join(rows) + '\n')

    window = counts[PINS[0] + ('window',)]['cycles']
    print(f'PASS {stepping["stepping"]} stepping: {len(PINS)} pins counted over {window} cycles of the window '
          f'and {cycles} of the run, workload passed')


def load_counts(path):
    lines = path.read_text().splitlines()
    names = lines[0].split('\t')
    counts = {}
    for line in lines[1:]:
        row = dict(zip(names, line.split('\t')))
        counts[row['instance'], row['pin'], row['span']] = {field: int(row[field]) for field in FIELDS}
    return counts


# PREDICTION

ACCESS_PIN = {'clk': 'ce_in', 'wclk': 'wen_in', 'rclk': 'ren_in'}
MACRO = {'u_index_buffer': 'fakeram7_64x256', 'u_split_list': 'fakeram7_64x21', 'u_element_map': 'fakeram7_64x28',
         'u_fault_queue': 'fakeram_32x46', 'u_line_bank': 'fakeregfile_128x64'}  # in the order of PINS


def clock_pin_energy(paths):
    """{(cell, pin): (rise, fall)} in pJ, from each macro's Liberty, whose units are pF and V."""
    energy = {}
    for path in paths:
        text = path.read_text()
        if 'capacitive_load_unit (1,pf)' not in text or 'voltage_unit : "1V"' not in text:
            fail(f'energy: {path} is not in pF and V, so its energies are not in pJ')
        cell = re.search(r'\bcell\s*\(\s*(\w+)\s*\)', text).group(1)
        for pin, body in re.findall(r'\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}', text, re.S):
            if re.search(r'\bclock\s*:\s*true', body):
                rise = float(re.search(r'rise_power\s*\(\w+\)\s*\{[^}]*?values\s*\(\s*"([\d.]+)', body).group(1))
                fall = float(re.search(r'fall_power\s*\(\w+\)\s*\{[^}]*?values\s*\(\s*"([\d.]+)', body).group(1))
                energy[cell, pin] = (rise, fall)
    return energy


def read_instances(path):
    lines = path.read_text().splitlines()
    names = lines[0].split('\t')
    return [dict(zip(names, line.split('\t'))) for line in lines[1:]]


def read_groups(path):
    return dict((name, group) for group, name in re.findall(r'^GROUP (\w+) (\S+)$', path.read_text(), re.M))


def read_activity(path):
    """{(instance, pin): share of the window high} of the memories' enable pins in the sign-off's own run."""
    duty = {}
    for name, high in re.findall(r'^set "::so::activity\((\S+?)\)" \{\S+ (\S+)\}', path.read_text(), re.M):
        match = re.fullmatch(r'(u_\w+)\\\[(\d+)\\\]\.u_macro\.(ce_in|wen_in|ren_in)', name)
        if match:
            duty[f'{match[1]}[{match[2]}]', match[3]] = float(high)
    return duty


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)

    def line(row):
        return ' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return '\n'.join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(watts):
    milliwatts = watts * 1e3
    return f'{0.0 if abs(milliwatts) < 5e-4 else milliwatts:.3f}'


def breakdown(report, instances, groups):
    figures = report['figures']
    parts = ['power_mw'] + [f'{part}_power_mw' for part in
                            ('macro', 'clock', 'sequential', 'combinational', 'internal', 'switching', 'leakage')]
    print('Sign-off figures')
    print(table(['Figure', 'mW'], [[part, f'{figures[part]:.3f}'] for part in parts]))
    print()

    # Shares of the instances, in the sign-off's own groups with the flops and buffers split out
    shares = dict.fromkeys(('memories', 'scan flops', 'other flops', 'clock tree (buffers and gates)',
                            'other buffers and inverters', 'rest of the logic'), 0.0)
    for row in instances:
        cell, group = row['cell'], groups.get(row['instance'], 'combinational')
        if cell.startswith('fake'):
            share = 'memories'
        elif group == 'clock':
            share = 'clock tree (buffers and gates)'
        elif group == 'sequential':
            share = 'scan flops' if cell.startswith('SDF') else 'other flops'
        elif re.match(r'(BUF|HB|INV)', cell):
            share = 'other buffers and inverters'
        else:
            share = 'rest of the logic'
        shares[share] += float(row['total_w'])
    total = sum(shares.values())
    print('Instances')
    print(table(['Share', 'mW', 'Of instances'],
                [[share, mw(watts), f'{100 * watts / total:.1f}%'] for share, watts in shares.items()]
                + [['all instances', mw(total), '100.0%']]))
    print()
    return total


def predict_command(arguments):
    ungated, gated = load_counts(arguments.ungated), load_counts(arguments.gated)
    report = json.loads(arguments.report.read_text())
    instances = read_instances(arguments.instances)
    groups = read_groups(arguments.instances.parent / 'clocks.log')
    energy = clock_pin_energy(arguments.lib)
    figures = report['figures']
    length_ns = figures['workload_ns']
    windows = {count['cycles'] for key, count in [*ungated.items(), *gated.items()] if key[2] == 'window'}
    if len(windows) != 1:
        fail(f'predict: the two runs count different windows ({sorted(windows)} cycles)')
    cycles = windows.pop()
    if abs(cycles - length_ns / arguments.period_ns) >= 1:
        fail(f'predict: {cycles} cycles of {arguments.period_ns} ns do not fill the sign-off\'s window '
             f'of {length_ns} ns')

    instance_total = breakdown(report, instances, groups)
    by_name = {row['instance']: row for row in instances}
    duty = read_activity(arguments.activity) if arguments.activity else {}

    # Each clock pin is charged on both edges of every cycle that reaches it.
    print(f'Memories: clock pins at the workload\'s {cycles} cycles in {length_ns:.3f} ns '
          f'({1e3 * cycles / length_ns:.2f} MHz)')
    rows, pin_power, problems = [], {}, []
    for cell in MACRO.values():
        for name in sorted(name for name, row in by_name.items() if row['cell'] == cell):
            row, instance = by_name[name], name.removesuffix('.u_macro')
            pins = [pin for (macro, pin) in energy if macro == cell]
            if not pins:
                continue
            for pin in pins:
                pin_power[instance, pin] = sum(energy[cell, pin]) * cycles / length_ns * 1e-3
            clock = sum(pin_power[instance, pin] for pin in pins)
            internal = float(row['internal_w'])
            if clock > 1.001 * internal:
                problems.append(f'{instance}: {mw(clock)} mW on its clock pins, above its internal {mw(internal)} mW')
            rows.append([instance, cell, len(pins), f'{sum(energy[cell, pins[0]]) / 2:.3f}',
                         mw(clock), mw(internal), mw(internal - clock), mw(float(row['switching_w'])),
                         mw(float(row['leakage_w'])), mw(float(row['total_w']))])
    print(table(['Instance', 'Cell', 'Clock pins', 'pJ an edge', 'Clock pins mW', 'Internal mW', 'Other pins mW',
                 'Switching mW', 'Leakage mW', 'Total mW'], rows))
    problems += [f'{instance} {pin}: no clock power' for instance, pin in PINS if (instance, pin) not in pin_power]
    if problems:
        fail(f'energy: the views and the per-instance report disagree on {len(problems)} pin(s)', problems)
    memory_clock = sum(pin_power.values())
    memory_total = sum(float(row['total_w']) for name, row in by_name.items() if row['cell'].startswith('fake'))
    fixed = figures['power_mw'] - 1e3 * instance_total
    print(f'Clock pins {mw(memory_clock)} mW of the memories\' {mw(memory_total)} mW and of the instances\' '
          f'{mw(instance_total)} mW; power_mw {figures["power_mw"]:.3f} adds {fixed:.3f} mW of fixed memory power')
    print()

    # Open fractions and the prediction
    rows, saving, saving_wide = [], 0.0, 0.0
    for instance, pin in PINS:
        full = pin_power[instance, pin]
        before = ungated[instance, pin, 'window']
        after = gated[instance, pin, 'window']
        wide = before if pin == 'rclk' else after
        predicted = full * after['open'] / cycles
        predicted_wide = full * wide['open'] / cycles
        saving += full - predicted
        saving_wide += full - predicted_wide
        signoff = duty.get((instance, ACCESS_PIN[pin]))
        rows.append([instance, pin,
                     '' if signoff is None else f'{signoff * cycles:.0f}',
                     before['access'], before['open'], f'{before["open"] / cycles:.3f}',
                     after['access'], after['open'], f'{after["open"] / cycles:.3f}',
                     mw(full), mw(predicted), mw(full - predicted)])
    agree = sum(row[2] == str(row[3]) for row in rows)
    print(f'Open cycles in the window of {cycles} cycles; stepping A\'s enables in the sign-off\'s run '
          f'equal stepping B\'s on {agree} of {len(rows)} pins')
    print(table(['Instance', 'Pin', 'A access (sign-off)', 'B access', 'B gate', 'B fraction', 'C access', 'C gate',
                 'C fraction', 'Full mW', 'C mW', 'Saving mW'], rows))
    print()

    base = figures['power_mw']
    print('Prediction')
    print(table(['Case', 'Memory clock pins mW', 'Saving mW', 'power_mw'],
                [['850 MHz block, ungated', mw(memory_clock), mw(0.0), f'{base:.2f}'],
                 ['Stepping C with stepping B\'s bank reads', mw(memory_clock - saving_wide), mw(saving_wide),
                  f'{base - 1e3 * saving_wide:.2f}'],
                 ['Stepping C with the narrowed bank reads', mw(memory_clock - saving), mw(saving),
                  f'{base - 1e3 * saving:.2f}']]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    counts = commands.add_parser('counts')
    counts.add_argument('log', type=pathlib.Path)
    counts.add_argument('status', type=int)
    counts.add_argument('--write', type=pathlib.Path, required=True)

    predict = commands.add_parser('predict')
    predict.add_argument('--ungated', type=pathlib.Path, required=True)
    predict.add_argument('--gated', type=pathlib.Path, required=True)
    predict.add_argument('--report', type=pathlib.Path, required=True)
    predict.add_argument('--instances', type=pathlib.Path, required=True)
    predict.add_argument('--activity', type=pathlib.Path)
    predict.add_argument('--period-ns', type=float, required=True)
    predict.add_argument('--lib', type=pathlib.Path, nargs='+', required=True)

    arguments = parser.parse_args()
    if arguments.command == 'counts':
        counts_command(arguments)
    else:
        predict_command(arguments)


if __name__ == '__main__':
    main()
