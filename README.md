# Dillingen-VLU

Dillingen-VLU is the strided and indexed vector load unit of one vector core. It takes decoded
vector load micro-ops from dispatch, generates element addresses ahead of commit, splits them into
64-byte line requests at 4 KiB pages with translation ahead of issue, collects the returned lines
in eight SRAM banks and writes up to eight elements a cycle into the vector register file. It is
implemented flat on ASAP7 at 850 MHz as the block `vlu`, with 16 SRAMs, spare cells for a
metal-only respin, and an AHB-Lite configuration port on its own 400 MHz clock.

<img src="doc/images/vlu_placed.png" alt="Placed vlu: index buffers west, split lists and element maps at the centre, line banks east, fault queues south" width="300">

The picture is the placed design of the frozen RTL (layout scripts of commit `0422bbd`, core 144.072 x
216.27 um), drawn by `scripts/picture.tcl`.

**Status: the base is signed off; the respin passed every item but needs one clean verdict.**
`make signoff` on a clean clone of commit `5775e26` (RTL frozen at `05a1952`) gave
`SIGNOFF PASS vlu: 28 passed`, and every check of our own passed with each of its bad inputs
([record](runs/07-frozen-signoff.rst), figures in [runs/signoff.csv](runs/signoff.csv)). The respin
([eco/](eco/), `make respin`) rewires 15 spare cells of the routed base and is proved equal to its
patched RTL. Its whole run on `9e77b4d` passed 28 checks and every goal item, and reported
`SIGNOFF FAIL` only because two rows of the pending list had nothing left under them. The rows are
removed; a partial run of `frozen`, `design`, `bench` and `goals` then passed, and a whole run that
prints the respin's `SIGNOFF PASS` is still to be made
([record](runs/08-respin.rst)).

## Targets and results

Figures come from that run unless the last column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 850 MHz at SS, 35 ps uncertainty, 5% OCV | +63.9 ps worst (func, SS) | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | +6.5 ps worst (FF) | sign-off `slack` |
| Fabric clock and scan shift | 400 MHz, 100 MHz | met in both modes at SS, TT, FF | sign-off `slack` |
| Insertion delay, skew of `clk` | at most 350 ps, 80 ps | 272.2 ps, 35.6 ps over 12,345 sinks with the SRAM clock pins | `scripts/clock_tree.tcl` |
| Port budgets | as locked | pass; port skew 7.8 ps | sign-off `sdc`, `clocks` |
| Outline | 1.5:1 at 52% | 144.072 x 216.27 um core (aspect 1.501), 52.0% placed, 54.8% final | floorplan check |
| Signal layers | M1 to M7 | M2 to M7, 0 router and 0 DRC violations | sign-off `routing`, `drc` |
| Static IR drop per rail | at most 3% at SS, 2 mW a SRAM | 2.61% (16.4 mV) | sign-off `ir` |
| SLVT share | at most 32% of cells | 5.7% | `check-cells` on the routed netlist |
| Spare cells | 2% of cell area, within 25 um | 2.131%, 21.3 um | `check-cells`, floorplan check |
| Unit-stride throughput | 0.95 elements per lane per cycle | 0.9515 (7.6123 a cycle, 8 lanes) | sign-off `goals` |
| One per-page burst a cycle | 1 a cycle | 1.0 on one strided load of 128 pages | sign-off `goals` |
| Size | about 50,000 cells, LANES 6 to 8 | 64,462 cells at LANES 8 | sign-off `size` |
| Bench, gate-level simulation | every run passes | 12 of 12; 24 of 24 netlist runs | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control | 90.0%, 90.0% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.9%, 99.9% | sign-off `coverage` |
| Equivalence | final netlist equal to RTL | proved | sign-off `equiv`, `rtl` |
| DRC, LVS | no class beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Power | reported | 107.2 mW at SS on the workload | sign-off `power` |

Run records and the run table are in [runs/](runs/index.rst).

## Use

The test command is `make ci`, which CI runs on a clean clone through `.ci/run`. It runs the
sign-off command's function checks with coverage and mutants, synthesis, the layout flow through
placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and our own
scan-shift, known-output and cell-mix checks, each with its bad input. `make signoff` builds every
stage to GDS and the hand-off views (`make views`: LEF, Liberty at SS and FF, SPEF, SDC), runs our
floorplan, scan-shift, clock-tree and cell-mix checks on the placed and routed design with their
bad inputs, and then the whole sign-off; `SIGNOFF_FLAGS=--record` records its figures. `make model` runs the protocol models.

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/](tools/README.rst) names with
their versions and the step each one runs. Open tools do the rest: OpenROAD for pictures,
Verilator inside the sign-off command, KLayout for the GDS, and rumur for the models. The ASAP7
platform is read where it is installed.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Behavioural models of the SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the credit link and of the splitter and line-buffer pipeline |
| `constraints/` | SDC for the `func` and `shift` modes, and for the timing views |
| `eco/` | The respin's RTL patch, which make applies to a copy |
| `flow/` | Layout stages and their settings |
| `scripts/` | Floorplan check and layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, floorplan and clocking, design review, models |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs of our own checks, bad inputs included |
