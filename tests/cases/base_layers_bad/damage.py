import re
import sys

import klayout.db as db

SITE = 0.054  # um, one placement site of the asap7sc7p5t rows
LOGIC_CELL = re.compile(r'^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(R|L|SL)$')

# The logic cell nearest the die centre moves one site to the right, as if the respin had touched
# the placement. Its own shapes on every layer move with it.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
centre = top.bbox().center()
candidates = [instance for instance in top.each_inst()
              if LOGIC_CELL.match(instance.cell.name) and instance.cell_inst.size() == 1
              and not instance.cell.bbox().empty()]
if not candidates:
    sys.exit(f'no logic cell instance found in the top cell {top.name} of {source}')

chosen = min(candidates, key=lambda instance: (instance.trans.disp - centre).length())
step = round(SITE / layout.dbu)
before = chosen.trans.disp.to_dtype(layout.dbu)
chosen.transform(db.Trans(db.Vector(step, 0)))
print(f'moved {chosen.property(1) or "(unnamed)"} ({chosen.cell.name}) from ({before.x:.3f}, {before.y:.3f}) '
      f'by {step * layout.dbu:.3f} um in x')
layout.write(target)
