..
   ------------------------------------------------------------------------
   integration.rst  Erne-PBR integration datasheet
   ------------------------------------------------------------------------

==============================
Erne-PBR integration datasheet
==============================

1. The block
============

``erne_pbr`` is a hard block of one transmit chain. It is routed on M1 to M7,
carries its own power mesh on M8 and M9, and holds 24 SRAMs of 256 x 32 and
the phase-modulation PLL ``pm_pll``. The transceiver places two copies, one
for each transmit chain. Every figure below comes from run 15 (the ECO
layout of ``make signoff``, ``runs/15_clean_rebuild.rst``) and its hand-off
views, the layout of release 1.0.1, and is replaced when a later run is
handed off.

The main figures are given in the following table.

===============================  ==========================================
Item                             Value
===============================  ==========================================
outline                          271.296 x 169.560 um, 46,000.9 um\ :sup:`2`
origin                           lower-left corner of the outline, (0, 0)
routing layers of the block      M1 to M7 signals, M8 and M9 power
supplies                         ``VDD``, ``VSS`` (digital), ``VDDA``,
                                 ``VSSA`` (PLL)
main clock                       ``clk``, 889 ps (1.125 GHz)
APB clock                        ``pclk``, 10 ns, asynchronous to ``clk``
cells, cell area                 82,591 placed, 11,216 um\ :sup:`2`
===============================  ==========================================

2. Outline and orientation
==========================

The PLL sits in the south-west corner at (11.232, 10.260) um, 24 x 30 um,
behind an 8 um keep-out, so that its analog pins face the RF section to the
south. The front end enters from the west, the envelope modulator and the
clock from the north, and APB from the east.

