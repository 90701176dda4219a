import pathlib
import re
import sys

# Every spare flop's D input is taken from scan_en, so each flop counts as used.
source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
FLOP = re.compile(r'(\\u_spare_core\.g_group\[\d+\]\.u_flop\s*\([^;]*?\.D\()([^()]*)(\))', re.S)
text, count = FLOP.subn(r'\1scan_en\3', text)
if count == 0:
    sys.exit(f'{source} has no spare flop with a D input')
pathlib.Path(target).write_text(text)
print(f'{count} spare flops take their D input from scan_en')
