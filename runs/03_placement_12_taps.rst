..
   ------------------------------------------------------------------------
   03_placement_12_taps.rst  Placement and placed repair at 12 taps
   ------------------------------------------------------------------------

============================================
Run 03: placement and placed repair, 12 taps
============================================

The flow ran at ``REFILTER_TAPS`` = 12 through legalized placement and then
through ORFS's post-placement repair (``make place place-repair
WORK=build/run12a NUM_CORES=6``, commit ``439a64b``). Global placement took
8 min 53 s and the repair 53 s. The repair's own log shows the step from the
legalized database:

::

       0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -124.396 | -76616.4 | -1569.0 | 90 | u_working_buffers.g_buffer\[1\].g_bank\[0\].u_sram.u_macro/ce_in
    final |  2 | 65 | 0 | 0 | 0 | -0.0% |    0.877 | -76000.0 |     0.0 |  0 | u_output_unit.u_cordic.g_stage\[8\].y_out\[19\]$_DFF_P_/D

An OpenSTA session of the project on ``3_6_place_repair_timing.odb`` with the
SDC of the flow, the slow-corner libraries and placement parasitics reads a
worst slack of -2.72 ps and a total of -5.24 ps:

::

    u_output_unit.u_cordic.g_stage[8].y_out[19]$_DFF_P_/D   826.04  828.76   -2.72 (VIOLATED)
    u_output_unit.u_cordic.g_stage[7].x_out[18]$_DFF_P_/D   832.46  834.74   -2.28 (VIOLATED)
    u_block_control.u_envelope_unit.q_carry[21]$_DFF_P_/D   833.69  833.93   -0.24 (VIOLATED)

The following table compares this run with run 02.

==================================  ===========  ===========
Figure                              Run 02       Run 03
==================================  ===========  ===========
taps                                16           12
cells after placement               88,113       79,333
WNS after legalization (ps)         -139         -124
WNS after placed repair (ps)        -86.6        -2.7
TNS after placed repair (ns)        -0.75        -0.005
SLVT share of cells                 5.1%         7.1%
core (um)                           271 x 170    264.4 x 165.2
==================================  ===========  ===========

The two CORDIC stages that take two iterations each and the last add of the
envelope unit's squares are the worst paths left, all within 3 ps. The clock
tree, hold repair, routing and extraction were not run.

Correction
==========

The netlist of this run was not that of commit ``439a64b``. Its database
(``3_6_place_repair_timing.odb``, still in the run's folder) holds the
registers ``high_sum`` and ``low_total`` in each re-filter component, which
exist only in the split of the last adds over two stages that was then
uncommitted. The RTL of ``439a64b`` itself, placed again in runs 05 and 06,
starts at -275 ps after legalization, not -124 ps. The figures above are
therefore those of the split, which was committed after run 06.