The second transmit chain may place its copy mirrored. The following table
gives where the PLL corner and each interface land in each orientation, and
the origin that keeps every signal pin on its routing track (pins are on M4
and M6, horizontal, and M5, vertical; ``scripts/check_views.py`` computes the
offsets from the kit's track grid).

===========  ==========  ======  =======  ======  ========  ============  =================
Orientation  PLL corner  ``fe``  ``env``  APB     scan,     origin x      origin y
                                 ``clk``          PLL pins
===========  ==========  ======  =======  ======  ========  ============  =================
R0           south-west  west    north    east    south     0 mod 48 nm   0 mod 192 nm
MY           south-east  east    north    west    south     24 mod 48 nm  0 mod 192 nm
MX           north-west  west    south    east    north     0 mod 48 nm   none on track
R180         north-east  east    south    west    north     24 mod 48 nm  none on track
===========  ==========  ======  =======  ======  ========  ============  =================

For the second chain, MY (mirrored about the vertical axis) keeps the PLL
and its analog pins on the south edge, swaps the front-end and APB edges, and
needs the block's x origin 24 nm off the M5 track pitch of 48 nm. The origins
assume the top level's tracks on the kit's grid from its own origin. MX and R180 leave either the M4 or the M6 pins off
their tracks, because no y origin is a multiple of 48 nm and 8 nm past a
multiple of 64 nm at once, so they are not offered. Note that a mirrored copy
also mirrors the ``VDD`` and ``VSS`` straps and the bump plan of section 6.

3. Pins
=======

The signal pins are given by side in the following table. Positions are
those of run 15 in R0, as pin centres in um. Budgets hold in mode ``func``
and count from the mean clock arrival at the block's registers (section 4).
Every input is specified as driven by ``BUFx4_ASAP7_75t_R`` and every output
into 5 fF.

========  ==========================================  =====  =========================  ==============================
Side      Pins                                        Layer  Position                   Budget
========  ==========================================  =====  =========================  ==============================
west      ``fe_i[15:0]``, ``fe_q[15:0]`` (in)         M4     x 0, y 110.796 to 115.308  input 370 ps on ``clk``
west      ``fe_valid`` (in), ``fe_ready`` (out)       M6     x 0, y 111.120, 111.248    input and output 370 ps
north     ``env_valid``, ``env_data[11:0]`` (out)     M5     y 169.56, x 124.428 to     output 450 ps on ``clk``
                                                             125.580
north     ``rst_n`` (in)                              M5     y 169.56, x 132.684        asynchronous
north     ``clk`` (in)                                M5     y 169.56, x 138.636        clock
east      ``pclk`` (in)                               M6     x 271.296, y 53.264        clock
east      ``apb_psel``, ``apb_pwrite``,               M6     x 271.296, y 53.904 to     input 4 ns on ``pclk``
          ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``          65.424
          (in)
east      ``apb_prdata[31:0]``, ``apb_pready``,       M4     x 271.296, y 52.716 to     output 4 ns on ``pclk``
          ``apb_pslverr`` (out), ``presetn`` (in)            55.980                     ``presetn`` asynchronous
east      ``apb_penable`` (in)                        M4     x 271.296, y 2.028         input 4 ns (not read)
south     ``scan_in[15:0]`` (in), ``scan_out[15:0]``  M5     y 0, x 145.740 to 148.716  40% of the period in ``shift``
          (out)
south     ``scan_en``, ``test_mode`` (in)             M5     y 0, x 148.812, 148.908    static in each mode
south     ``pll_ref`` (in), ``pll_rf`` (out)          M5     y 0, x 20.220, 26.220      analog, straight to the PLL
========  ==========================================  =====  =========================  ==============================

``scan_in[14:0]`` and ``scan_out[14:0]`` are the chains of ``clk``, and
``scan_in[15]`` and ``scan_out[15]`` that of ``pclk``. ``pll_ref`` and
``pll_rf`` are the PLL's analog nets, wired to its ``ref_in`` and
``rf_out`` with no buffer, and the top level must put no buffer on them
either. The supply pins are the M9 straps of section 6.

4. Clocks, resets and modes
===========================

The clocks and resets are given in the following table.

===========  =====================================================================
Pin          Requirement
===========  =====================================================================
``clk``      889 ps in ``func``, 10 ns in ``shift``; 27 ps setup and 8 ps hold
             uncertainty
``pclk``     10 ns in both modes, asynchronous to ``clk``
``rst_n``    active low, asynchronous; held low at least 80 ns (90 ``clk`` cycles)
             with both clocks running
``presetn``  active low, asynchronous; held low at least 80 ns (8 ``pclk`` cycles)
             with both clocks running
===========  =====================================================================

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode ``shift``
holds both at 1. Each reset may be asserted alone. The block's own behaviour
under each reset is given in the specification, section 7.

Every budget counts from the mean clock arrival at the block's registers,
which the following table gives (run 15, propagated clocks with the block's
5% OCV). With the edge at the block's clock pin at time 0, an arrival of L
and a period of T, an input with a budget of B ps may settle as late as
L + B and must not change before L. An output with a budget of B ps is valid
by T + L - B, and changes no earlier than L after the edge that launches it.

==============  ===========  ===========  ===========
Clock, mode     slow         typical      fast
==============  ===========  ===========  ===========
``clk``, func   302.2 ps     226.1 ps     185.3 ps
``pclk``, func  68.6 ps      50.6 ps      41.0 ps
``clk``, shift  311.7 ps     235.4 ps     194.6 ps
==============  ===========  ===========  ===========

Inside the block the worst slacks are +7.3 ps of setup at the slow corner
and +8.0 ps of hold at the fast corner, met with the constraints' driving
cell on both clock pins, after the ECO's repair to margins of 10 and 5 ps on
its own parasitics. These paths are not in the models. A top level that
times the block flat, with its netlist and SPEF, must meet them again with
its own clock drivers and derates, and has little margin to do so.

5. Timing models
================

The Liberty models ``erne_pbr_slow.lib``, ``erne_pbr_typical.lib`` and
``erne_pbr_fast.lib`` describe the block at its ports. Each is written by
OpenSTA's ``write_timing_model`` in an OpenROAD session of its own, from the
final database and its extraction, with the constraints of
``erne_pbr_model_<corner>.sdc``. They hold the following arcs.

=============================  ===================================================================
Ports                          Arcs
=============================  ===================================================================
clocked inputs                 setup and hold against ``clk`` or ``pclk``, as scalars
outputs                        clock-to-output from ``clk`` or ``pclk``, as tables over the load,
                               measured at the port (see below)
``clk``, ``pclk``              the block's insertion delay as clock-tree-path arcs
``rst_n``, ``presetn``         none: asynchronous at the pins
``scan_en``, ``test_mode``     none: held at 0 in mode ``func``
unread inputs                  none: ``apb_penable``, ``apb_paddr[1:0]``, ``apb_pwdata[31:16]``
``pll_ref``, ``pll_rf``        none: analog, wired straight to the PLL
=============================  ===================================================================

The checks at the inputs already count the block's insertion delay, so the
top level must time the models with propagated clocks, where OpenSTA leaves
the clock-tree-path arcs out. No port carries a driving cell in the model's
constraints, because ``write_timing_model`` would count a driver on the clock
ports into every arc. The inputs are given instead the slew that
``BUFx4_ASAP7_75t_R`` gives at the block's inputs: 38.5 ps at slow, 25.6 ps
at typical and 18.5 ps at fast (run 15).

The models are written in mode ``func`` only. ``scan_in`` has the setup and
hold of the scan flops' serial inputs at the functional clock, which the
scan ports' budget does not need. Mode ``shift`` is not in the models: the
top level times it flat, with the block's netlist, its SPEF and
``erne_pbr_shift_<corner>.sdc``, in which sign-off met every scan port with
40% of the 10 ns period.

``write_timing_model`` sets the derates aside, so the models carry no OCV.
A cell-delay derate of 5% at the top level covers the clock-to-output arcs.
The setup and hold checks at the inputs are not derated by OpenSTA, so the
top level must keep the margin of the following table at every clocked input
of the block, on top of its own uncertainty. The measured figure is the
largest loss of slack that the block's own derates (5% on cells and nets,
10% on the SRAMs) cause at any input in the flat analysis of run 15.

