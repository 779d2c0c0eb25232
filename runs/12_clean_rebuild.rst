..
   ------------------------------------------------------------------------
   12_clean_rebuild.rst  Run 12, make signoff from a clean clone in one piece
   ------------------------------------------------------------------------

==================================================
Run 12: make signoff from a clean clone, one piece
==================================================

Run 12 is ``make signoff NUM_CORES=10`` on a fresh clone of commit
``a03956b``, started with an empty ``HOME`` and no ``build/`` folder. It ran
from synthesis to ``SIGNOFF PASS`` in one make, in 2 h 26 min 18 s, with
nothing pulled into the clone or marked up to date meanwhile. Its flow files
and RTL are those of run 11 after its ECO changes, so that run 11's layout
is rebuilt here from its committed files alone.

1. Stages
=========

The time and peak memory of each stage are given in the following table
(ORFS's ``genElapsedTime.py`` on the run's logs; the ECO from its log; the
whole from ``/usr/bin/time``). The detailed route shared the machine with a
CI run and with trials of the hand-off views, and took 9 minutes longer
than run 11's.

==================================  ===============  ================
Stage                               Time             Peak memory
==================================  ===============  ================
synthesis                           5 min 21 s       0.8 GB
floorplan, macros, taps, grid       1 min 18 s       1.1 GB
placement, chains, resize, detail   22 min 58 s      1.9 GB
clock tree, chains, repair          4 min 26 s       2.1 GB
global route and its repair         13 min 4 s       3.0 GB
detailed route                      56 min 53 s      34.1 GB
fill, final report, GDS             6 min 0 s        3.6 GB
base flow                           1 h 50 min 0 s   34.1 GB
ECO stage                           5 min 20 s       3.7 GB
ECO report, GDS, checks, sign-off   31 min           n/a
make signoff                        2 h 26 min 18 s  34.9 GB
==================================  ===============  ================

2. Against run 11
=================

Every database of the base flow has run 11's checksum, from
``1_synth.odb`` (``79c8f5032e0a``) through ``3_5_place_dp.odb``
(``e3386ac29221``), ``4_1_cts.odb`` (``6875ba10ec91``), ``5_1_grt.odb``
(``9d7a989f9d36``) and ``5_2_route.odb`` (``1553364bc36c``) to
``6_1_fill.odb`` (``19f57b333c04``). The router's passes read 24,663, 3,295,
2,418, 71, 9, 9 and 0 violations. The flow is therefore repeatable at 10
threads, and run 11's stages that were marked up to date with ``make -t``
would have come out as they were.

The ECO stage read the routed base with its extraction and stopped with::

    [INFO FLW-1044] setup 0.82 ps, hold 4.72 ps, no pin over a limit: nothing to repair.
    [INFO FLW-1033] ECO: 0 cells changed (0 of them only moved), 0 nets to route again, 0 of them had wires.

3. Sign-off
===========

The own checks all passed: the layout check (11 of 11, utilization 47.42%
at the floorplan, SLVT 6.7%), the PLL pin reports at both corners (the
same slacks as run 11), the scan shift of 16 chains and 7,178 flops, and
the four-state run after reset on the RTL and the final netlist. The sign-off
run ended::

    PASS  faults       11 of 11 items passed, 230 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS erne_pbr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    signoff: 0 failed

The layout check of ``scripts/check_floorplan.tcl`` on the base variant's
``6_final.odb``, run in the clone after the make, passed 11 of 11 as well.

The sign-off run's main figures are given in the following table. Every
figure equals run 11's.

=========================================  ==========================
Figure                                     Run 12
=========================================  ==========================
setup at SS, TT, FF (func)                 +0.8, +177.0, +248.8 ps
hold at SS, TT, FF (func)                  +14.2, +15.6, +4.7 ps
setup at SS (shift)                        +5,511.0 ps
clock latency, skew, port skew             303.3, 40.5, 19.2 ps
clock slew                                 24.6 ps
drop VDD, VSS, VDDA, VSSA                  1.55%, 1.65%, 0.13%, 0.04%
power, of which clock                      141.4 mW, 8.0 mW
placed cells, cell area                    82,590, 11,215.4 um2
utilization                                47.0%
wire, vias                                 475,804 um, 845,303
DRC, router violations                     0, 0
=========================================  ==========================

``lock`` is not applicable in the clone, which has no locked limits beside
it. Run from the main checkout at the release commit, ``signoff run
signoff/erne_pbr.toml --only lock`` compares the copies (section 4 of
``12_release.rst``).

4. What was not run
===================

The pictures of ``runs/11`` were not drawn again, since the layout is run
11's. The ECO's route was not exercised, since nothing needed repair.
