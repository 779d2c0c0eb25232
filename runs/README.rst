..
   ------------------------------------------------------------------------
   README.rst  Table of runs
   ------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this file. The figures of
the following table come from the flow's logs and from OpenSTA sessions on the
named database, at the slow corner, with placement parasitics up to the tree
and the sign-off command's extraction for runs 07 and 08. Run 03 held the split of the
last adds before it was committed (see its record).

===  ==========================  =========  ========  =========  ======  ========  =====  ===========
Run  Stage reached               Taps       WNS (ps)  TNS (ns)   Hold    Overflow  DRC    Cells
===  ==========================  =========  ========  =========  ======  ========  =====  ===========
01   synthesis                   16         n/a       n/a        n/a     n/a       n/a    97,675
02   legalized placement         16         -139      -21.3      n/a     n/a       n/a    88,113
02a  placed repair (own script)  16         -86.6     -0.75      n/a     n/a       n/a    88,256
03   placed repair (ORFS)        12         -2.7      -0.005     n/a     n/a       n/a    79,333
04   clock tree, repair stopped  12         -166.9    -176.6     n/a     n/a       n/a    n/a
05   placed repair, stopped      12         n/a       n/a        n/a     n/a       n/a    n/a
06   detailed route, stopped     12         -181.0    -14.4      +15     0         16446  n/a
07   routed GDS, ECO, sign-off   12         +9.8      0          +3.5    0         0      85,013
08   make signoff, clean clone   12         +9.8      0          +3.5    0         0      85,013
09   placed repair, -D 889       12         -40.2     -1.80      n/a     n/a       n/a    82,976
10   global route, from run 08   12         -0.30     -0.0003    +15.0   0         n/a    82,590
11   make signoff, clean clone   12         +0.8      0          +4.7    0         0      82,590
12   make signoff, one piece     12         +0.8      0          +4.7    0         0      82,590
13   make signoff, other host    12         +10.1     0          +9.6    0         33     n/a
14   ECO trials on run 12        12         n/a       n/a        n/a     n/a       0      n/a
15   make signoff, clean clone   12         +7.3      0          +8.0    0         0      82,591
16   1.1 ECO, patch and route    12         -93.2     n/a        -21.9   n/a       n/a    n/a
17   1.1 ECO, full signal route  12         +6.8      0          +5.2    0         0      83,050
18   make signoff, clean clone   12         +8.8      0          +7.7    0         0      82,591
19   1.1 ECO, guarded own route  12         +1.0      0          +7.1    0         0      83,050
20   both releases, clean clone  12         +10.0     0          +7.6    0         0      83,050
21   1.1 ECO, held route         12         n/a       n/a        n/a     n/a       103    n/a
===  ==========================  =========  ========  =========  ======  ========  =====  ===========

Records: ``01_first_synthesis.rst``, ``02_placement_16_taps.rst``,
``03_placement_12_taps.rst``, ``04_clock_tree_12_taps.rst``,
``05_tree_and_route_without_split.rst`` (runs 05 and 06),
``07_first_full_pass.rst``, ``08_clean_rebuild.rst`` with its views
(``08_views.rst``), ``09_abc_delay_target.rst``,
``10_closure_at_cause.rst``, ``11_clean_rebuild.rst`` with its views
(``11_views.rst``), and ``12_clean_rebuild.rst`` with the release's views
and run (``12_release.rst``), ``13_other_machine.rst``, ``14_eco_route.rst``,
``15_clean_rebuild.rst`` with release 1.0.1's views and run, and
``16_env_floor_eco.rst``, release 1.1's ECO as far as its route, and
``17_env_floor_signal_route.rst``, release 1.1's layout with every signal
net routed again, and ``18_clean_rebuild.rst``, release 1.0.1 rebuilt from a
clean clone once more, with the cause of the route's ``DRT-1231`` stops,
and ``19_env_floor_guarded_route.rst``, release 1.1's layout routed over
the other wires with the guard against those stops, and ``20_clean_rebuild.rst``, both
releases rebuilt from a clean clone, with release 1.1's second repair round
and the PLL pin check that fails on a miss, and
``21_env_floor_held_route.rst``, release 1.1's patch with the held route,
stopped as it no longer converged. The TNS of run 04 is the start-point total of the
repair's log; that of run 06 the endpoint total after the tree's repair, and
its DRC count the router's after its first pass. The figures of runs 07, 08, 11, 12, 13 and 15
are those of sign-off after the ECO stage (run 13's DRC count is sign-off's
``routing`` and ``drc`` markers, 23 and 10, as reported from its machine);
run 14's are those of sign-off's ``routing`` and ``drc`` after its ECO; the steps before it are in their
records. Run 16's slack is that of the first try's patched layout as its
repair round read it (``FLW-1044``, ORFS's extraction), before any repair. The figures of runs 17 to 20
are sign-off's on the final layout of release 1.1 (hold at FF); run 20's
release 1.0.1 layout read +8.2 and +6.9 ps with 82,591 cells. Run 21's DRC count is the
router's lowest, in its 13th to 17th passes. Run 10's are those of the repair after global routing, on the
global route's parasitics. Run 08 is ``make signoff`` from a clean clone and repeated run 07's
figures; run 12 repeated run 11's layout with the same checksums, in one
make. Cells
count placed instances without fill, decap or tap.
