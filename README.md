# Dillingen-VLU

Dillingen-VLU is the strided and indexed vector load unit of one vector core. It takes decoded
vector load micro-ops from dispatch, generates element addresses ahead of commit, splits them into
64-byte line requests at 4 KiB pages with translation ahead of issue, collects the returned lines
in eight SRAM banks and writes up to eight elements a cycle into the vector register file. It is
implemented flat on ASAP7 at 850 MHz as the block `vlu`, with 16 SRAMs, spare cells for a
metal-only respin, and an AHB-Lite configuration port on its own 400 MHz clock. A faster speed
grade, `vlu_950`, is stepping B at 950 MHz in the same outline and with the same pins, for the
SoC's upper bin, the compact derivative, `vlu_compact`, is stepping B at 850 MHz laid out
again in a slot a quarter smaller, for the SoC's cost-reduced derivative, and the low-power
stepping, `vlu_lp` (stepping C), is stepping B's function at 850 MHz with its memory clocks gated,
a drop-in for `vlu` at under 75 mW.

<img src="doc/images/vlu_routed.png" alt="Routed vlu: index buffers west, split lists and element maps at the centre, line banks east, fault queues south" width="260"> <img src="doc/images/vlu_950_routed.png" alt="Routed vlu_950: the same macros and pins as vlu" width="260"> <img src="doc/images/vlu_compact_routed.png" alt="Routed vlu_compact: the same arrangement by edge in a die of 128.52 x 190.62 um" width="225"> <img src="doc/images/vlu_lp_routed.png" alt="Routed vlu_lp: the macros and pins of vlu, with a clock gate and buffer beside each memory's clock pins" width="260">

The pictures are the routed layouts of release 1.4 (commit `1c4b113`): the base and the 950 MHz
grade with the core of 144.072 x 216.27 um, the compact derivative with the core of
124.2 x 186.3 um, and the low-power stepping in the 850 MHz outline, drawn to scale against each
other by `scripts/picture.tcl` (`make pictures`, `make pictures-950`, `make pictures-compact`,
`make pictures-lp`) without the supply grid.

**Status: release 1.4, five configurations signed off.** Release 1.4 (commit `1c4b113`, tag
`release-1.4`) mends a fault by which a load that writes no element-map entry let the next load of
its number report DONE before its data ([run record 23](runs/23-freed-load-and-clock-ocv.rst)).
The mend changes the RTL of every configuration, so all five were laid out again from synthesis,
and the clock check now measures insertion and skew at SS with the constraints' OCV derates. On one
clean checkout of `1db1e9b` built from an empty folder, `make signoff SIGNOFF_CONFIGS=""` built
every configuration and passed every check of our own with its bad inputs, `--record` runs renewed
the figures of `vlu`, `vlu_respin`, `vlu_950` and `vlu_lp`, and commit `1c4b113` adds those rows
(and the documents of `30548c3`) to it. On that tree the release sign-offs
(`signoff run ... --release`, two at a time) printed `SIGNOFF PASS` for `vlu` (29 passed),
`vlu_respin` (30), `vlu_lp` (29), `vlu_950` (29) and `vlu_compact` (29), each with `record` 20 of
20 ([record](runs/24-release-1.4.rst)).

- `vlu` and `vlu_respin` carry the mend. The respin ([eco/](eco/), `make respin`) is the change
  script run again on the new routed base: it rewires 15 spare cells, adds, removes and moves no
  cell, keeps every layer below M1 of the base's stream, and is proved equal to its patched RTL;
  the routed base is proved equal to the RTL.
- `vlu_950` is the respin's RTL synthesized afresh for 1.052 ns and laid out in the 850 MHz
  outline with the 850 MHz pins, a stronger grid and its own constraints; its routed netlist is
  proved equal to the patched RTL, and its LEF abstract has every signal pin of the 850 MHz one
  ([first run](runs/14-grade-first-run.rst), [closure](runs/15-grade-closure.rst)).
- `vlu_compact` is the respin's RTL synthesized afresh with the 850 MHz constraints and laid out
  again in a die of 128.52 x 190.62 um (24,498.5 um2) inside the slot of 128.52 x 191.0 um, with
  the 850 MHz pin order on the west and east edges, a south edge ordered anew and a grid sized for
  its denser rows; its routed netlist is proved equal to the patched RTL
  ([gate run](runs/17-compact-gate-run.rst), [closure](runs/18-compact-closure.rst)).
