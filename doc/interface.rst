..
   ------------------------------------------------------------------------
   interface.rst  Erne-PBR ports, timing and registers
   ------------------------------------------------------------------------

==========================
Erne-PBR interface
==========================

1. Ports
========

The ports of ``erne_pbr`` are listed in the following table. Budgets hold in
mode ``func`` and count from the mean clock arrival at the registers. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

=================  ====  =====  ==================  =========  =====================
Port               Dir   Width  Edge                Clock      Budget
=================  ====  =====  ==================  =========  =====================
``clk``            in    1      north, centre
``rst_n``          in    1      north, centre                  asynchronous
``fe_valid``       in    1      west                ``clk``    input 370 ps
``fe_i``           in    16     west                ``clk``    input 370 ps
``fe_q``           in    16     west                ``clk``    input 370 ps
``fe_ready``       out   1      west                ``clk``    output 370 ps
``env_valid``      out   1      north, west part    ``clk``    output 450 ps
``env_data``       out   12     north, west part    ``clk``    output 450 ps
``pclk``           in    1      east
``presetn``        in    1      east                           asynchronous
``apb_psel``       in    1      east                ``pclk``   input 4 ns
``apb_penable``    in    1      east                ``pclk``   input 4 ns
``apb_pwrite``     in    1      east                ``pclk``   input 4 ns
``apb_paddr``      in    12     east                ``pclk``   input 4 ns
``apb_pwdata``     in    32     east                ``pclk``   input 4 ns
``apb_prdata``     out   32     east                ``pclk``   output 4 ns
``apb_pready``     out   1      east                ``pclk``   output 4 ns
``apb_pslverr``    out   1      east                ``pclk``   output 4 ns
``scan_en``        in    1      south, east part    static
``test_mode``      in    1      south, east part    static
``scan_in``        in    16     south, east part    shift      40% of the period
``scan_out``       out   16     south, east part    shift      40% of the period
``pll_ref``        in    1      south, at the PLL   analog
``pll_rf``         out   1      south, at the PLL   analog
=================  ====  =====  ==================  =========  =====================

``scan_in[14:0]`` and ``scan_out[14:0]`` are the chains of the ``clk`` domain
and ``scan_in[15]`` and ``scan_out[15]`` the chain of the ``pclk`` domain.
``pll_ref`` and ``pll_rf`` connect straight to the PLL's ``ref_in`` and
``rf_out``. The supplies are ``VDD``, ``VSS``, ``VDDA`` and ``VSSA``.

2. Front-end link
=================

A sample {``fe_q``, ``fe_i``} is transferred at a rising edge of ``clk`` at
which ``fe_valid`` and ``fe_ready`` are both high. Samples fill blocks of 1,024
in order. ``fe_ready`` is a register output and does not depend on ``fe_valid``
in the same cycle. It is low while no input half is free and while the ``clk``
domain is in reset. ``fe_valid`` may fall at any edge, and the block then
continues with the next transferred sample.

3. Envelope output
==================

``env_valid`` is high for one cycle at the output strobe of each sample of a
processed block, with ``env_data`` holding the envelope word of that sample.
``env_data`` keeps its value between strobes and is 0 after reset.

4. PLL pins
===========

The PLL's pins are listed in the following table.

==============  ====  =====  =====  ==============================================
Pin             Dir   Width  Side   Timing
==============  ====  =====  =====  ==============================================
``clk``         in    1      north  90 ps internal latency
``fcw``         in    16     north  setup 70 ps, hold 25 ps at the internal clock
``fcw_strobe``  in    1      north  setup 70 ps, hold 25 ps at the internal clock
``cfg``         in    8      north  setup 70 ps, hold 25 ps at the internal clock
``lock``        out   1      north  asynchronous
``ref_in``      in    1      south  analog
``rf_out``      out   1      south  analog
``VDDA``        pwr          M8     4 mA
``VSSA``        gnd          M8
==============  ====  =====  =====  ==============================================

``fcw_strobe`` is high for one cycle with each new ``fcw``, and ``fcw`` keeps
its value until the next strobe. The PLL integrates ``fcw`` (signed, 2^-18 turn
a cycle) in every cycle from one strobe to the next. ``cfg`` carries
``PLL_CONFIG`` from the committed set. ``lock`` is synchronized into the
``clk`` domain and shown as ``STATUS.PLL_LOCK``.

With a propagated clock OpenSTA does not apply clock-tree-path arcs in its
checks, so the Liberty of the PLL states its checks at the pin with the 90 ps
latency folded in: setup -20 ps and hold 115 ps at every corner. With an ideal
clock OpenSTA applies the arcs as well, and the same views then give the
internal requirement of 70 ps setup and 25 ps hold. The clock-tree-path arcs
stay in the views for the tree builder.

5. APB
======

5.1 Transfers
-------------

The APB slave follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr``. Addresses are byte addresses, and ``apb_paddr[1:0]`` is
ignored. Every transfer is carried into the ``clk`` domain by a four-phase
request and acknowledge, so it has wait states: ``apb_pready`` rises three to
six ``pclk`` cycles after the access phase starts. ``apb_prdata`` is valid in
the cycle in which ``apb_pready`` is high and a read ends, and is 0 otherwise.

