Mutants
=======

The first mutation check on the passing bench (commit ``fb27bca``, ``signoff run --only
coverage,mutants``) caught 21 of 30 mutants over all modules (70%, at least 85% needed) and 18 of
20 in control logic (90%, at least 70%). Coverage passed.

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Each survivor was read against the specification and got a check of what the ports must show:
the bursts and translation requests of single loads against the run rules, the write bus holding
between writes, the right load's v0 at every load number, the older slot's bursts first, TRIM
against FAULT at every load number, the fabric reset's exact release edge, and back-to-back ERROR
clears. The design and the draw were not changed.

============================ ============ ============
Mutants caught               Before       After
============================ ============ ============
All modules, of 30           21 (70%)     28 (93.3%)
Control logic, of 20         18 (90%)     20 (100%)
============================ ============ ============

The two survivors change nothing that the specification fixes at the ports:

- 18, the sequence bit written into the element map, is read only by assertions, because the
  extract and commit find an entry's load by order.
- 12, a term of the index buffer's port choice, matters only when an index beat of a slot meets a
  generator read of the same slot, which the stream and walk order rule out. A probe over all
  twelve runs counted no such cycle.

The check ran in 5 min 12 s with 4 cores.