- `vlu_lp` is the respin's RTL with `eco/lp.patch`: each of the 24 memory clock pins gated inside
  its wrapper by the macro's own enable (the line banks' write clocks by the registered
  line-return valid), and each bank's read narrowed to the banks a window can take data from. It
  is laid out in the 850 MHz outline with the 850 MHz pins; each gate becomes an ICGx5 in SLVT
  that stands where the base's memory buffer takes its clock and drives its pin, and the gates
  whose taps lie a level deeper than most move up one level. Its record run measured 62.4 mW on
  the workload at SS against the goal of 75 mW ([power budget](runs/20-lp-power-budget.rst),
  [first closure](runs/21-lp-closure.rst), [gates](runs/23-freed-load-and-clock-ocv.rst)). Its
  routed netlist is proved equal to its own RTL; the gated wrappers are proved by induction
  against stepping B's ungated ones, and the early write enable and the narrowed reads by
  properties that cover every access.

`.ci/run` on a clean clone of `2e5d201` with an empty HOME passed in 14.9 minutes, with nothing
else running; on `30548c3` it had passed in 21.4 minutes beside the release's own checks. The
commits after `2e5d201` change the README only.

## Targets and results

Figures come from the release sign-offs of 1.4 on commit `1c4b113` unless the last column names
one of our own checks, which ran on the same build.

| Target | Specification | Base `vlu` | Respin `vlu_respin` | 950 MHz grade `vlu_950` | Compact `vlu_compact` | Low-power `vlu_lp` | Run |
|---|---|---|---|---|---|---|---|
| Core clock, setup | 850 MHz (950 MHz, 1.052 ns, for `vlu_950`) at SS, 35 ps uncertainty, 5% OCV | +64.4 ps (func, SS) | +61.3 ps | +48.5 ps | +60.0 ps | +54.8 ps | sign-off `slack` |
| Hold | at FF, 8 ps uncertainty | +8.7 ps | +8.7 ps | +7.0 ps | +8.9 ps | +6.9 ps | sign-off `slack` |
| Fabric clock and scan shift | 400 MHz, 100 MHz, `scan_en` timed in shift | met in both modes at SS, TT, FF | met | met | met | met | sign-off `slack` |
| Crossings | bounded to one core period | 1,176 ps | 1,176 ps | 1,052 ps | 1,176 ps | 1,176 ps | sign-off `constrained`, `crossings` |
| Insertion delay, skew of `clk` | at most 350 ps, 80 ps at SS with OCV | 289.3 ps, 62.5 ps over 12,345 sinks with the SRAM clock pins, latest late arrival less earliest early | 289.3 ps, 62.5 ps | 297.4 ps, 75.6 ps | 279.7 ps, 59.9 ps | 290.0 ps, 71.0 ps, the memory clock pins behind their gates included | `check-clock*` |
| Port budgets | as locked (475, 421, 528 ps for `vlu_950`) | pass; port skew 11.9 ps | pass; 11.9 ps | pass; 12.8 ps | pass; 13.9 ps | pass; 20.5 ps | sign-off `sdc`, `clocks` |
| Outline | 1.5:1 at 52%, die 32,733 to 32,735 um2; `vlu_950`: the same, placed at most 56%, final at most 60%; `vlu_compact`: in the slot of 128.52 x 191.0 um, die 24,497.5 to 24,499.5 um2 (its fixed outline), placed at most 72%, final at most 76%; `vlu_lp`: the 850 MHz outline | 144.072 x 216.27 um core (1.501), die 32,734 um2; 51.9% placed, 54.7% final | same outline and cell area | same outline; 52.1% placed, 54.7% final | 124.2 x 186.3 um core (1.500), die 128.52 x 190.62 um, 24,498.5 um2; 70.4% placed, 74.0% final | same outline as `vlu`; 52.2% placed, 55.4% final | floorplan check, sign-off `goals` |
| Pins | `vlu_950` and `vlu_lp` drop-ins for `vlu`; `vlu_compact` in the 850 MHz order on its west and east edges | | | LEF: 0 of 1,768 signal pins differ; supply straps 2.0 um wide | 1,609 west and east pins in the 850 MHz order; south edge ordered anew | LEF: 0 of 1,768 signal pins differ; supplies equal | `check-abstract-950`, `check-abstract-lp`, floorplan check |
| Signal layers | M1 to M7 | M2 to M7, 0 router and 0 DRC violations | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `drc` |
| Static IR drop per rail | at most 3% at SS, 2 mW a SRAM (2.24 mW for `vlu_950`) | 2.61% (16.4 mV) | 2.61% | 1.63% (10.2 mV) | 1.59% (10.0 mV) | 1.42% (9.0 mV) | sign-off `ir` |
| SLVT share | at most 32% of cells | 5.5% | 5.5% | 6.6% | 4.8% | 5.1% | `check-cells*` |
| Spare cells | 2% of cell area, within 25 um | 2.126%, 20.0 um | 2.114% and 20.0 um over the unused spares | 2.122%, 20.0 um | 2.110%, 19.8 um | 2.086%, 20.0 um | `check-cells*`, floorplan check |
| Metal-only respin | at most 30 spare gates, no cell added or moved | | 15 spare cells; 0 added, removed, moved, resized; 58 nets rerouted | | |  | sign-off `frozen`, `goals` |
| Base layers | identical below M1 | | 16 of 16 drawn layers XOR clean | | |  | `check-base-layers` |
| Equivalence | routed netlist equal to the RTL | proved against the RTL | proved against the patched RTL | proved against the patched RTL | proved against the patched RTL | proved against its own RTL (the respin's and `eco/lp.patch`); the gated wrappers, the early write enable and the narrowed reads proved by induction | `equiv-final`, `respin`, `grade-950-equiv`, `compact-equiv`, `lp-equiv`, `proofs-lp`, sign-off `equiv`, `rtl` |
| Unit-stride throughput | 1 element per lane per cycle after a stream's first load; over the whole workload, its start and end included, at least 0.95 | 0.9515 over the whole workload (7.6123 a cycle, 8 lanes) | 0.9515 | 0.9515 | 0.9515 | 0.9515 | sign-off `goals` |
| One per-page burst a cycle | 1 a cycle | 1.0 on one strided load of 128 pages | 1.0 | 1.0 | 1.0 | 1.0 | sign-off `goals` |
| Size | about 50,000 cells, LANES 6 to 8 | 64,131 cells at LANES 8 | 65,025 | 64,849 | 65,025 | 65,015 | sign-off `size` |
| Bench, gate-level simulation | every run passes | 12 of 12; 24 of 24 netlist runs | 12 of 12 with the respin's cases; 24 of 24 | 12 of 12 with the respin's cases at 1.052 ns; 24 of 24 | 12 of 12 with the respin's cases; 24 of 24 | 12 of 12 with the respin's cases; 24 of 24 | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | 90.0%, 100% | 90.0%, 100% | 90.0%, 100% | 90.0%, 100% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.9%, 99.9% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| Power | on the workload at SS; `vlu_lp` at most 75 mW | 107.1 mW at SS on the workload (estimate: typical-only SRAM views) | 107.1 mW | 119.8 mW | 107.4 mW | 62.4 mW | sign-off `power` |

Run records and the run table are in [runs/](runs/index.rst). `make pictures` draws the respin's
rewired spares and their nets into `build/pictures/`; those of release 1.0 are in
[their record](runs/12-both-steppings.rst).

## Open items

Closed: every target of the table, for each of the five configurations. Open, as weaknesses that no target of the table holds:

- Two mutants of the base's draw survive because no port can see them, and both are redundancies
  of the RTL ([runs/09](runs/09-bench-closure.rst)). Survivor 18 inverts the sequence bit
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
- `vlu_950`, `vlu_compact` and `vlu_lp` run the respin's RTL (the stepping with `eco/lp.patch`),
  so their draws have the respin's three survivors (12, 16 and 19, where 19 is the base's 18),
  with the mutant check passing at 90.0%. The testbench changed in 1.4 only by the
  freed-entry case, and no case was added for the survivors.
