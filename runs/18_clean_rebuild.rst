..
   ------------------------------------------------------------------------
   18_clean_rebuild.rst  Run 18, release 1.0.1 from a clean clone; the cause of DRT-1231
   ------------------------------------------------------------------------

=====================================================================
Run 18: release 1.0.1 from a clean clone, and the cause of DRT-1231
=====================================================================

Run 18 is ``make signoff NUM_CORES=10`` (the thread count of run 15) on a
fresh clone of commit ``1a7d3fd`` on this machine, with an empty ``HOME``
and no ``build/`` folder, under ``/usr/bin/time``. The flow files of
``1a7d3fd`` are those of the commit that records this run apart from
``scripts/pin_contacts.tcl``, ``scripts/pin_contacts_lib.tcl``, the
``pin-contacts`` target and the options ``FLOOR_GUARD`` and
``FLOOR_ECO_ROUTE`` of ``53d103f``, which are off by default and which
``make signoff`` does not read. The same clone was to run ``make
env-floor-signoff`` next; that step was taken out before it started, so
that the machine's memory could serve run 19
(``runs/19_env_floor_guarded_route.rst``). Besides the
rebuild, the run reads the databases of runs 15 and 17 for the cause of
the ``DRT-1231`` stops of runs 16 and 17 (section 3).

1. Stages and sign-off
======================

The time and peak memory of each stage are given in the following table
(the flow's logs and the files' times, and ``/usr/bin/time`` for the
whole). CI (17 min 36 s) ran beside the placement and the tree stage, the
reports of ``make pin-contacts`` beside the placement, and run 19's first
start beside the ECO's router and the sign-off, so the times are longer
than run 15's.

==================================  ===============  ================
Stage                               Time             Peak memory
==================================  ===============  ================
synthesis                           6 min 43 s       0.9 GB
floorplan, macros, taps, grid       1 min 37 s       1.1 GB
placement, chains, resize, detail   23 min 56 s      2.0 GB
clock tree on one thread            8 min 32 s       2.1 GB
global route and its repair         13 min 9 s       3.1 GB
detailed route                      1 h 0 min 44 s   34.4 GB
fill, final report, GDS             7 min 49 s       3.6 GB
base flow                           2 h 3 min        34.4 GB
ECO stage                           37 min           37.2 GB
ECO report, GDS                     7 min            3.6 GB
own checks and sign-off             41 min           n/a
make signoff                        3 h 28 min 26 s  38.1 GB
==================================  ===============  ================

``make signoff`` ended with every own check passing and ``SIGNOFF PASS``
(29 passed; ``lock``, ``frozen``, ``antenna``, ``rebuilt`` and ``levels``
not applicable; ``faults`` 11 of 11, ``record`` 22 of 22). The figures
against run 15's are given in the following table (sign-off's report).

==============================  ======================  ======================
Figure                          Run 15                  Run 18
==============================  ======================  ======================
setup at SS / TT / FF           +7.3 / +176.3 / +250.7  +8.8 / +177.2 / +251.9
                                ps                      ps
hold at FF                      +8.0 ps                 +7.7 ps
power                           141.4 mW                141.4 mW
drop VDD / VSS                  1.55% / 1.66%           1.55% / 1.66%
placed cells                    82,591                  82,591
wire, vias                      475,843 um, 844,799     475,824 um, 845,288
router and DRC markers          0                       0
==============================  ======================  ======================

2. Against run 15
=================

