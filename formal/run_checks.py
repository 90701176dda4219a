import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
import damage  # noqa: E402

FORMAL = pathlib.Path(__file__).resolve().parent
ROOT = FORMAL.parent

# CHECKS
# Single-port wrappers: wrapper, macro model, address bits, data bits.
PORTS = {
    'sram_64x256': ('vlu_sram_64x256', 'fakeram7_64x256', 6, 256),
    'sram_64x21': ('vlu_sram_64x21', 'fakeram7_64x21', 6, 21),
    'sram_64x28': ('vlu_sram_64x28', 'fakeram7_64x28', 6, 28),
    'sram_32x46': ('vlu_sram_32x46', 'fakeram_32x46', 5, 46),
}
BANK = ('vlu_sram_128x64', 'fakeregfile_128x64')

# Each bad case damages one stepping-C file of the check it names.
BAD_CASES = {
    'sram_64x256_gate_on_write': 'sram_64x256',
    'sram_64x21_gate_on_write': 'sram_64x21',
    'sram_64x28_gate_on_write': 'sram_64x28',
    'sram_32x46_gate_on_write': 'sram_32x46',
    'sram_128x64_read_gate_on_write_enable': 'sram_128x64',
    'sram_128x64_write_gate_on_read': 'sram_128x64',
    'line_buffer_enable_masked_by_flush': 'line_buffer',
    'line_buffer_enable_unregistered': 'line_buffer',
    'extract_touched_from_narrow_choice': 'extract',
    'extract_touched_without_last_lane': 'extract',
}


class CheckError(Exception):
    pass


# Stepping B's wrapper is rtl/ with eco/respin.patch, which must leave the wrapper alone. Its copy
# has the module renamed, to sit beside stepping C's.
def stepping_b(wrapper, target):
    patch = (ROOT / 'eco/respin.patch').read_text()
    if re.search(rf'^(\+\+\+|---) \S*/{wrapper}\.sv', patch, re.MULTILINE):
        raise CheckError(f'eco/respin.patch changes rtl/{wrapper}.sv, so rtl/ is not stepping B there')
    text = (ROOT / f'rtl/{wrapper}.sv').read_text()
    text, count = re.subn(rf'^module {wrapper} \(', f'module {wrapper}_stepping_b (', text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f'rtl/{wrapper}.sv declares module {wrapper} {count} times, not once')
    target.write_text(text)
    return f'{wrapper}_stepping_b'


# Copies a check's sources to src and returns its template and the template's fields.
def sources(base, build, src):
    rtl = build / 'rtl'
    fields = {}
    if base in PORTS or base == 'sram_128x64':
        wrapper, macro, *widths = PORTS[base] if base in PORTS else BANK
        stepped = [rtl / f'{wrapper}.sv', rtl / 'vlu_clock_gate.sv']
        kept = [ROOT / 'sim/ICGx1_ASAP7_75t_R.sv', ROOT / f'sim/{macro}.sv']
        kept.append(FORMAL / ('sram_port_equal.sv' if base in PORTS else 'sram_bank_equal.sv'))
        fields['GATED'] = wrapper
        fields['UNGATED'] = stepping_b(wrapper, src / f'{wrapper}_stepping_b.sv')
        fields['MACRO'] = macro
        if widths:
            fields['ADDRESS_BITS'], fields['DATA_BITS'] = map(str, widths)
        template = 'sram_port' if base in PORTS else 'sram_bank'
    elif base == 'line_buffer':
        stepped = [rtl / 'vlu_line_buffer.sv', rtl / 'vlu_clock_gate.sv']
        kept = [ROOT / 'sim/ICGx1_ASAP7_75t_R.sv', FORMAL / 'line_buffer_checks.sv']
        template = 'line_buffer'
    elif base == 'extract':
        stepped = [rtl / 'vlu_pkg.sv', rtl / 'vlu_extract.sv']
        kept = [FORMAL / 'extract_checks.sv']
        template = 'extract'
    else:
        raise CheckError(f'no check {base}')
    for path in stepped + kept:
        if not path.is_file():
            raise CheckError(f'missing {path}')
        shutil.copyfile(path, src / path.name)
    return template, fields