- The freed-entry case covers the ordered form of that fault, with the load that writes no entry
  the oldest of sixteen. The random form (`fault_ready` high one cycle in ten, every third load
  masked with no v0 bit set) was not reproduced in the testbench
  ([run record 23](runs/23-freed-load-and-clock-ocv.rst)).
- The sign-off's RTL comparison proves every compare point of `vlu` and `vlu_respin` but two,
  `u_splitter.lines_fit[0]` and `[1]`, which rest on 20,000 random cycles.
- In `vlu_lp`, lanes at or above a window's count may take a bank that was not read, so `rf_data`
  bytes whose `rf_be` bit is clear may differ from stepping B's. The interface gives those bytes no
  value; a chip test that compares `rf_data` with a recording of `vlu` must mask it with `rf_be`.
- The stepping's property proofs assume, on the extract unit, the alignment of every burst that the
  page splitter gives, and prove the line buffer's early write enable from any state, not only from
  reset ([run record 21](runs/21-lp-closure.rst)).
- The stepping's power saving is that of the kit's memory views, which charge 1.345 pJ on every
  clock edge whether the memory is enabled or not; a real memory's idle clock energy differs.
- The derivative's congestion map (`scripts/congestion_map.py`) counts the supply straps by area,
  so its capacity is a little above the router's; its demand equals the router's on every layer.
- Single-load burst rates above 1.0 per cycle are not a goal, and the TLB latency is tested only at
  its stated 6 cycles.

## Use

