#!/usr/bin/env python3
"""Writes a copy of a LEF abstract with the first shape of pin req_valid moved 0.144 um along its
edge, one pin pitch of the pin placer, so that one signal pin no longer meets the chip's wire."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(  PIN req_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.S)
if not match:
    sys.exit("damage: no shape of pin req_valid")
x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
moved = f"{x0:.3f} {y0 + 0.144:.3f} {x1:.3f} {y1 + 0.144:.3f}"
text = text[:match.start(2)] + moved + text[match.end(5):]
open(target, "w").write(text)
