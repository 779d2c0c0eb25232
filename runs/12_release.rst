..
   ------------------------------------------------------------------------
   12_release.rst  Hand-off views of run 12 and the release run
   ------------------------------------------------------------------------

======================================
Run 12: hand-off views and release run
======================================

Release 1.0 is run 12's layout (``12_clean_rebuild.rst``). Its views, their
QA and the release run were made in run 12's clone after a fast-forward to
``7910dd3``, whose changes to ``a03956b`` touch the views' scripts, CI's
placement, the documents and ``runs/signoff.csv``, and no file that ``make
signoff`` reads for the layout.

1. Timing models measured at the ports
======================================

Run 11's views missed one check of their QA: with the top level's 5% derate,
the fast model gave ``env_data[2]`` 5.2 ps more slack than flat timing, over
the QA's 5 ps. Its flat path reads::

    6.03   20.65   16.14  247.46 ^ place16574/Y (BUFx2_ASAP7_75t_L)
           25.27    5.04  252.50 ^ output138/A (BUFx2_ASAP7_75t_L)
   27.60   84.68   21.74  274.23 ^ output138/Y (BUFx2_ASAP7_75t_L)
          159.19   46.87  321.10 ^ env_data[2] (out)

and the model's::

   27.60   75.73  316.23  316.23 ^ u_block/env_data[2] (erne_pbr)

The pins of ``env_data`` lie on the north edge at x = 124.5 to 125.6 um,
above an SRAM of the north row, where no row is left for a cell. Their
output buffers stand 60 to 105 um to the east, beside the output unit.
``write_timing_model`` takes the output
arc from the buffer's table at the lumped load of wire and port (22.6 fF of
wire written as the pin's capacitance), so it drops the wire's resistance:
the arrival came out 4.9 ps early and the slew at the port 75.7 ps for 159.2.

``make views`` now measures every clock-to-output arc again in the model's
session, flat with the SPEF, at each of the 8 loads of the models' tables
(52 outputs, both edges, 832 arrivals a corner), and
``scripts/model_outputs.py`` writes them into the models, indexed by the
pin's capacitance plus the measured load. The SPEF is read again after
each ``set_load``, because OpenSTA drops a net's parasitics when its port
load changes after the SPEF. The QA also compares the slew at each output
port that has an arc, within 5% or 2 ps.

2. QA of the views
==================

``make views NUM_CORES=4`` took 17 min 14 s and ``make views-check`` 4 min
19 s. The abstract, the netlist, the DEF and the stand-alone SDC files are
byte for byte those of run 11's views. The QA ended
``check_views: 79 checks, 0 failed``, with the following largest
differences between the models and flat timing in ps.

=========  =====  ======  =====  =====  ========  ========  =========  ========  =======  ========
Corner     Ports  Unread  Setup  Hold   Out max   Out min   OCV setup  OCV hold  OCV out  Out slew
=========  =====  ======  =====  =====  ========  ========  =========  ========  =======  ========
slow       143    19      0.00   0.00   0.34      167.22    28.4       25.3      0.35     0.55
typical    143    19      0.00   0.00   0.20      120.24    18.9       19.3      0.21     0.21
fast       143    19      0.00   0.00   0.05      93.39     17.0       15.2      0.05     0.13
=========  =====  ======  =====  =====  ========  ========  =========  ========  =======  ========

Out min, the earliest output, is not in the models and not held to the
tolerance (``doc/integration.rst``, section 5). Run 11's models of the same
layout, as ``write_timing_model`` wrote them, failed 4 of the 79 checks in
the same QA: the output slews at each corner (``env_data[0]`` 114.5 ps flat
against 64.0 ps at fast, largest difference 89.7 ps) and ``env_data[2]``'s
latest output with the derates at fast (5.2 ps). The patch
``tests/faults/views_model_wire.patch`` plants that state.
``scripts/model_outputs.py`` stopped, as it must, on an arc file without one
port's falling edge, on one without one load, and on a model it had
already rewritten.

3. Release run
==============

``signoff run signoff/erne_pbr.toml --release`` ran in the clone on run 12's
layout, after ``signoff run --record`` had written run 12's figures to
``runs/signoff.csv`` (cell area 11,388.4 to 11,215.4 um2, setup 9.8 to 0.8
ps and hold 3.5 to 4.7 ps against run 08's figures). The release run ended:

::

    PASS  drc          3 of 3 items passed, 940 s
    PASS  faults       11 of 11 items passed, 241 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS erne_pbr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report gives verdict ``PASS`` with the release bars applied and no check
left out; it took 23 min 4 s. ``signoff/pending`` was empty. The project
registers no fault for release runs only, so the 11 faults were those of
every sign-off run, and the figures equal ``make signoff``'s in run 12.

4. Other checks at release
==========================

* ``signoff run signoff/erne_pbr.toml --only lock`` from the main checkout
  at ``7910dd3``: 2 of 2 items passed.
* Four more draws of the DRC windows, ``--only drc`` with ``--seed`` 7, 11,
  13 and 17, each on 96 of the die's 476 windows: no violation in any, with
  135,633 to 138,789 markers in the rules that stock blocks break too
  (133,490 in the release run's draw).
* CI from a clean clone of ``ca166da`` with an empty ``HOME``: ``ci: 11
  passed, 0 failed`` in 15 min 36 s, beside run 12's sign-off; the CI
  placement took 9 min 18 s and its checks 3 min 26 s at most. A clean
  clone of ``094430b`` gave the same in 13 min 50 s on an otherwise idle
  machine.

5. What was not run
===================

No top level has read the models or the abstract, and the abstract was
compared with the DEF, not with the GDS. The views' faults are shown by
hand and are not registered with sign-off, since each needs the views
built again (about 20 minutes).
