import pathlib
import re
import sys

PORT = 'rf_data[100]'
NET = 'damaged_rf_data_100'

# An inverter is put between the write port's output buffer and bit 4 of byte 12, so the scan
# chains stay whole and only the load's data goes wrong.
source, target = sys.argv[1:3]
text = pathlib.Path(source).read_text()
text, count = re.subn(r'\.Y\(\s*' + re.escape(PORT) + r'\s*\)', f'.Y({NET})', text)
if count != 1:
    sys.exit(f'{source} has {count} drivers of {PORT}, not one')
text, count = re.subn(r'^(\s*wire\s)', f' wire {NET};\n\\1', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'{source} declares no wire')
text, count = re.subn(r'^endmodule', f' INVx2_ASAP7_75t_R damaged_inverter (.A({NET}),\n    .Y({PORT}));\nendmodule',
                      text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'{source} has no endmodule')
pathlib.Path(target).write_text(text)
print(f'{PORT} inverted behind its driver')
