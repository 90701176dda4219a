import pathlib
import re
import sys

name, log, status = sys.argv[1], pathlib.Path(sys.argv[2]), int(sys.argv[3])
closing = re.compile(rf'^{re.escape(name)}: (\d+) passed, (\d+) failed$')

lines = log.read_text(errors='replace').splitlines() if log.exists() else []
verdicts = [line for line in lines if line.startswith(('PASS ', 'FAIL '))]
passed = sum(line.startswith('PASS ') for line in verdicts)
failed = len(verdicts) - passed
for line in verdicts:
    print(line)

# A run that crashed, timed out or stopped early counts one more failure, so that it never passes.
reported = [closing.match(line) for line in lines if closing.match(line)]
if not reported:
    failed += 1
    print(f'FAIL run: no closing line in {log}, exit status {status}')
    for line in lines[-10:]:
        print(f'  {line}')
elif (int(reported[-1].group(1)), int(reported[-1].group(2))) != (passed, len(verdicts) - passed):
    failed += 1
    print(f'FAIL run: the closing line of {log} does not agree with its verdicts')
elif status != 0 and failed == 0:
    failed += 1
    print(f'FAIL run: exit status {status} after passing verdicts')

if failed:
    print(f'log: {log}')
print(f'{name}: {passed} passed, {failed} failed')
sys.exit(1 if failed else 0)
