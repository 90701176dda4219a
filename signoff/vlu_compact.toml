# Compact derivative vlu_compact: stepping B at 850 MHz in a slot a quarter smaller than the 850 MHz block's
include = "signoff/vlu_compact.limits.toml"
design = "design_compact.json"
patience = 3

[files]
synth = "build/vlu_compact/synth/vlu.v"
def = "build/vlu_compact/layout/6_final.def"
gds = "build/vlu_compact/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the synthesized netlist has none"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset, released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "asynchronous fabric reset, released through the two-flop reset synchronizer on hclk"

[power]
mode = "func"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.control_request", "u_config.clear_request", "u_config.snapshot_acknowledge"]
reason = "four-phase handshake flags from the fabric into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.control_acknowledge", "u_config.clear_acknowledge", "u_config.snapshot_request"]
reason = "four-phase handshake flags from the core into the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.load_gray", "u_config.burst_gray", "u_config.device_gray"]
reason = "Gray-coded LOADS, BURSTS and DEVICE_PAGES counters, one step per core clock at most, their skew bounded to one core period, 1.176 ns, by the constraints"

[[crossing]]
scheme = "qualified"
from = ["u_config.control_word", "u_config.clear_word"]
reason = "CONTROL and ERROR clear words, held while their request is up and taken in the core only under the synchronized request"

# The FQ_FULL flag stays in the core and reaches the fabric only through bit 2 of this word.
[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_status", "u_config.snapshot_error"]
reason = "STATUS and ERROR snapshot, held while its request is up and taken in the fabric only under the synchronized request"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the subordinate never signals an error, as the interface note states"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses are decoded, NONSEQ and SEQ start alike, and only the low three bits of any register are writable"

# The requirements have the splitter issue one per-page burst a cycle. The workload run measures it
# on one strided load of 128 pages, one burst each, with no other load in flight.
[[goal]]
figure = "page_bursts_per_cycle"
value = "bench_page_bursts_per_cycle"
min = 1.0