ORFS's design checksums in the stage logs are run 15's (and runs 12 and
13's) through the placement: ``1_synth`` ``79c8f5032e0a``,
``2_4_floorplan_pdn`` ``8b52755cecd0``, ``3_2_place_iop`` ``ff0daa942501``,
``3_5_place_dp`` ``e3386ac29221``. The tree stage gave ``1b488eaa9a5a``,
not run 15's ``736bb68f7294``, although its log is run 15's line for line
apart from paths and times. A dump of both tree databases (every cell's
name, master, place, orientation and status, and every net's pins, in an
OpenROAD session, ``/tmp`` script, not committed) is the same when sorted;
unsorted, five hold buffers of the repair after the tree (``hold17455`` to
``hold17459``) stand in another order, so they were created in another
order. The router takes objects in that order: global route gave
``26f1d4bdca74`` against ``754ea68e2181``, and the detailed route's
passes read 24,678, 3,389, 2,500, 72, 4, 4 and 0 violations against
24,682, 3,417, 2,438, 47 and 0. The tree stage on one thread, which
repeated three times in run 14 and matched run 13 in run 15, is therefore
not enough to repeat the route in every run; the repair's creation order
is the open cause.

The ECO then read this base at setup +0.01 ps and hold +4.05 ps (run 15:
-0.46 and +3.66 ps), repaired it to its margins with 1 buffer, 7 threshold
swaps and 2 new footprints, gave 24 nets their wires back and routed 12,
whose router passes read 147, 64, 64, 1, 1 and 0 and changed the wires of
38 other nets, ``clk_regs`` and ``pclk`` among them::

    [INFO FLW-1044] setup 0.01 ps, hold 4.05 ps, 0 pins over a limit: repairs to margins of 10 and 5 ps.
    [INFO FLW-1045] after the repairs, on the base's wires: setup 10.82 ps, hold 9.58 ps.
    [INFO FLW-1046] cells: 1 added, 0 removed, 7 threshold swaps and 0 other resizes in place, 2 resized to a new footprint, 0 moved by legalization.
    [INFO FLW-1033] ECO: 12 nets to route again, 0 of them had wires.

Release 1.0.1's layout is a different layout in each such run, and each
is judged by its own sign-off: run 18's passed as run 15's did, with the
figures of run 15 within 2% (``record``). Release 1.1's ECO starts from run
15's database (MD5 ``45c655d3ec4093cc35a99a7bcfee1e71``), not from run 18's
(``6_final.odb`` SHA-256 ``e85114e436d5...`` in sign-off's report).

3. The cause of DRT-1231
========================

Run 16's own route stopped on ``DRT-1231`` on the SI pin of
``u_block_control.u_insertion_unit.correction_q[10]`` (tries 2, 3, 4 and 6)
and on the SE pin of ``u_block_control.u_refilter.g_component[0].delayed[10][6]``
(tries 3 and 5); run 17's repair round stopped twice on the SE pin of
``u_block_control.u_refilter.g_component[0].pre_sum[4][19]`` in the router's
first pass. All three are SDFHx1 flops of the start layout whose nets the
ECO did not change.

The router's message (``FlexDRWorker::initNet_term_helper`` in OpenROAD's
detailed router, read in a public copy of its source) comes when a worker
takes a pin into a net and none of the pin's access points lies inside the
worker's route box. In a route over existing wires the worker takes a pin
into an existing net where one of the net's wire ends or vias inside its
box touches the pin's shapes, and route boxes are whole cells of the
global-routing grid (0.57 um here). A pin is therefore at risk where its
net's wire touches it at a point that a grid line separates from every
access point of the pin.

SDFHx1 draws SE with an M2 bar of 1.02 um across most of the cell, and SI
and D with M2 bars of 0.12 and 0.15 um, and the router ends M2 wires of the
same net anywhere on those bars, as in the following table (coordinates in database
units of 1 nm; the preferred access point as stored in the database, the
wire's points on the pin's M2 shape from its ``dbWire``, and the grid lines
between them).

==========================  ===========  ===================  ========================  ==============
Pin                         Layout       Access point         Wire ends on the pin      Grid lines
==========================  ===========  ===================  ========================  ==============
``correction_q[10]/SI``     run 15       (188577, 86283) M2   x 188649, 188670          188670
``delayed[10][6]/SE``       run 15       (200637, 79425) M1   x 199665, 200637, 200640  200070, 200640
``pre_sum[4][19]/SE``       run 15       (236385, 40311) M1   x 235629                  235980
``pre_sum[4][19]/SE``       run 17       (236385, 40311) M1   x 235410, 235413          235410, 235980
==========================  ===========  ===================  ========================  ==============

Each failing pin has a wire end with a grid line between it and the access
point, three of the four with the wire end on the line itself; a worker box
with that line as an edge holds the wire end and not the point. Why run
16's first try and the ECO routes of runs 14 and 15 did not stop was not
looked into: the reading above needs a worker with a net to route next to
such a pin, and this run did not trace where their workers lay.

``make pin-contacts`` (``scripts/pin_contacts.tcl`` and
``scripts/pin_contacts_lib.tcl``, this commit) lists every such pin of a
routed database. It knows only the preferred access point of each pin,
since the database keeps the others where no script reads them, so a pin
that its wire reaches by a via at another access point is listed too; the
M2 contacts are the ones the router ends anywhere on a bar. Its counts are
given in the following table.

==============================================  ==============  ==================  ====================
Database                                        Pins touched    Listed (nets)       On M2 (nets)
==============================================  ==============  ==================  ====================
run 15's final layout, access points stored     281,644         25,712 (18,743)     4,671 (964)
run 17's patch after its signal route, stored   282,999         25,697 (18,719)     4,758 (970)
run 16's patched placement, pin access again    281,098         25,676 (18,709)     4,669 (961)
==============================================  ==============  ==================  ====================

Of the 4,671 M2 pins of run 15's layout, 3,847 are SE, 516 SI and 298 D
pins of scan flops (4,661 on SDFHx1 to SDFHx4). The three failing pins are
listed in run 15's report, and ``pre_sum[4][19]/SE`` in run 17's as well.
A fresh route makes as many such pins as the old one, so the repair round
that follows the full signal route met one too.

Routing every net with such an M2 pin again, with the changed nets, takes
the own route's pins away from the old wires (``FLOOR_GUARD = m2``, in the
patch's route and the repair round's, off by default). On run 16's patched
placement that adds 944 nets to the 782 changed ones (17 of the 961 are
changed nets already): 1,726 nets before the router takes up any other
net near a marker, above the ECO's goal of 860. The goal therefore stays
missed with this route as well, and the row in ``signoff/pending`` stays,
with this cause in place of "not found". Run 19
(``runs/19_env_floor_guarded_route.rst``) takes that route.

4. What was not run
===================

* ``make env-floor-signoff`` in the clean clone: release 1.1's ECO has not
  yet been built from a clean checkout; its layouts come from the main
  checkout (runs 17 and 19);
* ``signoff run signoff/erne_pbr.toml --release`` on run 18's layout;
  run 15's release run stands for release 1.0.1;
* the hand-off views of run 18's layout.
