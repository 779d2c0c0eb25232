..
   ------------------------------------------------------------------------
   13_other_machine.rst  Run 13, release 1.0 rebuilt on another machine
   ------------------------------------------------------------------------

===============================================
Run 13: release 1.0 rebuilt on another machine
===============================================

Run 13 is ``make signoff NUM_CORES=10`` on a clean clone of commit
``de53366`` (release 1.0), on another machine of the same kind (15 cores,
AMD EPYC), with an empty ``HOME``, ``build/`` linked outside the checkout
and the locked limits beside it. It ran 1 h 50 min and ended with
``SIGNOFF FAIL``. Its logs and databases are not in hand. The figures below
are those reported from that machine, and nothing of this record was run
again here except where section 4 says so.

1. Verdict
==========

Every group but two passed, ``lock`` (2 of 2) included, and every check of
the project's own passed (layout check 11 of 11). The two failures were::

    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (226.75, 42.83), (167.71, 66.90)
            fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (222.29, 42.41), (218.62, 45.93), (179.74, 114.24) and 5 more
    FAIL  routing      4 of 7 items passed
            fail rules/Corner_Spacing/M2: 6, rules/Corner_Spacing/M3: 16, rules/Corner_Spacing/M4: 1
    SIGNOFF FAIL erne_pbr (not signed off): 28 passed; failed: routing, drc

2. Against run 12
=================

The following table compares the databases and steps of both runs.

================================  ===================================  ==========================================
Database or step                  Run 12                               Run 13
================================  ===================================  ==========================================
``1_synth.odb``                   ``79c8f5032e0a``                     the same
``3_5_place_dp.odb``              ``e3386ac29221``                     the same
``4_1_cts.odb``                   ``6875ba10ec91``                     ``736bb68f7294`` (599 and 239 hold buffers)
``5_1_grt.odb``                   ``9d7a989f9d36``                     ``754ea68e2181``
router passes                     24,663, 3,295, 2,418, 71, 9, 9, 0    24,682, 3,417, 2,438, 47, 0
ECO's reading of the base         setup +0.82, hold +4.72 ps           setup -0.46, hold +3.66 ps
ECO changes                       none                                 10 resized (8 threshold swaps), 1 hold buffer
ECO route                         none                                 38 nets, 83,003 held as special wires
sign-off after the ECO            ``SIGNOFF PASS``                     setup +10.1 ps SS, hold +9.6 ps FF
================================  ===================================  ==========================================

The router's own count after the ECO's route ended at 0. Sign-off's markers
lie where the ECO's nets meet held wires, for example ``_001741_`` against
``net15568`` at (240.401, 50.895) um on M2, and ``clknet_leaf_50_clk_regs``
against ``u_block_control.u_refilter.g_component[0].booth_rows[645]`` at
(240.471, 74.190) um on M3.

3. Cause
========

Release 1.0 passed because its base, on the machine of runs 11 and 12,
needed no ECO. Where the base missed by a fraction of a ps, the ECO ran its
route, and that route keeps no corner spacing from the held special wires
(the weakness listed since run 11). The README's claim that the flow repeats
at 10 threads held only for that machine and those two runs.

4. What was run here
====================

The tree stage was run again on the machine of runs 11 and 12 from run 12's
``3_place.odb`` at 10 threads (run 14, section 5): it gave ``736bb68f7294``,
run 13's checksum, with a log equal to run 12's in every figure. The
difference between the runs therefore comes from the order of objects in
the database, which the tree stage does not fix, and not from the host.