The test command is `make ci`, which CI runs on a clean clone through `.ci/run`. It runs, three
targets at a time: the sign-off command's function checks with coverage and mutants; synthesis, the
layout flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan
check, and our own scan-shift, known-output and cell-mix checks, each with its bad input; the
950 MHz grade's synthesis and placement, its early sign-off and its floorplan check with both bad
inputs; the compact derivative's synthesis and placement, its early sign-off and its floorplan
check with all four bad inputs (the slot and pin-order cases among them); and the low-power
stepping's synthesis and placement, the proof of its placed netlist, its early sign-off, its
floorplan check with its bad input, its property proofs with their ten bad cases and the memory
clock counts' two bad inputs.

`make signoff` builds both steppings, the 950 MHz grade, the compact derivative and the low-power
stepping to GDS with their proofs and hand-off views (`make views` into `build/views/base/`,
`make views-respin`, `make views-950`, `make views-compact` and `make views-lp` into
`build/views/respin/`, `vlu_950/`, `vlu_compact/` and `vlu_lp/`: GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC, database and DEF), runs every check of our own with its bad input (floorplan
on the placed and final databases, scan shift, known outputs, clock tree, cell mix, the base-layer
comparison, the grade's and the stepping's abstracts against the base's, the equivalence proofs and
the stepping's property proofs), and then the whole sign-off of `signoff/vlu.toml`,
`signoff/vlu_respin.toml`, `signoff/vlu_950.toml`, `signoff/vlu_compact.toml` and
`signoff/vlu_lp.toml`, `SIGNOFF_PARALLEL` (2) at a time, each on `SIGNOFF_JOBS` cores
(`THREADS`, 4 by default). Sampled over their whole process trees at 4 cores, one sign-off peaked at
18.5 GB (the derivative, in the recording run of 1.2) to 24.5 GB (the respin, in the release run),
and two side by side at 36.1 GB of the machine, so two fit the 48 GB machine and three would not.
`SIGNOFF_CONFIGS` runs fewer of them: `make signoff SIGNOFF_CONFIGS=vlu_compact` signs off the
derivative alone. `SIGNOFF_FLAGS=--record` records the figures, one configuration after the other,
and `SIGNOFF_FLAGS=--release` applies the release bars.

The 950 MHz grade builds in `build/vlu_950/`: `make grade-950` lays it out, `make grade-950-checks`
runs its own checks and proofs, `make grade-950-first-run` times the 850 MHz placement under the
grade's constraints, and `make crossing-report-950` prints its worst crossing paths against their
1,052 ps bound. The compact derivative builds in `build/vlu_compact/`: `make compact` lays it out,
`make compact-checks` runs its own checks and proofs, `make compact-gate` routes its placed
database globally and draws the congestion map (`make gate-base` does the same for the 850 MHz
placement), and `make slack-gap-compact` and `make slack-gap-950` time a routed layout on the
flow's extraction and on its last sign-off run's parasitics. The low-power stepping builds in
`build/vlu_lp/`: `make lp` lays it out, `make lp-checks` runs its own checks and proofs (the
property proofs alone with `make proofs-lp` and `make proofs-lp-bad`), and `make memory-clocks`
counts each memory clock pin's open cycles on the workload and predicts the stepping's power from
the 850 MHz block's power run (`make signoff-power-base`). `make pictures` draws the routed base
and the respin's rewired spares, `make pictures-950` and `make pictures-compact` the routed grade
and derivative, `make scan-enable-report` prints the worst paths from `scan_en`, and `make model`
runs the protocol models.

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/](tools/README.rst) names with
their versions and the step each one runs. Open tools do the rest: OpenROAD for pictures,
Verilator inside the sign-off command, KLayout for the GDS merge and the base-layer comparison,
SymbiYosys for the stepping's property proofs, and rumur for the models. The ASAP7
platform is read where it is installed.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Behavioural models of the SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | Self-checking testbench and reference model; the model and file list are locked, and the testbench is that of release 1.0 with the freed-entry case of 1.4 |
| `model/` | Murphi models of the credit link and of the splitter and line-buffer pipeline |
| `constraints/` | SDC for the `func` and `shift` modes, and for the timing views, of the 850 MHz and the 950 MHz grade; the compact derivative takes the 850 MHz ones |
| `eco/` | The respin's RTL patch and the low-power stepping's, which make applies to a copy |
| `formal/` | Property proofs of the low-power stepping and their bad cases |
| `flow/` | Layout stages and their settings; `flow/vlu_950/`, `flow/vlu_compact/` and `flow/vlu_lp/` hold the 950 MHz grade's, the compact derivative's and the low-power stepping's |
| `scripts/` | Our own checks (floorplan, clock tree, cell mix, scan shift, known outputs, base layers, abstracts), reports (gate run and congestion map, slack gap, memory clock counts) and pictures |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, floorplan and clocking, design review, models |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs of our own checks, bad inputs included |
