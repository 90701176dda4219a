# Dillingen-VLU

Dillingen-VLU is the strided and indexed vector load unit of one vector core. It takes decoded
vector load micro-ops from dispatch, generates element addresses ahead of commit, splits them into
64-byte line requests at 4 KiB pages with translation ahead of issue, collects the returned lines
in eight SRAM banks and writes up to eight elements a cycle into the vector register file. It is
implemented flat on ASAP7 at 850 MHz as the block `vlu`, with 16 SRAMs, spare cells for a
metal-only respin, and an AHB-Lite configuration port on its own 400 MHz clock.

<img src="doc/images/vlu_routed.png" alt="Routed vlu: index buffers west, split lists and element maps at the centre, line banks east, fault queues south" width="300">

The picture is the routed base of release 1.0 (commit `7c7f514`, core 144.072 x 216.27 um), drawn by
`scripts/picture.tcl` (`make pictures`) without the supply grid.

**Status: release 1.0, both steppings signed off.** On a clean checkout of commit `7c7f514`,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both steppings and ran every check of our own with
its bad inputs, and the sign-off command printed `SIGNOFF PASS vlu` and `SIGNOFF PASS vlu_respin`,
with `record` compared against [runs/signoff.csv](runs/signoff.csv)
([record](runs/13-release.rst)). The figures were recorded by the whole runs of commit `9a4c680`
([record](runs/12-both-steppings.rst)). The respin ([eco/](eco/), `make respin`) rewires 15 spare
cells of the routed base, adds, removes and moves no cell, keeps every layer below M1 of the base's
stream, and is proved equal to its patched RTL; the routed base is proved equal to the frozen RTL.
`.ci/run` on a clean clone of `7c7f514` with an empty HOME passed in 12 minutes. The commits after
`7c7f514` change the documents, the pictures and the run records only.

## Targets and results

Figures come from the release run unless the last column names another.

| Target | Specification | Base `vlu` | Respin `vlu_respin` | Run |
|---|---|---|---|---|
| Core clock, setup | 850 MHz at SS, 35 ps uncertainty, 5% OCV | +63.9 ps (func, SS) | +63.9 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | +6.5 ps | +6.5 ps | sign-off `slack` |
| Fabric clock and scan shift | 400 MHz, 100 MHz, `scan_en` timed in shift | met in both modes at SS, TT, FF | met | sign-off `slack` |
| Insertion delay, skew of `clk` | at most 350 ps, 80 ps | 272.2 ps, 35.6 ps over 12,345 sinks with the SRAM clock pins | 272.2 ps, 35.6 ps | `check-clock`, `check-clock-respin` |
| Port budgets | as locked | pass; port skew 7.8 ps | pass; 7.8 ps | sign-off `sdc`, `clocks` |
| Outline | 1.5:1 at 52%, die 32,733 to 32,735 um2 | 144.072 x 216.27 um core (1.501), die 32,734 um2; 52.0% placed, 54.6% final | same outline and cell area | floorplan check, sign-off `goals` |
| Signal layers | M1 to M7 | M2 to M7, 0 router and 0 DRC violations | 0 and 0 | sign-off `routing`, `drc` |
| Static IR drop per rail | at most 3% at SS, 2 mW a SRAM | 2.61% (16.4 mV) | 2.61% | sign-off `ir` |
| SLVT share | at most 32% of cells | 5.7% | 5.7% | `check-cells`, `check-cells-respin` |
| Spare cells | 2% of cell area, within 25 um | 2.131%, 20.0 um | 2.119% and 20.0 um over the unused spares | `check-cells*`, floorplan check |
| Metal-only respin | at most 30 spare gates, no cell added or moved | | 14 gates and 1 flop; 0 added, removed, moved, resized; 58 nets rerouted | sign-off `frozen`, `goals` |
| Base layers | identical below M1 | | 16 of 16 drawn layers XOR clean | `check-base-layers` |
| Equivalence | routed netlist equal to the RTL | proved against the frozen RTL | proved against the patched RTL | `equiv-final`, `respin`, sign-off `equiv`, `rtl` |
| Unit-stride throughput | 0.95 elements per lane per cycle | 0.9515 (7.6123 a cycle, 8 lanes) | 0.9515 | sign-off `goals` |
| One per-page burst a cycle | 1 a cycle | 1.0 on one strided load of 128 pages | 1.0 | sign-off `goals` |
| Size | about 50,000 cells, LANES 6 to 8 | 64,462 cells at LANES 8 | 64,499 | sign-off `size` |
| Bench, gate-level simulation | every run passes | 12 of 12; 24 of 24 netlist runs | 12 of 12 with the respin's cases; 24 of 24 | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | 90.0%, 100% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.9%, 99.9% | 100%, 100% | sign-off `coverage` |
| DRC, LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Power | reported | 107.2 mW at SS on the workload (estimate: typical-only SRAM views) | 107.2 mW | sign-off `power` |

