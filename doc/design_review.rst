..
   ------------------------------------------------------------------------
   design_review.rst  Findings of the plan's reviews and their cover
   ------------------------------------------------------------------------

=======================
Erne-PBR design review
=======================

1. First review
===============

The plan was reviewed against the requirements alone, from three sides:
ordinary operation, limits and mode changes, and budgets. Each finding is given
in the following table with its failing case, the fix now in the specification
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At 20 taps the lead read of address 148 and the lagged read of 100 fall
       in bank 0 in every cycle, so a pass runs at half rate or reads a wrong
       word. 12 to 15 taps fail the same way.
     - serious
     - R is the distance between the two read addresses, and a pad register on
       the correction path keeps R off multiples of four.
     - elaboration check of 12 to 20 taps (``scripts/check_taps.sh``) in CI,
       which fails on ``tests/faults/lag_multiple_of_four.patch``, the
       one-request assertion in ``sram_256x32``, the pass length of the unit
       run of the pass engine at every tap count
   * - 2
     - With ``fe_valid`` held high a block left 4.58 times too fast and then
       stopped, and the last blocks of a transmission never left.
     - serious
     - the output runs from its own accumulator, starts a stream late enough
       for four passes, gives valid only for processed blocks, waits and
       records an underrun, and drains by itself
     - bench runs ``workload`` and ``stream`` (strobe spacing, drain, idle,
       underrun)
   * - 3
     - The PLL pin was clocked 90 ps early in the checks, so a real hold miss
       of about 4 ps at FF read as +86 ps.
     - serious
     - the PLL Liberty states setup -20 ps and hold 115 ps at the pin
     - ``tests/check_pll_views.py``; the PLL pin reports
       (``scripts/pll_pin_report.tcl``) at the fast and slow corners after the
       tree and after routing, kept in runs/07; the sign-off slack
   * - 4
     - A clock gate that powered up shut kept the registers behind it at
       random values through ``rst_n``.
     - serious
     - ``clock_gate`` ORs the synchronized reset into the enable; port
       registers use the ungated clock
     - bench run ``reset_clk`` (``rst_n`` with the writer idle mid-block); the
       four-state Icarus run (``scripts/reset_x.sh``) on the RTL and the final
       netlist; signoff's gatesim from random and all-ones starts
   * - 5
     - A flag at sample 16 gave a filtered correction on samples -8 to -1,
       which are dropped.
     - serious
     - flags closer than 16 + D to either end are not corrected and do not
       count
     - case ``edge_guard`` in bench run ``flags``
   * - 6
     - A coefficient set written across a block start was used half old and
       half new.
     - serious
     - commit register with a committed set (see also second review, case 6)
     - bench run ``commit``
   * - 7
     - ``fe_ready`` stayed high for one edge after ``rst_n`` fell, handing a
       sample to a resetting writer.
     - minor
     - superseded by second review, case 4: ``fe_ready`` falls on a clock edge
       one cycle before the writer enters reset
     - bench run ``reset_clk``
   * - 8
     - With four passes forced and pass 2 over the budget, pass 3 overwrote the
       buffer of pass 1.
     - minor
     - forced runs accept pass 4
     - case ``forced`` in bench runs ``workload`` and ``decisions``
   * - 9
     - A minimum of zero magnitude had no direction and was never corrected.
     - minor
     - the correction of a zero sample is (T, 0)
     - case ``zero_flag`` in bench run ``flags``
   * - 10
     - The pass table left out the window multiply, the sum of two windows and
       the wait for the next sample.
     - minor
     - correction vector beside the extremum test, L of 47 to 51
     - ``FIGURE pass_cycles``
   * - 11
     - The EVM decision needs 9 to 10 cycles after the last write.
     - minor
     - turnarounds budgeted at 12 cycles
     - ``FIGURE block_cycles``
   * - 12
     - A CORDIC of one iteration a stage gave 24 cycles of latency.
     - minor
     - at most 12 stages, latency at most 20
     - latency figures (21 cycles), timing of the CORDIC stages in run 07
   * - 13
     - Twelve SRAMs in the south row beside the PLL needed 230 um, more than
       the core width.
     - minor
     - the input ping-pong is a two-tier block at the west edge, and the
       floorplan script stops if the macros don't fit
     - runs 02 and 03, ``scripts/check_floorplan.tcl`` in CI
   * - 14
     - A block whose only flag lay in the guard band still ran passes 2 to 4.
     - minor
     - uncorrected flags don't count (finding 5)
     - case ``edge_guard`` in bench run ``flags``

