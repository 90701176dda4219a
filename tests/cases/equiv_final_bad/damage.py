import pathlib
import re
import sys

PORT = 'dispatch_ready'

# The AND that forms dispatch_ready becomes a NAND of the same threshold, found from the port back
# through the output buffers, because repair renames and resizes the gates near a port. The pins
# keep their nets.
source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
instance = re.compile(r'^\s*(\w+)\s+(\S+)\s*\(([^;]*)\);', re.M)
drivers = {}
for match in instance.finditer(text):
    output = re.search(r'\.Y\(\s*(\S+?)\s*\)', match.group(3))
    if output:
        drivers[output.group(1)] = match

net = PORT
while net in drivers and drivers[net].group(1).startswith('BUF'):
    net = re.search(r'\.A\(\s*(\S+?)\s*\)', drivers[net].group(3)).group(1)
gate = drivers.get(net)
cell = re.fullmatch(r'AND2x\w+?_ASAP7_75t_(L|R|SL)', gate.group(1)) if gate else None
if not cell:
    sys.exit(f'{PORT} in {source} is not formed by an AND2 behind its buffers')

print(f'{gate.group(2)}: {gate.group(1)} becomes NAND2x2_ASAP7_75t_{cell.group(1)}, driving {net}')
start, end = gate.span(1)
text = text[:start] + f'NAND2x2_ASAP7_75t_{cell.group(1)}' + text[end:]
pathlib.Path(target).write_text(text)
