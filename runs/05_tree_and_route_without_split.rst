..
   ------------------------------------------------------------------------
   05_tree_and_route_without_split.rst  Runs 05 and 06, RTL without the split
   ------------------------------------------------------------------------

==================================================
Runs 05 and 06: tree and routing without the split
==================================================

Both runs placed the RTL of commit ``439a64b`` with the flow of commit
``6cf9ef5`` (setup repair after legalization, SRAM clock pins off the tree
and joined to a leaf after it, repairs capped at 1,000 iterations). Run 05
(``NUM_CORES=8``) was stopped in its placed repair; run 06 (``NUM_CORES=6``,
then 8 for the tree and 10 for routing) went on to detailed routing.

Placement gave the same start at 6 and 8 threads:

::

       0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -275.185 | -167339.5 | -64468.9 | 705 | u_block_control.u_refilter.g_component\[0\].total\[37\]$_DFF_P_/D
    final | 4 | 2722 | 76 | 6 | 149 | +0.1% | -170.720 | -118990.2 | -19959.3 | 439 | u_block_control.u_refilter.g_comp...

The worst groups were the re-filter's final add (-275 ps), the two-iteration
CORDIC stages (-246 ps), the insertion unit's weighted sums (-206 ps), the
envelope unit's power (-204 ps) and the EVM unit's reference energy
(-185 ps), each about 30 cells deep. The -124 ps of run 03 came from a
netlist that already held the split of the last adds (see the correction in
run 03's record), so the split was committed before run 07.

The tree took 54 s. The 24 SRAM clock pins left the macro tree, which kept
only the four clock gates and the PLL (5 sinks against 29 in run 04). The
flow then found three faults, each fixed for run 07:

===========================================  ====================================================
Seen in run 06                               Fix
===========================================  ====================================================
SRAM clock joined to a leaf net up to 68 um  a buffer beside each SRAM on the branch of the
away; SRAMs clocked up to 507 ps against     nearest leaf; SRAMs at 420 to 462 ps on the same
332 to 444 ps at the registers (slow)        tree (measured on run 06's database)
``scan_en`` drove 6,888 pins from one        ``repair_design`` with ``scan_en`` free after
buffer (GRT-0281), constant in ``func``      legalization (132 buffers)
``pll_ref`` and ``pll_rf`` centred on the    pins placed 0.1 um inside the south edge
die edge (GRT-0036)
===========================================  ====================================================

After the tree the worst slack read -185.6 ps, the shift-mode hold repair
added 3,592 buffers, and the capped functional repair ended at -181.0 ps
with 386 failing endpoints and hold at +15 ps. The PLL pin report
(``scripts/pll_pin_report.tcl``, placement estimate) gave the following
slack.

=======  ============  ===========
Corner   Setup (ps)    Hold (ps)
=======  ============  ===========
slow     442.0         144.8
fast     654.3         15.5
=======  ============  ===========

Global routing had no overflow (M2 32%, M3 22%, M4 16% used, 593,794 um of
wire). With timing 180 ps short the repair after global routing gained nothing in
20 minutes (-198.4 ps throughout), so routing was restarted without it
(``SKIP_INCREMENTAL_REPAIR=1``). The first pass of detailed routing left
16,446 violations after 10 min 52 s at 10 threads and 31.7 GB. The run was
stopped in the second pass, once run 07 had met timing after its tree, since
both would not fit in memory together. No GDS, extraction or sign-off run
was made on run 06.