=========  =====================  =====================  ==========
Corner     Setup, measured        Hold, measured         Margin
=========  =====================  =====================  ==========
slow       26.2 ps                25.4 ps                30 ps
typical    18.9 ps                19.4 ps                25 ps
fast       14.9 ps                15.3 ps                20 ps
=========  =====================  =====================  ==========

The clock-to-output arcs hold the latest arrival of each output, as
``write_timing_model`` writes them, so a hold check at a receiver of the
block's outputs must not use them. Run 15's flat analysis has outputs that
change up to 167 ps (slow), 120 ps (typical) and 93 ps (fast) earlier than
the models give, on ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``. For
hold the top level takes the output budget's minimum instead: no output
changes before the mean clock arrival of section 4 after the clock edge, as
sign-off met with the budgets' ``-min 0``.

``write_timing_model`` takes each output's arc from its driver's table at
the lumped load of wire and port, so it loses the resistance of the wire
between the output buffer and the port. The pins of ``env_data`` lie above
an SRAM of the north row, and their buffers stand 60 to 105 um away, so
that made the latest output
up to 4.9 ps early at the fast corner and the slew at the port up to 90 ps
too sharp (run 11). ``make views`` therefore measures every clock-to-output
arc again in the model's own session, flat with the SPEF: the latest arrival
and the slew at the port, for each launching clock and edge, at each
external load of the model's tables (``scripts/handoff_views.tcl``), and
``scripts/model_outputs.py`` writes them into the model. Each output pin
keeps the capacitance of its wire, and each table's index is that
capacitance plus the external load of the measurement, so that a top level
that adds its own load to the pin's capacitance reads the measured point.
The slews at the port that a top level sees are those of the table: at
``env_data`` they reach 160 ps at the slow corner with the 5 fF of the
datasheet's load.

The QA (``make views-check``, ``scripts/check_views.py``) times every port of
each model and of the flat netlist with its SPEF in OpenSTA, at the same
corner and constraints, and compares the slacks and the output slews. The
models must agree with flat timing within 5 ps at every input check and every
latest output, with and without the derates of the top level; the slew at
each output port that has an arc must agree within 5% or 2 ps; and the
block's OCV at the inputs must stay within the margins above. On run 15's
layout the input checks agree to 0.01 ps, the latest outputs to 0.34 ps
(0.35 ps with the derates) and the output slews to 0.55 ps; the QA passed
its 79 checks. With the models as ``write_timing_model`` writes them (run
11's views of its own layout), it failed 4: the output slews at every corner (``env_data[0]`` 114.5 ps flat
against 64.0 ps at fast) and ``env_data[2]``'s latest output with the
derates at fast (5.2 ps).

