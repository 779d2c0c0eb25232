..
   ------------------------------------------------------------------------
   07_first_full_pass.rst  Run 07, first routed GDS and sign-off run
   ------------------------------------------------------------------------

=================================================
Run 07: first routed GDS and the whole sign-off run
=================================================

Run 07 took the RTL of commit ``a9e1c59`` (the last adds split over two
stages) through the flow of commit ``0bbb4cd`` to a routed GDS, and ran
``make signoff`` on it. The stages ran one at a time in one work folder:
``make cts`` at 3 threads, ``make route`` and ``make final`` at 10. The ECO
stage (``flow/eco.tcl``) followed at 8 threads.

1. Placement and clock tree
===========================

The split moved the worst path of the legalized placement from -275 ps (run
06) to -80.1 ps, and the placed repair ended at +1.6 ps. ``scan_en`` got 143
buffers after legalization. The tree put the four clock gates and the PLL on
the macro tree and each SRAM behind a buffer of its own on a register branch.
The following table follows the slow-corner setup slack through the flow.

==========================================  ==============  ===========  =============
Step                                        WNS (ps)        TNS (ps)     Hold (ps)
==========================================  ==============  ===========  =============
legalized placement                         -80.1           -1,912       n/a
placed repair (1,000 iterations at most)    +1.6            0            n/a
built tree, before repair                   -69.3           -6,150       -40.6
tree repair, shift hold and functional      +0.03           0            +15.0
global route, before repair                 -43.0           -7,171       n/a
global route, after repair                  +0.03           0            +15.0
sign-off, extracted, ``func`` at SS         -4.07           -4.96        +19.3
sign-off, extracted, ``func`` at FF         +242.6          0            +3.8
==========================================  ==============  ===========  =============

The global router's last congestion report (``5_1_grt.log``) reads:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              957455        312865           32.68%             0 /  0 /  0
    M3             1229427        265273           21.58%             0 /  0 /  0
    M4              945802        150059           15.87%             0 /  0 /  0
    M5              993291         23554            2.37%             0 /  0 /  0
    M6              716783         62293            8.69%             0 /  0 /  0
    M7              642115           415            0.06%             0 /  0 /  0
    Total          5484873        814459           14.85%             0 /  0 /  0

The shift-mode hold repair after the tree added 2,857 buffers, the
functional one 257 more and the repair after global routing 429. Global routing had no overflow: M2 32.7%, M3 21.6%,
M4 15.9%, M5 2.4%, M6 8.7% and M7 0.1% used, so no channel between the SRAMs
needed a blockage. Detailed routing took 34 min at 10 threads and 34.9 GB
and ended with no violation: 475,613 um of wire and 857,803 vias.

2. PLL pins
===========

The reports of ``scripts/pll_pin_report.tcl`` are kept beside this record:
``pll_pins_cts_*.rpt`` after the tree (placement estimate) and
``pll_pins_route_*.rpt`` after routing (the flow's extraction). Their
worst slack at the 25 FCW, strobe and configuration pins is given in the
following table.

=======  ===================  ===================  ===================  ===================
Corner   Setup, tree (ps)     Hold, tree (ps)      Setup, routed (ps)   Hold, routed (ps)
=======  ===================  ===================  ===================  ===================
slow     428.5                147.6                431.8                145.2
fast     656.8                15.6                 655.4                17.8
=======  ===================  ===================  ===================  ===================

The hold requirement at the pin is 115 ps, which places it 25 ps after the
macro's internal clock, so the fast-corner figures are the margin against the
real 25 ps hold.

3. Sign-off of the routed database
==================================

``make signoff`` ran its own checks and ``signoff run`` on the routed
database of variant ``base`` (``build/signoff_run07.log``, 17 min 37 s).
The verdict was ``SIGNOFF FAIL`` with 23 checks passed. The misses, each
with its cause and fix, are given in the following table.

======================  ===========================================  ==============================================
Check                   Seen                                         Fix
======================  ===========================================  ==============================================
``slack``               setup -4.07 ps at SS in ``func``, 3          ECO: repair on the extracted database
                        endpoints, TNS -4.96 ps
``electrical``          slew 0.3847 ns against 0.32 ns at 3 pins     ECO: drivers one size stronger
                        at SS, x1 NAND gates driving 59 um under
                        the south SRAM row
``ir``                  the bump points of run 12a's grid fell on    sources regenerated from this grid (VDD then
                        no wire; the grid lies 1.296 um west         2.50% under a BUFx24 that clocks one SRAM)
``structure``           12 constant ``apb_prdata`` bits, 19 unread   listed under ``[[allow]]`` with the
                        APB inputs                                   interface's reasons
``faults``              the pad-register fault patch no longer       patch made again on the split RTL
                        applied after the split
``record``              no ``runs/signoff.csv``                      written with ``--record``
own ``keepout``         the check stopped on ``dbWire::getBBox``;    check fixed; ECO: M1 to M4 blocked over the
                        once fixed, 34 wire shapes of 6 foreign      corridors, the block routed again
                        nets in the north corridor
own ``reset_x``         filler and decap cells had no model          empty modules for them
======================  ===========================================  ==============================================

Everything else passed: lock, placement, size, design, bench (13 runs),
coverage (99.79% of lines, 99.47% of branches), mutants (30 of 30, 17 of
20), gatesim (18 runs on both netlists), equiv, rtl, crossings, grid, lvs,
drc (no violation), routing (no router marker, no open or short), power
(143.8 mW), corners, parasitics, clocks (skew 41.6 ps, port skew 22.9 ps,
latency 328 ps, clock slew 22.8 ps), sdc, constrained, exceptions and goals.
The scan shift through all 16 chains (7,178 flops) and the four-state runs
passed.

