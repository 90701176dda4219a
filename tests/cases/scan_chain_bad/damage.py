import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / 'scripts'))
import scan_chains  # noqa: E402

CHAIN = 5
POSITION = 100

# Two neighbouring flops of one chain trade their scan inputs: the first then feeds itself and drops
# out of the chain, which becomes one flop shorter.
source, target = sys.argv[1:3]
cells, sinks, aliases = scan_chains.read_netlist(source)
flops, inversions, faults, complete = scan_chains.trace(CHAIN, cells, sinks, aliases, len(cells))
if not complete or len(flops) <= POSITION + 1:
    sys.exit(f'chain {CHAIN} of {source} is not whole, so it cannot be damaged as planned')
first, second = flops[POSITION], flops[POSITION + 1]
nets = {name: cells[name][1]['SI'] for name in (first, second)}

text = pathlib.Path(source).read_text()
for name, other in ((first, second), (second, first)):
    instance = re.compile(r'(\s' + re.escape(name) + r'\s*\((?:[^;])*?\.SI\()\s*' + re.escape(nets[name])
                          + r'\s*\)')
    text, count = instance.subn(lambda match: match.group(1) + '__SWAP__' + other + '__)', text, count=1)
    if count != 1:
        sys.exit(f'no scan input found on {name}')
for name in (first, second):
    text = text.replace('__SWAP__' + name + '__)', nets[name] + ')')
pathlib.Path(target).write_text(text)
print(f'chain {CHAIN}: scan inputs of {first} and {second} swapped')