6. Power
========

6.1 Supply pins
---------------

``VDD`` and ``VSS`` are 49 straps each, 1.6 um wide on M9 at a pitch of
5.4 um, running north to south from y = 2.151 to 167.409 um, and are the
block's supply pins. The 8 westmost straps of each net start at
y = 49.26 um, north of the PLL's keep-out. ``VDDA`` (4 straps) and ``VSSA``
(3 straps) are M9 straps over the PLL only, from y = 11.26 to 39.26 um, and
join the PLL's M8 pins. The four nets are not connected inside the block.

6.2 Bump plan
-------------

The block's drop figures assume the bumps of the following table: 16 um pads
at a pitch of 40 um, 7 columns by 4 rows centred on the outline, ``VDD`` and
``VSS`` in a checkerboard with ``VDD`` on the northern corners, and no
digital bump over the PLL or its keep-out (``flow/power_sources.tcl``, and
``[power]`` sources in ``signoff/erne_pbr.toml``). Each pad feeds the straps
of its net that lie under it, at three points along each strap. Positions
are pad centres in um, in R0.

======  =======  =======  =======  =======  =======  =======  =======
y, x    15.648   55.648   95.648   135.648  175.648  215.648  255.648
======  =======  =======  =======  =======  =======  =======  =======
144.78  VDD      VSS      VDD      VSS      VDD      VSS      VDD
104.78  VSS      VDD      VSS      VDD      VSS      VDD      VSS
64.78   VDD      VSS      VDD      VSS      VDD      VSS      VDD
24.78   none     VDD      VSS      VDD      VSS      VDD      VSS
======  =======  =======  =======  =======  =======  =======  =======

The PLL has one 12 um bump for each analog supply: ``VDDA`` at
(23.232, 32.76) um over the PLL's north half and ``VSSA`` at
(23.232, 17.76) um over its south half. ``VDDA`` and ``VSSA`` must reach
these bumps from the package alone, with no connection to ``VDD``, ``VSS``
or any top-level strap.

6.3 Drop budget
---------------

The specification limits the static drop to 2% on each of the four nets, and
the drops of the block, the top level's bumps and the package add. The
block's own share, measured by sign-off on run 15 with ideal sources at the
bump points above, 2 mA for each accessed SRAM and 4 mA for the PLL, is given
in the following table with what it leaves to the rest.

======  ==================  ==================================
Net     Block, run 15       Left to bumps, package and top grid
======  ==================  ==================================
VDD     1.55%, 10.8 mV      0.45%, 3.2 mV
VSS     1.66%, 11.6 mV      0.34%, 2.4 mV
VDDA    0.13%               1.87%
VSSA    0.04%               1.96%
======  ==================  ==================================

