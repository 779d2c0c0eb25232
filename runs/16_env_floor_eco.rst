..
   ------------------------------------------------------------------------
   16_env_floor_eco.rst  Run 16, the envelope floor ECO on release 1.0.1's layout
   ------------------------------------------------------------------------

==========================================================
Run 16: the envelope floor ECO on release 1.0.1's layout
==========================================================

Run 16 is the first run of release 1.1's ECO (``make env-floor``, commits
``db8da44`` to ``09781c5``) in the main checkout of this machine. Its start
is run 15's final database, built by ``make signoff`` from a clean clone of
``c48d6a0`` on this machine and copied into the work folder (``6_final.odb``
of variant ``eco``, MD5 ``45c655d3ec4093cc35a99a7bcfee1e71``). The flow of
release 1.0.1 was not run again; its files are unchanged since ``c48d6a0``
apart from ``export FLOW_HOME`` in the Makefile and the own checks' targets,
which now take their layout from variables. The ECO ran at 10 threads.

1. The patch
============

The patched copy (``make env-floor-src``) was synthesized with release 1.0's
settings in 5 min 1 s. ``scripts/env_floor_plan.py`` compared its netlist
with release 1.0's, register by register, over 16,384 random patterns of
every register, input port and macro output, in 11 seconds:

* 8,315 compared points in the old netlist (registers, output ports, macro
  inputs, clock-gate enables and the resets of the two reset synchronizers),
  8,379 in the new;
* 25 changed points: ``u_output_unit.envelope[11:0]``,
  ``u_register_file.reg_read_data[11:0]`` and ``u_register_file.reg_error``
  (the read of 0x034 and its error response);
* 84 new registers: ``env_floor``, ``output_config[59:48]`` (the committed
  floor), ``floor_loaded``, ``floor_active``, ``floor_selected``,
  ``floor_product`` and ``floor_scaled``, each 12 bits;
* five numbered flops of Yosys (``_148336_`` to ``_148340_``) paired with
  their namesakes of the new netlist by function, and 20 old registers
  without a partner: ``u_evm_unit.budget_energy[15:0]`` and
  ``budget_sum[3:0]``, which the new synthesis dropped because the low half
  of the budget compare is constant; what reads them agrees with the new
  netlist for random values of them, so they stay in the database.

The first draft of the RTL patch appended ``env_floor`` to the packed
``output_config_t``, which moved the 48 bits of release 1.0 up by 12 and
gave 268 changed points; with the floor as the first member the fields keep
their bit positions and their registers their names.

The cones of the changed and new points, cut at registers, ports, macros
and clock gates, hold 464 cells to copy. The copy reads 231 cut nets and
takes 41 nets of the start database whose values equal a cone net's, and 6
through an inverter. A first plan let every cone net with one value take the
same old net, so that the 48 copies of one fan-out tree hung on one driver:
after the repair round 51 pins still had 580 ps of slew against 320 ps. Each
old net now serves one cone net, and no net gains more than 10 new loads.

2. Placement, clock and chains
==============================

The patch made 84 new scan flops, copied the 464 cells, moved the 25 changed
points to their new cones and removed the 114 gates left without a load. New
cells started at the mean of the cells they share a net with and were
legalized with every start cell locked and two free sites on each side:
the largest move was 5.5 um, and no start cell moved (``FLW-1077``).