def run(name, build, timeout):
    started = time.monotonic()
    work = build / 'formal' / name
    expected = EXPECTED.get(name)
    try:
        if expected is None:
            raise CheckError(f'formal/expected.txt gives no verdict for {name}')
        base = BAD_CASES.get(name, name)
        shutil.rmtree(work, ignore_errors=True)
        src = work / 'src'
        src.mkdir(parents=True)
        template, fields = sources(base, build, src)
        what = ''
        if name in BAD_CASES:
            file = damage.DAMAGES[name][0]
            if not (src / file).is_file():
                raise CheckError(f'{name} damages {file}, which {base} does not read')
            try:
                what = damage.damage(name, src / file, src / file)
            except ValueError as error:
                raise CheckError(error)
        fields['TIMEOUT'] = str(timeout)
        fields['FILES'] = '\n'.join(str(path) for path in sorted(src.iterdir()))
        text = (FORMAL / f'{template}.sby.in').read_text()
        for key, value in fields.items():
            text = text.replace(f'@{key}@', value)
        if re.search(r'@[A-Z_]+@', text):
            raise CheckError(f'formal/{template}.sby.in has a field that {name} does not fill')
        sby = work / f'{name}.sby'
        sby.write_text(text)
        depth = re.search(r'^depth (\d+)', text, re.MULTILINE).group(1)

        log = work / 'sby.log'
        try:
            with log.open('w') as out:
                status = subprocess.run(['sby', '-f', '-d', str(work / 'run'), str(sby)], stdout=out,
                                        stderr=subprocess.STDOUT, timeout=timeout + 60).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f'sby did not end within {timeout + 60} s, log {log}')
        seconds = time.monotonic() - started
        lines = log.read_text(errors='replace').splitlines()
        done = [re.search(r'DONE \((\w+), rc=(\d+)\)', line) for line in lines]
        done = [match for match in done if match]
        verdict = done[-1].group(1) if done else 'ERROR'
        if verdict == 'PASS' and not any('successful proof by k-induction' in line for line in lines):
            verdict = 'UNPROVED'
        trace = work / 'run/engine_0/trace.vcd'
        failed = [re.search(r'failed assertion \S+ at (\S+)(?: step (\d+))?$', line) for line in lines]
        failed = [match for match in failed if match]
        counterexample = (verdict == 'FAIL' and status == 2 and trace.is_file() and failed
                          and any('counterexample trace [basecase]' in line for line in lines))
        if verdict == 'FAIL' and not counterexample:
            verdict = 'FAIL without a base-case counterexample'

        if expected == 'PASS' and verdict == 'PASS' and status == 0:
            line = f'PASS {name}: proved, sby PASS by k-induction at depth {depth}, {seconds:.0f} s'
            ok = True
        elif expected == 'FAIL' and counterexample:
            where, step = failed[0].group(1), failed[0].group(2) or '0'
            line = (f'PASS {name}: refuted as expected, sby FAIL with a counterexample at step {step} '
                    f'({where}) when {what}, {seconds:.0f} s')
            ok = True
        else:
            line = f'FAIL {name}: sby {verdict} (exit {status}), expected {expected}, {seconds:.0f} s, log {log}'
            ok = False
    except CheckError as error:
        line = f'FAIL {name}: {error}'
        ok = False
    work.mkdir(parents=True, exist_ok=True)
    (work / 'verdict.txt').write_text(line + '\n')
    return ok, line


def expected_verdicts():
    verdicts = {}
    for line in (FORMAL / 'expected.txt').read_text().splitlines():
        if line.strip():
            check, verdict = line.split()
            verdicts[check] = verdict
    return verdicts


EXPECTED = expected_verdicts()

if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True, type=pathlib.Path)
    parser.add_argument('--name', required=True)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=240)
    parser.add_argument('checks', nargs='+')
    args = parser.parse_args()
    build = args.build.resolve()

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run, check, build, args.timeout) for check in args.checks]
        for future in concurrent.futures.as_completed(runs):
            ok, line = future.result()
            print(line, flush=True)
            passed += ok
            failed += not ok
    print(f'{args.name}: {passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)
