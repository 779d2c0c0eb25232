..
   ------------------------------------------------------------------------
   15_clean_rebuild.rst  Run 15, release 1.0.1 from a clean clone
   ------------------------------------------------------------------------

=============================================
Run 15: release 1.0.1 from a clean clone
=============================================

Run 15 is ``make signoff NUM_CORES=10`` on a fresh clone of commit
``c48d6a0``, started from an empty environment (``env -i`` with ``PATH``
and an empty ``HOME``) and no ``build/`` folder. Its flow has the ECO of
run 14 (repairs to the margins on every run, a route of the changed nets
over the other nets' wires) and the tree stage on one thread. Twenty
minutes in, while the placement ran, the clone was moved to commit
``2c82356``, whose only change is ``export FLOW_HOME`` in the Makefile: the
top-level make had read its Makefile already, so the flow ran as at
``c48d6a0``, and the own checks, which run as sub-makes, read the new line.
Without it the PLL pin reports would have stopped at ``FLOW_HOME`` in the
empty environment.

1. Stages
=========

The time and peak memory of each stage are given in the following table
(the flow's logs, and ``/usr/bin/time`` for the whole). CI ran beside the
tree stage and the first half of the global route.

==================================  ===============  ================
Stage                               Time             Peak memory
==================================  ===============  ================
synthesis                           5 min 3 s        1.1 GB
floorplan, macros, taps, grid       1 min 15 s       1.1 GB
placement, chains, resize, detail   18 min 8 s       2.0 GB
clock tree on one thread            6 min 13 s       2.1 GB
global route and its repair         10 min 28 s      3.1 GB
detailed route                      46 min 36 s      34.5 GB
fill, final report, GDS             6 min 7 s        3.6 GB
base flow                           1 h 34 min       34.5 GB
ECO stage                           30 min           37.7 GB
ECO report, GDS                     5 min            3.6 GB
own checks and sign-off             29 min           n/a
make signoff                        2 h 38 min 32 s  38.6 GB
==================================  ===============  ================

2. Against runs 12 and 13
=========================

The databases up to the placement have the checksums of runs 12 and 13
(``1_synth.odb`` ``79c8f5032e0a``, ``3_5_place_dp.odb`` ``e3386ac29221``).
The tree stage, now on one thread, gave ``736bb68f7294``, the checksum of
run 13 and of run 14's repeats at one thread, and the global route gave run
13's ``754ea68e2181``. The router's passes read 24,682, 3,417, 2,438, 47 and
0 violations, as in run 13. Run 15 therefore rebuilt on this machine the base
on which release 1.0 failed on the other.

The ECO read that base as run 13's ECO did and made the same repairs::

    [INFO FLW-1044] setup -0.46 ps, hold 3.66 ps, 0 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.05 ps, hold 9.51 ps.
    [INFO FLW-1046] cells: 1 added, 0 removed, 8 threshold swaps and 0 other resizes in place, 2 resized to a new footprint, 0 moved by legalization.
    [INFO FLW-1050] 26 nets given back the base's wires.
    [INFO FLW-1033] ECO: 12 nets to route again, 0 of them had wires.

Run 13 routed 38 nets among 83,003 held as special wires; run 15 routed 12
over the other nets' own wires. The router's passes read 140, 61, 61, 2, 2
and 0 violations in 24 minutes, and it rewrote the wires of 46 other nets
near its markers, the clock nets ``clk_regs`` and ``pclk`` among them.

3. Sign-off
===========

``signoff run signoff/erne_pbr.toml`` ended::

    PASS  drc          3 of 3 items passed, 949 s
    PASS  routing      5 of 5 items passed, 1092 s
    PASS  faults       11 of 11 items passed, 248 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS erne_pbr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every own check passed: the layout check (11 of 11), the PLL pin reports
(setup 438.8 ps at slow, hold 18.7 ps at fast), the scan shift through 16
chains of 7,178 scan flops, and the four-state run after reset on the RTL
and the final netlist. The main figures are given in the following table
against run 12 and run 13 (run 13's as reported from its machine).

==============================  ===============  ===============  ===============
Figure                          Run 12           Run 13           Run 15
==============================  ===============  ===============  ===============
setup, SS / TT / FF             +0.8 / +177.0 /  +10.1 at SS      +7.3 / +176.3 /
                                +248.8 ps                         +250.7 ps
hold, SS / TT / FF              +14.2 / +15.6 /  +9.6 at FF       +15.3 / +14.0 /
                                +4.7 ps                           +8.0 ps
routing, drc                    pass, pass       23, 10 misses    pass, pass
static drop VDD / VSS           1.55% / 1.65%    n/a              1.55% / 1.66%
drop VDDA / VSSA                0.13% / 0.04%    n/a              0.13% / 0.04%
power                           141.4 mW         n/a              141.4 mW
placed cells, cell area         82,590,          n/a              82,591,
                                11,215.4 um2                      11,215.6 um2
wire, vias                      475,804 um,      n/a              475,843 um,
                                845,303                           844,799
==============================  ===============  ===============  ===============

The setup slack at SS is 7.3 ps where the ECO repaired to 10 ps. The ECO
judges its repair on ORFS's extraction of the base's wires, and sign-off on
its own extraction of the routed result, with the 12 new routes and the 46
rewritten nets; how the 2.7 ps divide between the two was not measured.

4. Release
==========

In the clone, ``make views`` wrote the hand-off views and ``make
views-check`` passed 79 of 79 checks: latest outputs within 0.34 ps of flat
timing (0.35 ps with the derates), output slews within 0.55 ps, input checks
within 0.01 ps. ``signoff run signoff/erne_pbr.toml --release`` in the clone
ended with ``SIGNOFF PASS``, 29 passed, report ``release=true``, in 36
minutes beside a run with ``--record``, which was stopped before its end to
leave the machine to the release run, so ``runs/signoff.csv`` keeps run 12's
figures. ``--only lock`` from the main checkout passed 2 of 2.

5. What was not run
===================

The DRC deck ran on its draw of 96 of the die's 476 windows and was not drawn
again with other seeds for this layout; sign-off's ``routing`` check, which
found run 13's misses, covers the whole die. The layout of run 15 was built
on one machine only. Run 13's figures are those reported from its machine.

6. PLL pin check with its verdict
=================================

The PLL pin reports of this run printed the worst slack over the 25 data
pins and compared neither figure with zero, so they could not fail on a
miss. The script now ends with a ``PASS`` or ``FAIL`` line and exits 1 on
a negative slack (commit ``7bb011e``). This run's database was not on the
machine where the mended script first ran, so the mended script was not
run on it; the figures above are positive. The mended script ran on run
20's rebuild of this
release from a clean clone, whose layout differs from this run's from the
tree stage on (``runs/20_clean_rebuild.rst``, section 4), as given in the
following table.

=============  ====================  ====================  ===========
Layout         Slow, setup / hold    Fast, setup / hold    Exit
=============  ====================  ====================  ===========
run 15         +438.8 / n/a ps       n/a / +18.7 ps        not mended
run 20         +438.4 / +149.9 ps    +654.7 / +18.8 ps     0 and 0
=============  ====================  ====================  ===========
