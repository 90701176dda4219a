Respin: the metal-only change and its first whole run
=====================================================

The respin carries the device hold and FQ_FULL as a patch in ``eco/`` and as a script on the routed
base database. ``make respin`` on the frozen base (commit ``90d3d7b``) rewired 14 spare gates and
one spare flop, added and moved no cell, routed the changed nets with 0 violations, and proved the
respin's routed netlist equal to the patched RTL; the proof failed, as it must, on a copy with a
NAND2 where an AND2 belongs.

====================================== =========== ===========
Figure (change script's report)        Base        Respin
====================================== =========== ===========
Worst setup at SS                      +55.3 ps    +55.3 ps
Worst hold at FF                       +6.8 ps     +6.8 ps
Setup through ``burst_base[0]`` at SS  +129.4 ps   +66.4 ps
Setup through ``burst_base[1]`` at SS  +124.5 ps   +63.1 ps
Router violations                      0           0
Spare cells used                                   15 of 30
====================================== =========== ===========

The hold costs about 61 ps on the issue path, inside the 100 ps that the base keeps there for it.

The first whole run of ``signoff/vlu_respin.toml`` (a clean clone of ``90d3d7b``) passed every
check it reached, ``frozen`` (base layers, placement, clock tree, pins and outline equal to the
base), ``lvs``, ``drc``, ``routing``, ``slack``, ``ir``, ``bench`` with the respin's cases,
``gatesim`` and ``mutants`` among them, but failed ``rtl`` and ``equiv`` on one register:

    FAIL  rtl    fail registers: 1 of 12673 registers' next states differ from the RTL:
                 u_spare_core.g_group[22].u_flop
    FAIL  equiv  fail registers: 1 of 12798 registers' next states differ from the synthesised
                 netlist: u_spare_core.g_group[22].u_flop

The sign-off pairs registers by name, and the flop that now holds FQ_FULL kept its spare name,
under which the RTL has a tied spare flop. The change script now renames that flop to the name that
synthesis of the patched RTL gives the flag (commit ``99f8b6c``), and the frozen table names the
rename as its one exception. The first run was stopped during its timing audits, so ``sdc``,
``clocks``, ``constrained`` and ``exceptions`` have no result for it.

Second whole run
----------------

``make respin respin-bad`` and ``signoff run signoff/vlu_respin.toml --record`` on a clean clone of
``99f8b6c`` (61 minutes) passed 28 checks, ``rtl``, ``equiv`` and ``frozen`` (8 of 8) among them,
and wrote the respin's rows of ``runs/signoff.csv``. Setup is +63.9 ps at SS and hold +6.5 ps at FF,
as in the base, IR drop and power are those of the base within 0.01 mW, and the bench with the
respin's cases, gate-level simulation and mutants pass.

    SIGNOFF FAIL vlu_respin (not signed off): 28 passed; failed: goals

    FAIL  goals  fail cells_added: 1 (at most 0)
                 fail cells_removed: 1 (at most 0)

Our own goals of no cell added or removed count cells by name, so the renamed flop read as one
cell removed and one added, although ``frozen`` found every cell of the base at its place with its
master and the masks below M1 equal.

Third layout: the flag in the spare flop of the RTL
---------------------------------------------------

The rename was the wrong cure. From commit ``9e77b4d`` the respin's patch gives the spare module a
flag input and output and holds FQ_FULL in the flop of group 22 in the RTL as well, so the flop
keeps its name, and the change script fails if the group that it finds nearest is not the one
that the patch names. The frozen table needs no exception. ``make respin`` proved the layout equal
to the new patched RTL without any renaming, and the proof failed on the NAND-for-AND copy. A
partial run passed ``frozen`` (7 of 7) and ``equiv``, and the four cell goals (added, removed,
moved and resized, all 0). The whole run with ``--record`` on a clean clone of ``9e77b4d`` gave:

    SIGNOFF FAIL vlu_respin (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

and replaced the respin's rows of ``runs/signoff.csv``. Every check but ``goals`` passed, ``frozen``,
``equiv``, ``rtl``, ``slack``, ``drc``, ``lvs``, ``ir``, ``bench``, ``gatesim`` and ``mutants`` among them,
and every goal item passed too, the four cell goals at 0. ``goals`` failed only because the two
rows of ``signoff/pending`` had nothing left under them, which the check requires to be removed;
they are. A run with the rows removed, of ``frozen``, ``design``, ``bench`` and ``goals`` alone, on a
clean clone of ``0fcaf4a``, passed all four (goals 6 of 6); being partial, it prints no
``SIGNOFF PASS``. Excerpts of the second and third runs are in ``excerpts/08-respin-signoff.txt``.
