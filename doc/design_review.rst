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