2. Second review
================

A second reading of the plan found the cases in the following table. Each held
for the plan and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The FCW was scaled by the mean gap of 4.578 cycles while the PLL
       integrates it for 4 or 5. A step of +90 degrees held 4 cycles and -90
       degrees held 5 left the phase 19.7 degrees off, and on modulated data
       the error walks without limit.
     - serious
     - each phase step is divided by the real gap to the next strobe, with the
       remainder carried (specification, section 5.4)
     - bench checks of every FCW against the recursion with the observed gaps
   * - 2
     - After one underrun a line-rate input still gave a 3,260-cycle gap,
       because the late block started as soon as it was ready.
     - serious
     - a late block starts at least 1,025 strobes after its last input sample
       (specification, section 5.2)
     - bench run ``stream``
   * - 3
     - The start delay of a new stream was counted at the old output rate,
       stalling the front end for about 710 samples.
     - serious
     - the committed output fields are loaded when the first sample of a
       stream is accepted
     - bench run ``stream``
   * - 4
     - ``fe_ready`` falling with the asynchronous reset could break a front end
       that keeps running.
     - serious
     - ``rst_n`` is synchronized in assertion too, and ``fe_ready`` changes only
       on a clock edge
     - bench run ``reset_clk``
   * - 5
     - An APB read that met ``rst_n`` after its acknowledge was captured
       returned 0 without an error.
     - serious
     - the response data has no reset and changes only when a request is
       taken; such a transfer completes normally with its data
     - bench run ``reset_clk``, ``rst_n`` at 40 offsets across a transfer and
       at 53 offsets across two back-to-back transfers
   * - 6
     - Writes after a commit were copied with the committed values at the next
       pass 1, giving a set that nobody committed.
     - serious
     - the commit copies every field into a committed set in one cycle
     - bench run ``commit``

3. Review of the envelope floor (release 1.1)
=============================================

