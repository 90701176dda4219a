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

Our own goals of no cell added or removed count cells by name, so the renamed flop reads as one
cell removed and one added, although ``frozen`` finds every cell of the base at its place with its
master and the masks below M1 equal. The rename is therefore the wrong cure. The better one keeps
the spare name: the respin's patch would put the FQ_FULL register into that spare flop of the RTL,
so that the proof and the sign-off pair it under the name that the layout already has. That change
was not made in this session, and the two goal items stand in ``signoff/pending``. Excerpts are in
``excerpts/08-respin-signoff.txt``.
