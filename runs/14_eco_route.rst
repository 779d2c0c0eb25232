..
   ------------------------------------------------------------------------
   14_eco_route.rst  Run 14, ECO route trials and tree-stage repeats
   ------------------------------------------------------------------------

===============================================
Run 14: ECO route trials and tree-stage repeats
===============================================

Run 14 took run 12's routed base (a copy of its ``base`` results, commit
``7910dd3``'s flow) and ran the ECO stage of commit ``2b40769`` on it at 10
threads, then ORFS's final report and GDS for the variant ``eco``, then
``signoff run signoff/erne_pbr.toml --only routing,drc`` on its own
``--out``. It also ran the tree stage again from run 12's ``3_place.odb``.
Its aim was an ECO whose route sign-off finds clean, after run 13's
failure (``13_other_machine.rst``).

1. Cause of the old route's misses
==================================

Until commit ``de53366`` the ECO held every net that it did not change as
special wires with its pins disconnected, and routed the changed nets
among them. The router keeps no corner-to-corner spacing from special
wires, which run 11's second ECO and run 13 both showed at sign-off. The
ECO took this detour because of run 10's trial of a plain route over the
old wires, whose first pass reached 919,570 violations.

That trial differed from the ECO round of a stock flow in one step. It
extracted the routed block in its own session before the route, and an
extraction rewrites every wire of the database in its own encoding (8.47 to
3.86 million wire words, run 11). The router then read those wires back,
and its markers lay at pins of single nets, 18 to 36 nm wide. Since run
11 the ECO has read ORFS's SPEF instead, and the wires stay as the router
wrote them. The plain route was not tried again until this run.

2. Attempts
===========

Each attempt of the ECO's route, with the counts of sign-off's ``routing``
and ``drc`` groups, is given in the following table. Attempt A is the ECO
of release 1.0 as run 13 ran it, B is the route of this run.

=====  ============================================  ==================  ============================  ==============
Try    Route                                         Router's last pass  Sign-off routing              Sign-off drc
=====  ============================================  ==================  ============================  ==============
A      38 nets, 83,003 others held as special wires  0                   23 corner-spacing misses      10 (M2.S.6, M3.S.6)
B      12 nets, over the other nets' own wires       0                   5 of 5 items passed           3 of 3 passed
=====  ============================================  ==================  ============================  ==============

Attempt B is the route of ``flow/eco.tcl`` from commit ``2b40769`` on. A
third attempt was not needed. Attempt A's figures are run 13's, whose logs
are not in hand.

3. Attempt B in detail
======================

The ECO read the base at setup +0.82 ps and hold +4.72 ps, and repaired it
to its margins of 10 and 5 ps::

    [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.75 ps, hold 9.12 ps.
    [INFO FLW-1046] cells: 1 added, 0 removed, 8 threshold swaps and 0 other resizes in place, 2 resized to a new footprint, 0 moved by legalization.
    [INFO FLW-1050] 26 nets given back the base's wires.
    [INFO FLW-1033] ECO: 12 nets to route again, 0 of them had wires.

The resizer had taken up the wires of 38 nets, also in moves that it
undid. The 26 whose pins and cells stayed were given their wires back from
the base database, read a second time, and the 12 nets of the hold buffer
and the two re-footed cells were routed. The router's passes read 143, 64,
64, 2, 2 and 0 violations, in 24 min 17 s at 10 threads and a peak of
38 GB. The first three passes are incremental and visit the whole die
(10 minutes each for the first two). The router also rewrote the wires of 46
other nets near its markers, among them the clock nets ``clk_regs`` and
``pclk``; the ECO's log names the first 20.

The ECO stage took 31 min, the final report 4 min 52 s and the GDS under a
minute. Sign-off's ``routing`` took 593 s and ``drc`` 651 s::

    PASS  routing      5 of 5 items passed, 593 s
    PASS  drc          3 of 3 items passed, 651 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others

Timing, power and the rest of sign-off were not run on this layout; run 15
runs them from a clean clone.

4. An ECO on every run
======================

The ECO now repairs the last endpoints to its margins of 10 ps of setup and
5 ps of hold on every run, in place of repairing only a base that misses.
The other way, a setup margin in the base's repairs after the tree and the
global route, was not run: it would rebuild the base, and it would spend
cells, SLVT and power over every near-critical path of the block to cover a
drift of a few ps, where the ECO changed 11 cells of 82,590 on run 12's base
and on run 13's. With the ECO acting on every run, every ``make signoff``
exercises its route, so sign-off judges that route each time.

5. Tree stage, run again
========================

The tree stage (``do-4_1_cts``) was run from a copy of run 12's
``3_place.odb`` in work folders of its own, on the machine of runs 11 and
12, as given in the following table.

=======  ===========================  ==================  ==========================================
Repeat   Threads                      ``4_1_cts.odb``     Against run 12
=======  ===========================  ==================  ==========================================
run 12   10                           ``6875ba10ec91``    (reference)
a        10                           ``736bb68f7294``    run 13's checksum, log and DEF the same
b        10                           ``1b488eaa9a5a``    log and DEF the same
c        1                            ``736bb68f7294``    log and DEF the same, 7 min 39 s
d        1                            ``736bb68f7294``    the same as c, 7 min 53 s
e        10, hook sets one thread     ``1b488eaa9a5a``    the same as b
=======  ===========================  ==================  ==========================================

Every figure in the logs is the same (599 and 239 hold buffers), and the
DEF written from each database is the same byte for byte, as is
``4_1_cts_tree.odb``. The databases differ in 194 bytes, in which a few
object numbers are exchanged. The tree stage therefore leaves the order of
some objects in the database to its threads, and the global router, which
reads that order, routes differently from there on. Run 13's machine is not
the cause: this machine gave run 13's checksum too.

At one thread the stage gave one checksum twice. A ``set_thread_count 1``
in the tree's hook (commit ``781fbdd``) did not do the same (repeat e),
because the session reads the design at ``NUM_CORES`` threads before the
hook. From commit ``c48d6a0`` on, ``make cts`` builds the placement at
``NUM_CORES`` and the tree stage at ``NUM_CORES=1``; ``route`` and
``final`` follow it. Run 15 was started at ``2b40769`` and at ``781fbdd``
and stopped in its placement each time, before its final start at
``c48d6a0``.
