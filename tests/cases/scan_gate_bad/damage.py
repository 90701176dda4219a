import pathlib
import re
import sys

GATE = r'\u_splitter.u_v0_gate.u_icg'

# The v0 gate's enable is tied low. Its scan enable still opens it while the chains shift, so the
# chains stay whole, and after the reset the v0 staging register keeps the shifted pattern.
source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
instance = re.compile(r'(\s' + re.escape(GATE) + r'\s*\([^;]*?\.ENA\()\s*[^()\s]+\s*\)')
text, count = instance.subn(lambda match: match.group(1) + "1'b0)", text)
if count != 1:
    sys.exit(f'{source} has {count} instances {GATE} with an enable, not one')
pathlib.Path(target).write_text(text)
print(f'{GATE}: enable tied low')
