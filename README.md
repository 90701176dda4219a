# Dillingen-VLU

Dillingen-VLU is the strided and indexed vector load unit of one vector core. It takes decoded
vector load micro-ops from dispatch, generates element addresses ahead of commit, splits them into
64-byte line requests at 4 KiB pages with translation ahead of issue, collects the returned lines
in eight SRAM banks and writes up to eight elements a cycle into the vector register file. It is
implemented flat on ASAP7 at 850 MHz as the block `vlu`, with 16 SRAMs, spare cells for a
metal-only respin, and an AHB-Lite configuration port on its own 400 MHz clock.

<img src="doc/images/vlu_placed.png" alt="Placed vlu: index buffers west, split lists and element maps at the centre, line banks east, fault queues south" width="300">

The picture is the placed design of commit `79339f6` (core 140.67 x 210.87 um).

**Status: not signed off.** The design is placed; clock tree, routing and the full sign-off run
are still open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 850 MHz, 35 ps uncertainty, OCV | -28.9 ps worst, one endpoint, ideal clocks | placement, `79339f6` |
| Hold at FF | 8 ps uncertainty | not run | open |
| Fabric clock and scan shift | 400 MHz, 100 MHz | constrained; timed only at placement | placement, `79339f6` |
| Insertion delay, skew of `clk` | at most 350 ps, 80 ps | not run | open |
| Port budgets | as locked | SDC check passes | early sign-off, `74cfcda` |
| Outline | 1.5:1 at 52% | 140.67 x 210.87 um, 52.1% | floorplan check, `79339f6` |
| Signal layers | M1 to M7 | M2 to M7 set; routing not run | floorplan check |
| Static IR drop per rail | at most 3% at SS | 7.4 mV (1.2%), estimate at placement | placement, `79339f6` |
| SLVT share | at most 32% of cells | 2.8% | synthesis, `79339f6` |
| Spare cells | 2% of cell area, within 25 um | 2.0%, 21.9 um | floorplan check, `79339f6` |
| Unit-stride throughput | 0.95 elements per lane per cycle | 0.9515 (7.6123 a cycle, 8 lanes) | bench `workload`, `fb27bca` |
| Size | about 50,000 cells, LANES 6 to 8 | 60,199 cells at LANES 8 | synthesis, `79339f6` |
| Bench | every run passes | 12 of 12 | sign-off `bench`, `fb27bca` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% | sign-off `mutants`, `4f2a6ce` |
| Coverage | 90% of lines and branches | passes | sign-off `coverage`, `fb27bca` |
| Equivalence | placed netlist equal to RTL | proved | `make equiv-place`, `74cfcda` |

Run records and the run table are in [runs/](runs/index.rst). No full sign-off run has been made
yet, so `signoff/pending` does not exist; the open items are the rows above marked open.

## Use

The test command is `make ci`, which CI runs on a clean clone through `.ci/run`. It runs the
sign-off command's function checks, synthesis, the layout flow through placement, equivalence of
the placed netlist, the early sign-off and the floorplan check. `make signoff` builds every stage
and runs the whole sign-off; it fails until the clock tree and routing stages exist. `make model`
runs the protocol models.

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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout stages and their settings |
| `scripts/` | Floorplan check and layout picture |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, floorplan and clocking, design review, models |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs of our own checks, bad inputs included |