``apb_pslverr`` is high with ``apb_pready`` when the address is not in the
map, or when the ``clk`` domain was in reset before the transfer's acknowledge
was seen. An erroneous write changes nothing, and an erroneous read returns 0.
A write to a read-only register is ignored without an error. Address 0x034,
which answered with ``apb_pslverr`` in release 1.0, holds ``ENV_FLOOR`` (added
in 1.1) and is now read and written without an error.

5.2 Register map
----------------

The registers are listed in the following table. All are 32 bits wide, unused
bits read 0, and reset values are those after ``rst_n``.

=========  ===============  ======  ==============  ==================================================
Address    Name             Access  Reset           Fields
=========  ===============  ======  ==============  ==================================================
0x000      ``ID``           RO      0x50425231      identification
0x004      ``CONTROL``      RW      0x0000000C      [0] FORCE_PASSES, [1] WINDOW (0 Hann, 1 Hamming),
                                                    [3:2] PASS_LIMIT (passes = value + 1)
0x008      ``FLOOR``        RW      0x00000C00      [15:0] floor amplitude
0x00C      ``CEILING``      RW      0x00005A00      [15:0] ceiling amplitude
0x010      ``EVM_BUDGET``   RW      0x000001A3      [15:0] error budget, energy ratio times 65,536
0x014      ``OUT_STEP``     RW      0x00000800      [15:0] output accumulator step
0x018      ``OUT_MODULUS``  RW      0x0000249F      [15:0] output accumulator modulus
0x01C      ``ENV_SCALE``    RW      0x0000136E      [15:0] envelope scale
0x020      ``PLL_CONFIG``   RW      0x00000000      [7:0] PLL configuration
0x024      ``COMMIT``       WO      0x00000000      [0] GO: 1 copies the live set into the committed set,
                                                    reads 0
0x028      ``STATUS``       RO/W1C  0x00000000      [0] COMMIT_PENDING (RO), [1] PLL_LOCK (RO),
                                                    [2] UNDERRUN (W1C), [3] OUTPUT_ACTIVE (RO): high
                                                    from a stream's first sample until the output
                                                    goes idle, underrun waits included
0x02C      ``BLOCKS_DONE``  RO      0x00000000      [15:0] blocks whose passes have ended, modulo 2^16
0x030      ``LAST_RESULT``  RO      0x00000000      [2:0] passes run, not counting a copy pass,
                                                    [3] COPY, [6:4] accepted pass (0 for the copy),
                                                    [15:8] corrected flags of the last pass run
                                                    (pass 1's after a copy pass), saturating at 255
0x034      ``ENV_FLOOR``    RW      0x00000000      [11:0] envelope floor code (added in 1.1)
0x040 +4j  ``COEFF_j``      RW      see below       [15:0] re-filter tap h[j], signed Q2.14,
                                                    j = 0 to 9
=========  ===============  ======  ==============  ==================================================

``COEFF_j`` exists for j < ceil(REFILTER_TAPS / 2). Above that it reads 0,
ignores writes and gives no error. At reset the centre tap
``COEFF_(ceil(T/2)-1)`` is 8,192 for an even tap count and 16,384 for an odd
one, and every other tap is 0, so the re-filter passes the correction
unchanged.

The live registers are written by APB. The committed set, which the pass
engine and the output unit use, changes only at a write of 1 to ``COMMIT.GO``
(specification, section 6). Reads of RW registers return the live value.
``ENV_SCALE`` and ``ENV_FLOOR`` set the envelope word as the specification,
section 5.3, gives.

6. Requests that meet
=====================

The outcome of requests that meet on one address or resource is given in the
following table.

==============================================  ================================================================
Requests                                        Outcome
==============================================  ================================================================
APB write and a block's pass 1 start            the pass engine takes the committed set, so a live write at any
                                                time never reaches a block without a commit
commit and a pass in flight                     the pass in flight and the later passes of its block keep their
                                                loaded fields, and the next block takes the new set
commit in the cycle of a pass 1 start           the block takes the set committed before that cycle
commit and an output block start in one cycle   the block takes the set committed before that cycle
commit in any cycle near an output block start  ``ENV_SCALE`` and ``ENV_FLOOR`` of one commit reach the same
                                                first sample, and no sample has a floor and a scale from
                                                different commits (added in 1.1)
two commits before the next block start         the later one is used
W1C of ``UNDERRUN`` in the cycle it is set      the bit stays set
APB transfer while ``rst_n`` is low             ``apb_pslverr``, no effect
APB transfer while ``presetn`` is low           no transfer is possible; ``apb_pready`` is low
``rst_n`` after the acknowledge was seen        the transfer completes normally with its data
front-end sample and ``rst_n`` assertion        a sample taken before ``fe_ready`` fell is discarded with its
                                                incomplete block
late block at the output                        the output waits, ``UNDERRUN`` is set, and the block starts as
                                                the specification, section 5.2, gives
output ready and pass engine write to the       never: the ready and output buffers are never pass destinations
same buffer
==============================================  ================================================================