Run records and the run table are in [runs/](runs/index.rst). The respin's rewired spares and
their nets are drawn in [their record](runs/12-both-steppings.rst).

## Open items

- Two mutants of the base's draw survive because no port can see them, and both are redundancies
  of the frozen RTL ([runs/09](runs/09-bench-closure.rst)). Survivor 18 inverts the sequence bit
  written into the element map, which only assertions read; the equivalence checker proved the
  change unobservable. Survivor 12 drops a term of the index buffer's port choice that matters
  only when an index beat meets a generator read of its slot, which dispatch and walk order rule
  out; the checker could not decide it (no answer in 2,700 s), so it rests on the RTL and a probe.
- The respin's draw has a third survivor (16), the clock of the FQ_FULL spare flop inverted, so
  that the flag changes one core cycle early. Only the ERROR snapshot shows the flag, and the
  specification fixes no latency from a port to the ring-full event. The one fixed relation, that
  one write clears FQ_FULL and LINE together, could show it only if a snapshot were loaded in the
  clear's own cycle, which the two synchronized handshakes never allow at 1.176 ns and 2.5 ns. A
  case that checks that relation caught the mutant only at a core period of 1.3 ns or more, outside
  the specification, so no case was added (run record 13).
- Single-load burst rates above 1.0 per cycle are not a goal, and the TLB latency is tested only at
  its stated 6 cycles.

## Use

The test command is `make ci`, which CI runs on a clean clone through `.ci/run`. It runs the
sign-off command's function checks with coverage and mutants, synthesis, the layout flow through
placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and our own
scan-shift, known-output and cell-mix checks, each with its bad input.

`make signoff` builds both steppings to GDS with their proofs and hand-off views (`make views` into
`build/views/base/`, `make views-respin` into `build/views/respin/`: GDS, LEF, Liberty at SS and
FF, netlist, SPEF, SDC, database and DEF), runs every check of our own with its bad input (floorplan
on the placed and both final databases, scan shift, known outputs, clock tree, cell mix, the
base-layer comparison and the proofs), and then the whole sign-off of `signoff/vlu.toml` and
`signoff/vlu_respin.toml` side by side. `SIGNOFF_FLAGS=--record` records the figures, one
configuration after the other, and `SIGNOFF_FLAGS=--release` applies the release bars.
`make pictures` draws the routed base and the respin's rewired spares, `make scan-enable-report`
prints the worst paths from `scan_en`, and `make model` runs the protocol models.

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/](tools/README.rst) names with
their versions and the step each one runs. Open tools do the rest: OpenROAD for pictures,
Verilator inside the sign-off command, KLayout for the GDS merge and the base-layer comparison,
and rumur for the models. The ASAP7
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
| `scripts/` | Our own checks (floorplan, clock tree, cell mix, scan shift, known outputs, base layers) and pictures |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, floorplan and clocking, design review, models |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs of our own checks, bad inputs included |
