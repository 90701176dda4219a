Both steppings signed off: the recording run
============================================

Two clean clones of commit ``9a4c680`` each ran ``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record``, one with ``SIGNOFF_CONFIGS=vlu`` and one with
``SIGNOFF_CONFIGS=vlu_respin``, side by side, so that each wrote its own rows of
``runs/signoff.csv``. Both rebuilt synthesis, the layout, the respin, the views of both steppings and
every check of our own with its bad inputs, and then ran the whole sign-off of their configuration::

    SIGNOFF PASS vlu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vlu_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The committed ``runs/signoff.csv`` holds the ``vlu`` rows of the first clone and the ``vlu_respin``
rows of the second. The design figures are those of ``runs/07`` and ``runs/08``. The constraint
figures moved because ``scan_en`` is now timed in the shift mode (``runs/11``).

=================================== ================ ================ ============================
Figure                              ``vlu``          ``vlu_respin``   Before (``runs/07``, ``08``)
=================================== ================ ================ ============================
Setup slack, func SS                +63.9 ps         +63.9 ps         +63.9 ps
Hold slack, FF                      +6.5 ps          +6.5 ps          +6.5 ps
Clock latency, skew (sign-off)      249.2, 13.8 ps   249.2, 13.8 ps   not recorded
Port skew                           7.8 ps           7.8 ps           7.8 ps
IR drop                             2.61% (16.4 mV)  2.61% (16.4 mV)  2.61%
Power, workload at SS               107.2 mW         107.2 mW         107.2 mW
Wire length                         583,049 um       583,562 um       583,049 um, 583,562 um
Router, DRC violations              0, 0             0, 0             0, 0
Timed endpoints                     66,024           66,026           53,538, 53,540
Exceptions, excepted endpoints      21, 50,216       21, 50,216       18, 272
``max_delays_ns``                    13.676           13.676           3.676
Mutants, all and control            93.3%, 100%      90.0%, 100%      90.0%, 90.0%
Coverage, lines and branches        99.9%, 99.9%     100%, 100%       99.9%, 99.9%
Cells added, removed, moved,                         0, 0, 0, 0, 58
resized; nets rerouted
Die area (locked goal)              32,734 um2       32,734 um2       32,734 um2
=================================== ================ ================ ============================

The exceptions are the four lines that bound and cut ``scan_en``'s launch against the other clock
in the shift mode. Their paths reach every scan flop and clock gate, so the excepted endpoints rose
to 50,216, and the 10 ns bound raised the sign-off's ``max_delays_ns`` figure by 10.

Our own checks on this run, in both clones alike:

- clock tree of ``clk`` over 12,345 sinks with the memories' clock pins: 272.2 ps insertion and
  35.6 ps skew on the base and on the respin;
- floorplan on the placed base, and on both final databases: outline 144.072 x 216.270 um, 52.0%
  placed, 54.6% final with the respin's cell area equal to the base's, every point within 20.0 um
  of an unused spare of each kind;
- spare share 2.131% on the base and 2.119% on the respin, with its 15 used cells left out; SLVT
  5.7% on both;
- scan shift through 16 chains and two loads after the scan reset, 27 of 27, on the placed and
  routed base and on the respin;
- base layers: 16 of 16 drawn layers below M1 equal between the two streams;
- the routed base and the respin proved equal to their RTL, and every bad input failed as expected.

Survivors of the mutant check: on the base, 12 and 18 (``runs/09``). On the respin, whose draw is
made from the patched RTL, 12 and 19 are the same two changes, and 16 inverts the clock of the spare
flop that holds FQ_FULL. That flop would then take the flag half a cycle early, which the ERROR
snapshot, taken at a time that the clock-crossing handshake decides, does not show at the ports.
No test for it was written in this run.

The respin's rewired spares, drawn by ``make pictures`` on this layout with every other signal wire
hidden: the device hold beside the splitter's issue register (groups 0, 136, 137 and 150), and the
FQ_FULL flag with the ERROR snapshot's bit 2 beside the fault queues (groups 22 and 8).

.. image:: ../doc/images/respin_splitter.png
   :width: 320

.. image:: ../doc/images/respin_flag.png
   :width: 320
