..
   ------------------------------------------------------------------------
   20_clean_rebuild.rst  Run 20, releases 1.0.1 and 1.1 from a clean clone
   ------------------------------------------------------------------------

====================================================
Run 20: releases 1.0.1 and 1.1 from a clean clone
====================================================

Run 20 builds both releases in a fresh clone of commit ``c02be0d`` on a
machine without the earlier build folder, with an empty ``HOME``. The
databases of runs 15 and 19 were not on it, so the PLL pin check, which
now fails on a negative slack (``scripts/pll_pin_report.tcl``, commit
``7bb011e``), ran on this run's layouts. The steps were::

    make eco NUM_CORES=10
    make env-floor NUM_CORES=14
    make env-floor-checks NUM_CORES=14
    make env-floor-close NUM_CORES=14
    make env-floor-checks NUM_CORES=8     # beside the next line
    make -o eco signoff NUM_CORES=6

The clone was brought to ``7bb011e`` during the base flow's tree stage;
that commit and ``ad84b75`` and ``52faf8f`` before it change documents,
the sign-off configurations and the PLL pin script, none of which the flow
reads. The second repair round of release 1.1 (``make env-floor-close``)
came from ``5ba2e7a``, written after the first sign-off of this run
(section 3); for it, the first round's files were moved from the variant
``env_floor`` to ``env_floor_round``, where that commit's ``make
env-floor-round`` writes them. A first start of ``make -o eco signoff``
after the first sign-off was stopped in its own checks, so that the
repair rounds had the machine's memory. CI, the tree-stage repeats of
section 1 and the views of release 1.1 ran beside the build.

1. Release 1.0.1
================

The base flow took 1 h 14 min, the ECO stage 26 min with its report and
GDS (``make eco``, 1 h 40 min 34 s at 10 threads; the detailed route
36 min 21 s, peak 33.0 GB). ORFS's design checksums are those of runs 12
to 18 through the placement (``1_synth`` ``79c8f5032e0a``,
``2_4_floorplan_pdn`` ``8b52755cecd0``, ``3_2_place_iop``
``ff0daa942501``, ``3_5_place_dp`` ``e3386ac29221``). The tree stage on one
thread gave ``6875ba10ec91``, the third checksum of that stage from the
same placement (run 15 ``736bb68f7294``, run 18 ``1b488eaa9a5a``). Three
repeats of the tree stage from this run's ``3_place.odb`` on this machine,
one as the flow runs it and two with address-space randomization off
(``setarch x86_64 -R``), all gave ``6875ba10ec91``. On one machine the
stage repeats; the order that run 18 found to differ changes between
machines or sessions, and the cause was not traced further. The router's
passes read 24,663, 3,295, 2,418, 71, 9, 9 and 0 violations.

The ECO read the base at setup +0.82 ps and hold +4.72 ps and repaired it
as in runs 15 and 18::

    [INFO FLW-1044] setup 0.82 ps, hold 4.72 ps, 0 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.75 ps, hold 9.12 ps.
    [INFO FLW-1046] cells: 1 added, 0 removed, 8 threshold swaps and 0 other resizes in place, 2 resized to a new footprint, 0 moved by legalization.
    [INFO FLW-1047] 12 nets routed again; the router changed the wires of 46 other nets: ...

The final database (MD5 ``f1fd8c4a21e3c4dd3dff996e846a6f9f``) is this
run's release 1.0.1 layout and the start of its release 1.1 ECO.

