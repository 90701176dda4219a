import pathlib
import re
import sys

NET = r'\u_splitter.burst_base[0] '
GOOD = 'AND2x2_ASAP7_75t_R'
BAD = 'NAND2xp5_ASAP7_75t_R'

# The spare AND that gates slot 0's burst_base with its device hold becomes a NAND, as if the change
# had taken the wrong spare gate. The pins keep their nets.
source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
instance = re.compile(r'^(\s*)' + GOOD + r'(\s+\\u_spare\S+\s*\((?:[^;])*?\(' + re.escape(NET) + r'\))', re.M)
text, count = instance.subn(lambda match: match.group(1) + BAD + match.group(2), text)
if count != 1:
    sys.exit(f'{count} spare AND gates read {NET.strip()} in {source}, where one was expected')
pathlib.Path(target).write_text(text)