The percentages count from 0.7 V. Note that ``VDD`` and ``VSS`` leave only
about 3 mV, so each bump must land straight on the block's straps at the
sites above, with no top-level grid between them. A bump plan with fewer sites, or
sites moved off the straps, must be measured again on the block
(``make power-sources`` and sign-off's ``ir``). The drop of the bumps and
the package is not part of the block's figure.

7. Keep-out and top-level restrictions
======================================

The PLL's keep-out spans (3.232, 2.260) to (43.232, 48.260) um, and the
block's routing blockage extends it to the west and south edges of the
outline on every layer, except two corridors in front of the PLL's pin groups
for the PLL's own nets. No cell, digital supply or foreign signal lies there.

The abstract ``erne_pbr.lef`` blocks M1 to M8 over the whole outline and M9
everywhere except on the supply straps. The top level must therefore:

* place no cell and route no wire over the block on M1 to M9;
* connect ``VDD``, ``VSS``, ``VDDA`` and ``VSSA`` only by bumps (V9 and Pad)
  on the block's straps at the sites of section 6.2;
* put no digital bump or strap over the PLL and its keep-out, the corner
  west of x = 43.232 um and south of y = 48.260 um;
* wire only the RF section's nets to ``pll_ref`` and ``pll_rf``, which stand
  in the keep-out's south corridor.

The keep-out ends inside the outline, and the PLL lies 11.2 um from the west
edge and 10.3 um from the south edge, so nothing that the top level places
outside the block comes within 8 um of the PLL.

8. Views and corners
====================

``make views`` writes the hand-off into one folder (``build/erne_pbr/handoff``
by default, ``HANDOFF=`` to change it). Its files are given in the following
table.

================================  ==================================================================
File                              Content
================================  ==================================================================
``erne_pbr.gds``                  final layout, with the SRAM and PLL cells empty
``erne_pbr.def``                  routed DEF of the final layout
``erne_pbr.v``                    final netlist, with scan and the clock tree
``erne_pbr.spef``                 extracted parasitics (one RC corner in the kit)
``erne_pbr_func_<corner>.sdc``    constraints of mode ``func``, stand-alone, for slow, typical, fast
``erne_pbr_shift_<corner>.sdc``   constraints of mode ``shift``, stand-alone
``erne_pbr_model_<corner>.sdc``   constraints the timing model of the corner was written with
``erne_pbr.lef``                  abstract: signal pins, supply straps, obstructions
``erne_pbr_<corner>.lib``         timing model at slow, typical and fast
``pm_pll.lef``                    the PLL's abstract
``pm_pll_ss.lib``, ``_tt``,       the PLL's timing and supply views at SS, TT and FF
``_ff``
``pm_pll_model.sv``               behavioural model of the PLL, with ``erne_pbr_bench_pkg.sv``,
                                  the package it records into
``logs/``                         logs of every session and of the QA
================================  ==================================================================

The corners are those of sign-off: slow is SS at 0.63 V and 100 C, typical TT
at 0.7 V and 25 C, and fast FF at 0.77 V and 0 C, all with the kit's one RC
set. The committed constraints source the sign-off helper, which picks the
register nearest the mean clock arrival as the reference pin of each port
budget. The stand-alone copies name that register's clock pin instead
(``-reference_pin``), so they read without the helper, and they list the
mean arrival in their header. The QA reads both at each corner and finds the
same slack at every port.

9. Estimates
============

The following figures rest on estimates and not on silicon or a full set of
views:

* the SRAMs have only a typical view, which stands at every corner with 10%
  derates either way in the constraints;
* the PLL's LEF, Liberty and model are written by the project from the PLL's
  stated pin timing (70 ps setup, 25 ps hold, 90 ps insertion) and its 4 mA,
  not from the RF team's own views;
* the kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device;
* the drop of the SRAMs and the PLL is what their Liberty and the sign-off
  settings state, and the timing models carry no OCV (section 5).

10. Release 1.1
===============

Release 1.1 adds the envelope floor as a functional ECO on the routed
layout of release 1.0.1 (the project's README, section 9). It is not signed
off: its layout passes every check of its sign-off configuration but the
ECO's goal on nets routed again, and its views were written and passed
their QA (79 checks, 0 failed) in run 20
(``runs/20_clean_rebuild.rst``). The figures above are release 1.0.1's. The ECO keeps the outline, the pins and
their order, the placement of every cell of release 1.0.1 and its clock
tree, with new cells added beside them; its route kept the wires of all
but 1,897 nets. Integration takes the following again when release 1.1
is handed off:

* the netlist, the SPEF, the GDS and the routed DEF, which all change;
* the timing models: the models of run 19 differed from release 1.0.1's
  at every corner (551 to 553 lines of release 1.0.1's file changed, by
  ``diff``), and run 20's were not compared with them; the worst setup
  slack of ``func`` at SS is +10.0 ps and the worst hold at FF +7.6 ps
  inside the block (run 20), against 7.3 and 8.0 ps in release 1.0.1;
* the register map: 0x034 is ``ENV_FLOOR`` and no longer answers with
  ``apb_pslverr`` (``doc/interface.rst``).

The abstract is byte for byte release 1.0.1's (``make env-floor-views``), so
the top's floorplan and pin access stay. The constraints, the PLL's views
and the bump plan do not change.