``make -o eco signoff`` (the own checks and sign-off on that layout, 34
min 39 s beside the second sign-off of release 1.1) ended with every own
check passing and::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 282 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS erne_pbr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The figures against runs 15 and 18 are given in the following table
(sign-off's report).

==============================  ======================  ======================  ======================
Figure                          Run 15                  Run 18                  Run 20
==============================  ======================  ======================  ======================
setup at SS / TT / FF           +7.3 / +176.3 / +250.7  +8.8 / +177.2 / +251.9  +8.2 / +176.9 / +251.2
                                ps                      ps                      ps
hold at FF                      +8.0 ps                 +7.7 ps                 +6.9 ps
power                           141.4 mW                141.4 mW                141.4 mW
drop VDD / VSS                  1.55% / 1.66%           1.55% / 1.66%           1.55% / 1.65%
placed cells                    82,591                  82,591                  82,591
wire, vias                      475,843 um, 844,799     475,824 um, 845,288     475,803 um, 845,301
==============================  ======================  ======================  ======================

The own checks were the layout check (11 of 11, SLVT 5,527 of 82,559
logic cells, 6.7%), the PLL pins (section 4), the scan shift through 16
chains and the four-state run after reset.

2. Release 1.1, first repair round
==================================

``make env-floor`` (57 min 16 s at 14 threads) made the patch of runs 16
to 19 (554 cells added, 114 removed, no start cell moved, 782 nets with new
pins or new) and routed it with the guard over the other wires::

    [INFO FLW-1093] 941 other nets routed again for 4493 pins touched on M2 apart from their access point (279878 pins touched, 25401 listed).
    [INFO FLW-1082] 782 nets routed; the router changed the wires of 952 other nets; 0 router markers left: ...

The router's passes read 6,066, 998, 722, 111, 13 and 0 violations in 17
min 8 s (peak 37.2 GB). The repair round then read the extracted patch::

    [INFO FLW-1044] setup -23.03 ps, hold -6.88 ps, 1 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.03 ps, hold 7.76 ps.
    [INFO FLW-1046] cells: 19 added, 0 removed, 7 threshold swaps and 0 other resizes in place, 3 resized to a new footprint, 0 moved by legalization.
    [INFO FLW-1057] 926 other nets routed again for wire ends on M2 apart from their access point (282722 pins touched, 25776 listed).
    [INFO FLW-1047] 52 nets routed again; the router changed the wires of 286 other nets: ...

Its route read 4,217, 441, 205, 6 and 0 violations in 17 min 50 s (peak
38.1 GB), with no ``DRT-1231``. The own checks passed (section 4), and
sign-off failed on one endpoint::

    FAIL  slack        41 of 42 items passed, 207 s
            fail setup/func/SS: -0.003261 ns (at least 0), u_clk_reset_sync.stage3$_DFF_P_/QN to u_block_control.u_engine_gate.u_cell/ENA; 1 of 15550 endpoints miss, by 0.003261 ns in all
    OPEN  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 1897 (at most 860) [open: ...]
    PASS  faults       6 of 6 items passed, 309 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL erne_pbr_env_floor (not signed off): 28 passed; failed: slack; open: goals; not applicable: lock, antenna, rebuilt, levels

The path runs from the last stage of the ``clk`` reset synchronizer
through the reset's buffer tree (42 loads on its last buffer) to the
enable of the pass engine's clock gate, whose clock pin sits at the
second level of the tree, 230 ps ahead of the launching flop.

3. Cause and the second round
=============================

ORFS's extraction (``6_final.spef``) and sign-off's
(``parasitics/SS.spef``) are equal apart from their date line (MD5 of both
without it) on release 1.0.1's layout and on release 1.1's final one, and
were of the same size on the first round's, where one net compared equal by
``diff``; so the extraction is not the difference. A trial that gave the cut layers
the platform's via resistances before ORFS's extraction (not committed)
left the SPEF unchanged but for its date. The round's +10.03 ps is its
estimate after the repairs on the base's wires, read before its route;
the route of the 52 repaired nets, the 926 guarded nets and 286 others
then took the endpoint to -3.26 ps.

``make env-floor-close`` (``5ba2e7a``, 5 min 2 s) runs the round once more
on the extraction of the first round's route::

    [INFO FLW-1044] setup -3.26 ps, hold 7.60 ps, 0 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.01 ps, hold 7.60 ps.
    [INFO FLW-1046] cells: 0 added, 0 removed, 3 threshold swaps and 0 other resizes in place, 0 resized to a new footprint, 0 moved by legalization.
    [INFO FLW-1033] ECO: 0 nets to route again, 0 of them had wires.

It read sign-off's figure exactly, and three threshold swaps in place
mended it without a route, so no wire changed. ``make env-floor`` now runs
both rounds (``env-floor-round``, then ``env-floor-close``).

The own checks and sign-off of the second round's layout (``make
env-floor-checks NUM_CORES=8``, 42 min 42 s beside the sign-off of
release 1.0.1) ended with every own check passing and::

    PASS  slack        42 of 42 items passed, 273 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 1897 (at most 860) [open: ...]
    PASS  faults       6 of 6 items passed, 379 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN erne_pbr_env_floor (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, levels

The figures against run 19 are given in the following table (sign-off's
report).

==============================  ======================  ======================
Figure                          Run 19                  Run 20
==============================  ======================  ======================
setup at SS / TT / FF           +1.0 / +175.2 / +250.4  +10.0 / +175.5 / +250.7
                                ps                      ps
hold at SS / TT / FF            +15.8 / +14.2 / +7.1    +16.6 / +13.6 / +7.6
                                ps                      ps
cells added, removed, moved     573, 114, 0             573, 114, 0
nets routed again               1,893                   1,897
power                           141.6 mW                141.6 mW
drop VDD / VSS                  1.55% / 1.66%           1.55% / 1.65%
placed cells                    83,050                  83,050
wire, vias                      482,424 um, 852,079     482,397 um, 852,866
==============================  ======================  ======================

The own checks were the layout check (11 of 11, SLVT 5,589 of 83,018
logic cells, 6.7%), the PLL pins (section 4), the scan shift through 16
chains of 7,262 scan flops and the four-state run after reset on the
patched RTL and the final netlist. ``make env-floor-views`` wrote the
views of this layout beside the sign-offs: QA 79 checks, 0 failed, and
the abstract equal to release 1.0.1's (``cmp``). The final database's MD5
is ``6152fb80b3e3c0f8439fce753f43b346``. The picture of the changed cells
(``make env-floor-picture``) is ``runs/20/changed_cells.png``: 84 added
flops, 6 leaf buffers, 483 added gates, 114 removed and 6 start cells on
a new master, as in run 19.

.. image:: 20/changed_cells.png
   :width: 600

``make env-floor-stage`` gives the envelope stage (the 12 registers
``u_output_unit.envelope*``) 10.1 ps of setup at SS and 443.7 ps at FF,
against 591.8 and 718.9 ps in this run's release 1.0.1 layout (run 19:
241.2 and 523.8 ps; run 17: 9.7 and 441.0 ps). ``make env-floor-latency``
gives the existing sinks of the three branches with new leaf buffers up to
11.7 ps more clock arrival at SS and 9.0 ps at FF (run 19: 11.3 and 8.8
ps).