The envelope floor of release 1.1 is made as a functional ECO on the routed
database of release 1.0.1. Its plan was reviewed before any work, and the RTL
patch (``eco/env_floor/rtl.patch``) was reviewed again by a reader who had no
part in it, against the specification and the patched RTL. The findings of
both readings are given in the following table. Entries 1 to 5 come from the
plan's review and entries 6 to 10 from the reading of the patch. Where the
cover is the ECO on the database or its sign-off configuration, the entry
says how far runs 16 and 17 (``runs/16_env_floor_eco.rst``,
``runs/17_env_floor_signal_route.rst``) took it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan repaired on the extracted layout before the changed nets were
       routed, so a setup miss at SS in the new clamp's cone or a hold miss at
       FF on the new registers would first show in the final report.
     - high
     - fillers out, placement, route of the changed nets, extraction, repair,
       route of the repaired nets again until clean, fill last
     - the ECO's log (slack after each round) and sign-off timing of the ECO
       configuration; run 16's first try read setup -93.2 ps and hold -21.9 ps
       on the extracted patched layout, and its repair round reached +10.3 ps
       and +5.1 ps before its route, which was stopped for another cause; in
       run 17 the repair round read -21.8 ps and -8.5 ps, reached +10.4 ps
       and +5.3 ps, and the final layout passed sign-off ``slack`` (setup
       +6.8 ps at SS, hold +5.2 ps at FF)
   * - 2
     - A scale with one register stage more than the floor lets a commit one
       cycle before an output block start load a new floor with the old scale
       for a whole block.
     - medium
     - the floor takes the stages and load strobes of ``ENV_SCALE``, and rides
       with its sample from the scale stage to the saturation stage
       (specification, section 6)
     - bench run ``env_floor_commit``, which moves the commit through every
       cycle from 5 before to 5 after a block start; in a scratch copy it
       failed on ``eco/env_floor/faults/floor_one_stage_behind_scale.patch``
       and ``floor_loaded_one_block_late.patch``
   * - 3
     - The patched cones are copied from the resynthesized netlist, so an
       equivalence with that netlist alone compares them with themselves.
     - medium
     - the ECO configuration's design is the patched RTL, so that sign-off
       compares the final netlist with it and runs the bench on it
     - sign-off ``rtl``, ``equiv`` and ``gatesim`` of the ECO configuration;
       ``design`` and ``bench`` pass on the patched copy (run 16, and CI's
       lane ``ci-floor``); on run 17's final layout ``rtl``, ``equiv`` and
       ``gatesim`` passed
   * - 4
     - New registers hung on an existing leaf of the clock tree raise its load
       and delay every sink on it, the launching register of the envelope
       path among them.
     - medium
     - new leaf buffers on the unit gate's tree drive the new registers,
       listed under ``except`` of ``[frozen]``, and the latency of the
       existing sinks of the affected branches is compared with release
       1.0.1
     - the ECO record's latency comparison (``make env-floor-latency``) and
       sign-off ``clocks``; six leaf buffers on three branches; on run 17's
       layout the existing sinks of those branches see the clock up to
       12.1 ps later at SS and 9.6 ps at FF, and ``clocks`` passed
   * - 5
     - The live register's fan-in comes from the APB bridge, whose nearest
       scan chain can be the ``pclk`` one, so a ``clk`` register would join a
       chain of the other domain.
     - low
     - new registers join only the 15 ``clk`` chains
     - the patch joins only chains 0 to 14 (``FLW-1076``: eight chains in
       run 16); on run 17's layout the layout check and the scan shift
       through all 16 chains passed
   * - 6
     - The plan's size of 48 to 60 flip-flops and about 200 cells is too
       small: the floor needs seven 12-bit registers (84 flip-flops), since
       it is used two stages after the scale, and a trial mapping gave about
       340 cells.
     - medium
     - the specification gives 84 flip-flops and the two registers that carry
       the floor with its sample; the ECO's goals on cells added are set from
       the patch's own count
     - the ECO's list of cells added (554 in run 16: 84 flops, 464 cone
       cells, 6 leaf buffers) and the goals of sign-off ``frozen``, set from
       that count; on run 17's layout ``frozen`` passed with 573 cells added,
       114 removed and none moved
   * - 7
     - Joining the nearest chain and adding at most about 16 cells to a chain
       cannot both hold: the partners of the new output-unit registers lie
       mostly in one chain, which would gain 26 to 36 cells.
     - medium
     - new registers are assigned by distance with a cap of 16 a chain, and
       the rest go to the next-nearest ``clk`` chain
     - the ECO's chain report: in run 16 chains 7, 8 and 14 took 16 new flops
       each, chain 10 14, chain 11 12, chain 5 7, chain 12 2 and chain 6 1;
       the scan shift passed on run 17's layout
   * - 8
     - One new leaf buffer for 60 new output-unit registers would carry about
       2.3 times the largest leaf of the tree (4 to 26 sinks, median 18),
       with the register-to-register hops of the floor on it.
     - low
     - several new leaf buffers within the tree's fanout range, at least three
       in the output unit and one in the register file
     - the ECO record's sinks for each new leaf (four of 15 flops in the
       output unit, two of 12 in the register file, run 16); on run 17's
       layout ``clocks`` and hold at FF (+5.2 ps) passed
   * - 9
     - The specification said that ``env_data`` with ``env_valid`` low is
       that of release 1.0, but ``env_data`` holds the last envelope word,
       which is now floored.
     - low
     - the specification says that ``env_data`` holds the last envelope
       word, as in release 1.0, which is now the floored word
     - a check in every bench run that compares ``env_data`` while
       ``env_valid`` is low with the expected floored last word, and a count
       of such held words in each floor run; a mutant that shows the
       unfloored word while ``env_valid`` is low failed the three floor runs
       (the bench's older check of a held ``env_data`` caught it too)
   * - 10
     - The output unit's unit bench never drives the floor, so in the
       four-state run the clamp's test is unknown and takes the else branch:
       a mutant with the clamp inverted passed in Icarus and failed in
       Verilator.
     - low
     - the unit bench drives the floor and its model gains it
     - the output unit's bench with six floors and eight floor cases: the
       inverted clamp fails in Verilator and in the four-state Icarus run;
       a floor one stage behind the scale passes it and fails the block's
       run ``env_floor_commit``
