Release 1.0
===========

Release 1.0 is commit ``7c7f514``. A clean checkout of it ran ``make signoff THREADS=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``, which rebuilt synthesis, the layout, the respin, both
proofs and the views of both steppings, ran every check of our own with its bad inputs, and then the
two whole sign-off runs side by side with the release bars, in 66 minutes in all::

    SIGNOFF PASS vlu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlu_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed on both, with every figure within its 2% of ``runs/signoff.csv``, which the
recording runs of ``9a4c680`` wrote (``runs/12``). Nothing stands in ``signoff/pending``. The design
and constraints are those of ``9a4c680``; the commits between changed the bench's cases, the records
and the documents only.

================================= ================ ================
Figure                            ``vlu``          ``vlu_respin``
================================= ================ ================
Setup slack, func SS              +63.9 ps         +63.9 ps
Hold slack, FF                    +6.5 ps          +6.5 ps
Port skew                         7.8 ps           7.8 ps
IR drop                           2.61%            2.61%
Power, workload at SS             107.2 mW         107.2 mW
Wire length                       583,049 um       583,562 um
Router, DRC violations            0, 0             0, 0
Timed endpoints                   66,024           66,026
Mutants, all and control          93.3%, 100%      90.0%, 100%
Cells added, removed, moved,                       0, 0, 0, 0
resized
================================= ================ ================

Our own checks in the same run:

- clock tree of ``clk`` with the memories' clock pins: 272.2 ps insertion and 35.6 ps skew over
  12,345 sinks on both final databases;
- floorplan on the placed base and on both final databases, 8 of 8 each;
- cell mix on the placed and final base and on the respin, 3 of 3 each (SLVT 5.7%, spares 2.131%
  and 2.119%);
- scan shift through 16 chains and two loads after the scan reset, 27 of 27 on the placed and
  routed base and on the respin, and known outputs, 21 of 21;
- base layers, 16 of 16 equal between the two streams;
- the routed base and the respin proved equal to their RTL;
- every bad input failed as expected: ``floorplan_bad``, ``scan_chain_bad``, ``scan_load_bad``,
  ``scan_gate_bad``, ``known_outputs_bad``, ``cell_mix_bad``, ``clock_tree_bad``,
  ``equiv_final_bad``, ``respin_bad``, ``spare_reach_bad``, ``cell_mix_used_bad`` and
  ``base_layers_bad``.

``make pictures`` on the release checkout drew the three pictures of ``doc/images`` again, equal to
the committed ones byte for byte. ``.ci/run`` on another clean clone of ``7c7f514``, with an empty
HOME, passed in 12 minutes. Excerpts are in ``excerpts/13-release.txt``.

The survivors of the mutant check are those of ``runs/12``: 12 and 18 on the base, and 12, 16 and
19 on the respin. Survivor 16 inverts the clock of the flop that holds FQ_FULL, so the flag changes
one core cycle early. Only the ERROR snapshot shows the flag, and the specification fixes no latency
from a port to the ring-full event. One write clears FQ_FULL and LINE together, but a snapshot
could show the difference only if it were loaded in the clear's own core cycle. A snapshot is loaded
in the first core cycle after its synchronized acknowledge falls and a clear acts a cycle after its
synchronized request rises, and these two hclk transitions lie a multiple of 2.5 ns apart, which
always holds two or three core edges of 1.176 ns. A bench case for that relation, run by hand on a
copy with the mutant, caught it only at a core period of 1.3 ns or more, outside the specification,
and passed at 1.176 ns, so it was not added.