New leaf buffers (BUFx16f, the tree's own leaf cell) on the gates' trees
clock the new flops, as given in the following table (``FLW-1072``).

=======================  =====  =====================================  =============================  ========
Leaf                     Flops  Branch                                 Existing leaf nearest          Distance
=======================  =====  =====================================  =============================  ========
``clkbuf_env_floor_0``   15     ``clknet_3_5__leaf_u_output_unit...``  ``clkbuf_leaf_14_...``         51.0 um
``clkbuf_env_floor_1``   15     ``clknet_3_6__leaf_u_output_unit...``  ``clkbuf_leaf_18_...``         33.2 um
``clkbuf_env_floor_2``   15     ``clknet_3_6__leaf_u_output_unit...``  ``clkbuf_leaf_19_...``         24.0 um
``clkbuf_env_floor_3``   15     ``clknet_3_6__leaf_u_output_unit...``  ``clkbuf_leaf_19_...``         5.3 um
``clkbuf_env_floor_4``   12     ``clknet_1_0__leaf_u_register_file...``  ``clkbuf_leaf_23_...``       11.6 um
``clkbuf_env_floor_5``   12     ``clknet_1_0__leaf_u_register_file...``  ``clkbuf_leaf_10_...``       6.5 um
=======================  =====  =====================================  =============================  ========

The new flops joined eight of the 15 ``clk`` chains, none the ``pclk``
chain, at most 16 a chain (``FLW-1076``): chain 5 gained 7, chain 6 1, chains
7, 8 and 14 16 each, chain 10 14, chain 11 12 and chain 12 2, each after the
chain flop nearest the group's centre, in nearest-next order.

3. Route
========

The changed nets were routed over the other nets' own wires, the route of
release 1.0.1's ECO (``ERNE_FLOOR_ROUTE = own``), in six tries at 10
threads, as given in the following table. Each try's first pass visits the
whole die.

===  ==============================  ================================  =========================================
Try  Patch and route                 Router's passes                   Outcome
===  ==============================  ================================  =========================================
1    first plan (433 cone cells),    2,201 ... 111, 5, 2, 2, 0 in      0 markers; the router rewrote the wires
     739 nets                        26 min 25 s, peak 36.6 GB         of 322 other nets; the plan's fan-out
                                                                       fault (section 1) left 51 slew misses
2    464 cone cells, 781 nets        2,389, 766, stopped in the third  ``DRT-1231``: no access point for the SI
                                                                       pin of ``correction_q[10]``, a start flop
                                                                       under the new ``floor_selected[7]``
3    two free sites beside each new  2,321, 652, stopped in the third  the same pin again; the next try routed
     cell, 782 nets                                                    that cell's three signal nets again and
                                                                       stopped on the SE pin of
                                                                       ``delayed[10][6]``
4    full ``pin_access`` first, the  2,321, 652, stopped in the third  the same pin of ``correction_q[10]``
     router reading it from the
     database
5    as 4, with ``correction_q[10]``  2,325, 654, stopped in the third  past ``correction_q[10]``, whose nets
     's signal nets routed again                                       were routed in the first pass, to the SE
                                                                       pin of ``delayed[10][6]``, as in try 3
6    as 4, the new flops of the RVT  2,321, 652, stopped in the third  the SI pin of ``correction_q[10]`` again
     flavour (``FLOOR_FLOP_FLAVOUR``)
===  ==============================  ================================  =========================================

In tries 2 and 3 the error came in the third pass, the first that takes up
nets near a marker, and each time on a pin of an untouched start flop next
to new cells. A full ``pin_access`` of the same placement (2 min 55 s at 10
threads) found an access point for every pin of those cells, and run 15's
database has one stored for each. Try 4 therefore computed the pin access
for the whole block before the route and ran the router with
``-no_pin_access``, reading it from the database; it stopped on the same pin
in the same pass, so the access points themselves are not what the router
misses there. The cause is not found. ``correction_q[10]`` lies under the
new ``floor_selected[7]``, but ``delayed[10][6]`` has no new cell within
0.6 um, so a new neighbour is not the whole cause. Both are SDFHx1 flops of
the LVT flavour, the master of the 84 new flops, and both pins are scan
pins; the error comes only when a pass takes up such an untouched net near
a marker, and a net routed from the first pass (try 5) passes. Run 15's
database has 1,829 of its 292,216 connected signal pins without a stored
access point, none of them these. Routing every net of each failing cell
again costs a try of 40 minutes a pin, so the next run must find the cause
first. Try 6 made the new flops of a flavour that no start flop uses, so
that they could not share a pin-access class with the failing flops, and it
stopped on the same pin in the same pass, so that is not the cause either.
Tries 5 and 6 were stopped by hand after their first failure, before their
last try.

No try kept every other wire: the router's later passes take up nets near
their markers, as in release 1.0.1's ECO (46 nets in runs 14 and 15). The
route with every other net held as special wires (``ERNE_FLOOR_ROUTE =
held``, release 1.0's route, which keeps no corner spacing from those wires
in the router, runs 11 and 13) and the held route mended by a route over the
own wires (``held_then_own``) are written but were not run in this session.

4. Repair round
===============

The repair round of release 1.0.1 (``flow/eco.tcl``) ran once, on the
extracted layout of try 1. It read the patched layout at setup -93.2 ps and
hold -21.9 ps with 52 pins over their slew limit, resized 19 cells (14
threshold swaps), swapped pins on one, added 8 hold buffers and reached
+10.3 ps and +5.1 ps on the old wires::

    [INFO FLW-1044] setup -93.17 ps, hold -21.92 ps, 52 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.26 ps, hold 5.10 ps.
    [INFO FLW-1046] cells: 8 added, 0 removed, 12 threshold swaps and 0 other resizes in place, 5 resized to a new footprint, 0 moved by legalization.

Its one stronger driver left 51 pins over the limit, the fan-out fault of
the first plan (section 1), and the round was stopped before its route. The
mended plan has not yet reached the repair round. Since try 4 the round runs
with the same full pin access (``ERNE_ECO_PIN_ACCESS = full``, off by
default in release 1.0.1's flow).

5. Against release 1.0.1
========================

No final layout of the ECO exists yet, so the comparison with release
1.0.1's layout (run 15) is not made: cells added, removed and moved, nets
routed again, setup and hold at each corner, the worst slack of the envelope
stage (``make env-floor-stage``; 591.9 ps of setup and 54.5 ps of hold at
SS on run 15's layout), the latency of the sinks on the three changed
branches (``make env-floor-latency``), power, drops, wire, DRC and time wait
for one. The figures of the patch before its route are those of sections 1
and 2. A picture of the changed cells of try 3's placement, drawn by
``scripts/eco_picture.py``, is ``runs/16/changed_cells.png``.

6. Sign-off
===========

The ECO's sign-off configuration ran on the patched copy's sources only,
as given in the following table (``signoff run
signoff/erne_pbr_env_floor.toml --only ...`` on its own ``--out``, in the
main checkout, except the CI lane).

============================  =====================================  ==================================
Checks                        Result                                 Run
============================  =====================================  ==================================
lock, design, bench           2 of 2, 14 of 14, 16 of 16; 490 s at   main checkout, 3 threads
                              3 threads for the bench
coverage, mutants             3 of 3 (558 s), 2 of 2 (1,264 s); the  main checkout, 4 threads
                              survivors 93, 96 and 105 of release
                              1.0
ci-floor (design, bench)      ``lock`` N/A in a clone, 14 of 14,     clean clone of ``679e904``, empty
                              16 of 16 in 7 min 32 s                 ``HOME``, 2 threads
============================  =====================================  ==================================

Nothing of the final netlist or layout was judged: ``gatesim``, ``equiv``,
``rtl``, ``frozen``, the layout, decks, timing and the faults wait for a
final layout.