4. ECO
======

``flow/eco.tcl`` reads the routed database with the committed constraints
and one extraction read into both corners, which reproduced sign-off's
-4.07 ps. A first version, which read ORFS's ``6_final.sdc`` and the
extraction into one corner only, showed +74 ps of setup and -31.9 ps of hold
and was stopped. A detailed route over the old wires left 915,717
violations in its first pass, so the ECO takes up every signal wire and
routes the block again along the guides (about 35 min at 10 threads, no
violation left).

The first ECO (variant ``eco``, ``build/signoff_eco.log``) blocked the
corridors, gave the SRAM clock pins BUFx6f in place of BUFx24, resized 18
cells for setup and added 21 buffers for slew on placement estimates.
Sign-off then gave 25 checks passed, setup +3.3 ps at SS, hold +5.8 ps at
FF, and the keep-out empty. Two items stayed open: the three slew pins,
whose detours the placement estimate did not see, and the drop on VDD,
2.18% under ``clkbuf_3_2_0_clk_regs``, a BUFx24 of the register tree.

The second ECO, now in ``flow/eco.tcl``, also stepped the tree's 530 BUFx24
down to BUFx16f and strengthened the three x1 NAND drivers that the
extraction showed over the slew limit. Its repairs found 2 setup and 1 hold
endpoint to mend, and the new route ended with no violation. Its sign-off
(``build/signoff_eco2.log``) gave the figures of the following table.

==============================  ===============  ===============
Figure                          First ECO        Second ECO
==============================  ===============  ===============
setup slack, worst (ps)         +3.3             +9.8
hold slack, worst (ps)          +5.8             +3.5
slew misses                     3                0
drop on VDD                     2.18%            2.09%
power (mW)                      143.5            141.7
wire (um)                       475,726          475,708
==============================  ===============  ===============

The drop now peaks under the BUFx6f that clocks the SRAM in the north-west
corner, 52 um from the nearest VDD feed point of the bump array, so what is
left is a matter of the bump plan and the top straps, not of one cell. The
PLL pin reports after the ECO (``pll_pins_eco_*.rpt``) give setup 431.0 ps
and hold 141.8 ps at the slow corner, and setup 659.4 ps and hold 14.8 ps at
the fast one.

5. Final sign-off
=================

With the rows of the met items taken out of ``signoff/pending``, the whole
run on the second ECO's layout (``signoff run signoff/erne_pbr.toml -D
variant=eco``, 14 min 14 s, ``build/signoff_final.log``) ended:

::

    OPEN  ir           3 of 4 items passed, 682 s
            fail drop/VDD: 2.0907 % (at most 2), 14.6 mV at clkbuf_sram_117432 (22.896, 166.59)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN erne_pbr (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels

Its main figures are given in the following table.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup slack, ``func`` SS / TT / FF     +9.8 / +176.5 / +249.0 ps
hold slack, ``func`` SS / TT / FF      +19.9 / +12.5 / +3.5 ps
setup slack, ``shift`` SS              +5,520.6 ps
clock latency, skew, port skew         296.8 ps, 45.4 ps, 28.0 ps
clock-pin slew (typical)               22.8 ps
drop on VDD / VSS / VDDA / VSSA        2.09% / 1.25% / 0.13% / 0.04%
power (typical, workload)              141.7 mW, 8.1 mW of it in the clock
placed cells, cell area                85,013, 11,388 um2 (47.4% with macros)
wire, vias                             475,708 um, 857,130
DRC (kit deck), router markers         0, 0
=====================================  ==========================================

The own checks on the same layout passed: the layout check (11 items, SLVT
6.4%), the scan shift of all 16 chains (7,178 flops, 92 s) and the four-state
runs on the RTL and the final netlist. ``make signoff`` was not run from a
clean checkout; its steps were started one at a time here.

6. Bump plan after the run
==========================

The grid's drop was read per 20 um tile from sign-off's
``ir/VDD.voltage.csv`` of section 5. The worst tiles lay where ``VDD`` had
no bump near: the north-west corner (13.1 to 14.6 mV), the tile north of the
PLL, whose bump site falls in the keep-out and belonged to ``VDD``
(14.2 mV), and tiles at ``VSS`` bumps 40 um from the next ``VDD`` one
(14.4 mV). ``VSS``, which had a bump on the north-west corner site, peaked at
8.7 mV. So the grid itself was not the limit; the bump plan was.

``flow/power_sources.tcl`` had given the die 6 columns of bumps
(``int(die width / pitch)``), which left 35 um between the outer columns and
the die's west and east edges. It now gives as many columns and rows as fit
with every 16 um pad inside the die: 7 columns by 4 rows at the same 40 um
pitch, 27 sites with the PLL's one left out. Both phases of the
checkerboard were measured with ``signoff run --only ir`` on this run's ECO
layout (7 min 25 s each, side by side):

====================================  ==============  ==============
Figure                                VDD on the      VSS on the
                                      northern        northern
                                      corners         corners
====================================  ==============  ==============
bumps VDD / VSS                       14 / 13         13 / 14
drop on VDD                           1.86%, 13.0 mV  2.08%, 14.5 mV
drop on VSS                           1.58%, 11.0 mV  1.21%, 8.5 mV
worst VDD cell                        clkbuf_3_2_0_clk_regs (61.7, 108.8)
====================================  ==============  ==============

The first phase, in which the PLL's site is a ``VSS`` one, was committed
(``77e6c77``). ``VDDA`` and ``VSSA`` are unchanged (0.13%, 0.04%). The
layout itself did not change, so these figures stand for run 07's database
only; the run from a clean checkout repeats them.