4. PLL pin check
================

The mended ``scripts/pll_pin_report.tcl`` ends with a ``PASS`` or ``FAIL``
line and exits 1 when a data pin of ``pm_pll`` has a negative setup or
hold slack. Before the build's own checks, it was seen to fail on this
run's placed database (placement estimate, no tree: 25 of 25 pins missing
setup, exit 1). With ``tests/faults/pll_pin_hold_miss.patch`` (1.000 ns of
hold at the data pins in the slow view) applied to a copy, ``make
own-pll-slow`` on release 1.0.1's final layout gave the following.

===============================  ==========================  ===========  ===========
Script                           Worst setup / hold (slow)   Last line    Exit
===============================  ==========================  ===========  ===========
``c02be0d`` (before the mend)    +438.4 / -735.1 ps          figures      0
``7bb011e``                      +438.4 / -735.1 ps          ``FAIL``     1 (make 2)
===============================  ==========================  ===========  ===========

On the final layouts without the patch, ``make own-pll-slow`` and ``make
own-pll-fast`` gave the following worst slack over the 25 data pins.

========================================  ===================  ===================  ======
Layout                                    Slow, setup / hold   Fast, setup / hold   Exit
========================================  ===================  ===================  ======
release 1.0.1 (``make eco``)              +438.4 / +149.9 ps   +654.7 / +18.8 ps    0, 0
release 1.1 after the first round         +438.8 / +149.5 ps   +655.0 / +18.3 ps    0, 0
release 1.1 after the second round        +438.8 / +149.5 ps   +655.0 / +18.3 ps    0, 0
========================================  ===================  ===================  ======

The fault of both sign-off configurations runs the same patch with ``make
own-pll-slow`` on each release's final layout; sign-off's ``faults``
caught it in both runs of this record (sections 1 to 3).

5. What was not run
===================

* the held route of release 1.1 (other nets as special wires), which run
  21 tried next and stopped as it no longer converged;
* ``signoff run ... --release`` of either configuration;
* the hand-off views of release 1.0.1's layout of this run, apart from
  its abstract, which ``make env-floor-views`` compares.
