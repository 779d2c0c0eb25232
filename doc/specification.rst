..
   ------------------------------------------------------------------------
   specification.rst  Erne-PBR block specification
   ------------------------------------------------------------------------

=============================
Erne-PBR block specification
=============================

1. The design
=============

Erne-PBR is the polar-transmit bandwidth-reduction processor of one transmit
chain of a 5G handset transceiver. It receives I/Q blocks from the front end,
moves the trajectory of each block away from the origin and below a ceiling in
up to four passes, and converts the accepted block into a 12-bit envelope word
for the envelope-tracking modulator and a 16-bit frequency-control word (FCW)
for the phase-modulation PLL. The block is one flat level, ``erne_pbr``, in
ASAP7 at 1.125 GHz. It holds 24 SRAMs of 256 x 32 and the PLL ``pm_pll`` as a
black box. The transceiver places two copies, so the block is also delivered as
an abstract and a timing model.

The main sizes are given in the following table.

=================================  ==================================================
Item                               Value
=================================  ==================================================
Main clock ``clk``                 1.125 GHz, 889 ps
APB clock ``pclk``                 100 MHz, asynchronous to ``clk``
Sample rate                        245.76 Msps, 2,048 samples every 9,375 cycles
Block                              1,024 samples, one every 4,687.5 cycles
Pass                               at most 1,080 cycles, first read to last write
Output latency                     at most 23 cycles, equal on envelope and FCW
Re-filter                          ``REFILTER_TAPS`` symmetric taps, 12 to 20
Memories                           24 x ``fakeram7_256x32``, one sample a word
=================================  ==================================================

A sample is stored as one 32-bit word {Q[15:0], I[15:0]}, both halves in two's
complement. The pin-level behaviour and the register map are given in the
interface document.

2. Data flow
============

2.1 Buffers
-----------

The input ping-pong has two halves of 1,024 samples. Each half and each of the
four working buffers W0 to W3 is made of four SRAMs interleaved on the low
address bits, so sample n of a buffer lies in bank n[1:0] at word n[9:2]. The
front end fills one input half while the block in the other half is processed,
which is the two-buffer (block) scheme described in *Theory and Implementation
of a Multiprocessor Spectrum Analyzer*, chapter III, section "Simulation".

A block passes through the following states.

==========  ======================================================================
State       Meaning
==========  ======================================================================
filling     the input writer stores samples 0 to 1,023 into a free input half
queued      the half is full and waits for the pass engine
passes      the pass engine runs passes 1 to 4, or a copy pass, on the block
ready       the accepted working buffer waits for the output unit
output      the output unit reads the accepted buffer at the sample rate
==========  ======================================================================

The input half of a block is released when the last pass or the copy pass of
the block has ended. The working buffer that was not accepted is released at
the same time. The accepted buffer is released when its last sample has been
read by the output unit. A block enters the pass engine only when two working
buffers are free, so a block never waits between its passes for a buffer, and
four buffers suffice. With input faster than the output, which the valid/ready
link allows, up to three blocks wait ready, and ``fe_ready`` then holds the
front end off.

``fe_ready`` is high whenever the writer has a free input half and the ``clk``
domain is out of reset (section 7).

2.2 Pass engine
---------------

Each pass reads one source buffer and writes one destination buffer, one sample
a cycle, in address order 0 to 1,023. Pass 1 reads the input half and writes
the first working buffer Wa of the block. Pass 2 reads Wa and writes the second
buffer Wb. Pass 3 reads Wb and writes Wa, and pass 4 reads Wa and writes Wb.
The output of pass p - 1 therefore always survives pass p.

The source sample x is read twice: a lead read at address n feeds the envelope
and insertion units, and a lagged read at address n - R feeds the sum with the
filtered correction. The original sample o is read from the input half at the
lagged address for the error measurement. In pass 1 the lagged source read is
the original. The lag R is the distance between the two read addresses. The two
reads fall in different banks because R is never a multiple of four. Where the
pipeline of a tap count would give such an R, one pad register is added on the
correction path, and the RTL checks this at elaboration for every accepted tap
count.

3. Pass arithmetic
==================

Every operation below is exact in integers. ``rshr(v, s)`` is
``(v + 2^(s-1)) >> s`` with an arithmetic shift, and ``sat16(v)`` clamps v to
-32,768 .. 32,767. Samples of the block are indexed n = 0 .. 1,023, and every
value at an index outside the block is zero.

3.1 Envelope unit
-----------------

The power of a sample is ``p[n] = I[n]^2 + Q[n]^2``, an unsigned 32-bit value.
The thresholds are the committed amplitudes ``FLOOR`` and ``CEILING``. A sample
is flagged as a minimum or a peak by the following rules.

=======  =================================================================================
Flag     Condition
=======  =================================================================================
minimum  ``p[n] < FLOOR^2`` and ``p[n] <= p[n-1]`` and ``p[n] < p[n+1]``
peak     ``p[n] > CEILING^2`` and ``p[n] >= p[n-1]`` and ``p[n] > p[n+1]``
=======  =================================================================================

A sample can't be both. Samples 0 and 1,023 are never flagged.

3.2 Corrected flags
-------------------

With ``D = floor(REFILTER_TAPS / 2)``, a flag at n is corrected only if
``16 + D <= n <= 1,023 - 16 - D`` and, when the pass already has a corrected
flag f, ``n >= f + 16``. Flags are examined in increasing n. A flag that is not
corrected does not count as a flag. The filtered correction of a corrected flag
then stays inside the block, and at most two windows overlap at any sample.

3.3 Correction vector
---------------------

The correction vector of a corrected flag at n moves the sample to the target
amplitude T, which is ``FLOOR`` for a minimum and ``CEILING`` for a peak.

* If ``p[n] = 0``, the correction is ``c = (T, 0)``, along +I, because a sample
  of zero magnitude has no direction.
* Otherwise s is the smallest even number for which ``m = p[n] << s`` is at
  least 2^30, and h = s / 2. The table index is ``k = m[31:26]`` (16 to 63).
* ``xn = x << h`` per component (17-bit signed).
* ``u = rshr(xn * RSQRT[k], 14)`` per component, where
  ``RSQRT[k] = round(65,536 / sqrt(k + 0.5))``.
* ``t = rshr(u * T, 15)`` per component.
* ``c = t - x`` per component.

The table ``RSQRT`` for k = 16 to 63 is
16134, 15666, 15237, 14841, 14474, 14134, 13816, 13519, 13240, 12978, 12731,
12497, 12276, 12066, 11867, 11677, 11496, 11323, 11158, 10999, 10848, 10702,
10562, 10428, 10298, 10173, 10053, 9937, 9824, 9716, 9611, 9509, 9410, 9315,
9222, 9132, 9045, 8960, 8877, 8797, 8719, 8643, 8568, 8496, 8426, 8357, 8290,
8224. The amplitude after correction is T within about 1.6%, and the next pass
corrects what is left.

3.4 Insertion unit
------------------

The windowed correction is

    ``cw[n] = sum over corrected flags f with 0 <= n - f + 16 <= 31 of rshr(c_f * W[n - f + 16], 15)``

per component, where W is the 32-point window selected by ``CONTROL.WINDOW``.
The windows are the periodic Hann and Hamming windows of *Theory and
Implementation of a Multiprocessor Spectrum Analyzer*, chapter II, section
"Imperfections of the FFT" (equations 2-7 and 2-8), sampled at 32 points with
their peak at index 16: ``W[k] = round(32,768 * (a - b * cos(2 pi k / 32)))``
with (a, b) = (0.5, 0.5) for Hann and (0.54, 0.46) for Hamming. W[16] is
32,768, so the full correction is applied at the flag itself.

3.5 Re-filter
-------------

The re-filter is a symmetric FIR of ``REFILTER_TAPS`` taps ``h[0 .. T-1]`` with
``h[j] = h[T-1-j]``, applied to the windowed correction only:

    ``cf[n] = rshr(sum over j of h[j] * cw[n + D - j], 14)``

The committed coefficient registers ``COEFF_j`` hold ``h[j]`` for
``j = 0 .. ceil(T/2) - 1`` as signed Q2.14. With an even tap count the filtered
correction is centred half a sample ahead of its flag, and the signal itself is
not moved.

3.6 Pass output
---------------

The output of a pass is ``y[n] = sat16(x[n] + cf[n])`` per component.

3.7 EVM unit
------------

Each pass accumulates the error energy ``E = sum (yI - oI)^2 + (yQ - oQ)^2``
and the reference energy ``P = sum oI^2 + oQ^2`` over the block. The pass is
within the budget when ``E * 65,536 <= EVM_BUDGET * P``. A copy pass writes
``y = o`` and measures nothing.

4. Pass decisions
=================

After pass p the engine decides as in the following table. L is the committed
pass limit ``CONTROL.PASS_LIMIT + 1`` and F the number of corrected flags of
pass p.

==========================================  ===========================================
Condition after pass p                      Action
==========================================  ===========================================
forced, p < 4                               run pass p + 1
forced, p = 4                               accept pass 4
within budget, p < L, F > 0                 run pass p + 1
within budget, p = L or F = 0               accept pass p
over budget, p >= 2                         accept pass p - 1
over budget, p = 1                          copy pass into Wa, accept it
==========================================  ===========================================

``CONTROL.FORCE_PASSES`` runs all four passes for test. The output of pass 4 is
then accepted whatever its error, because pass 3 has already overwritten pass
1 and an earlier pass no longer exists.

5. Output unit
==============

5.1 Sample rate
---------------

The output runs from its own accumulator. Each cycle it adds ``OUT_STEP``; when
the sum reaches ``OUT_MODULUS`` the modulus is subtracted. The sum is
k × ``OUT_STEP`` in the k-th cycle after the edge that accepts a stream's first
sample. The strobe is high in the cycle after the one whose sum reaches
``OUT_MODULUS``, and sections 5.2 to 5.5 count that cycle. With 2,048 and 9,375
this gives exactly 245.76 Msps with strobes 4 or 5 cycles apart. Supported
settings give strobes 4 to 8 cycles apart (``OUT_STEP >= 1`` and
``4 * OUT_STEP <= OUT_MODULUS <= 8 * OUT_STEP``). The output rate is at its
maximum with strobes 4 cycles apart.

5.2 Streams and block start
---------------------------

The output is idle after reset. A stream starts when the first sample of a
block is accepted at ``fe_`` while the output is idle. At that cycle the output
unit loads the committed output fields and clears its accumulator. A block
starts only at a strobe and only when it is ready (its passes have ended). Its
start strobe is chosen by the following rules.

===============================================  ==============================================================
Case                                             Start strobe
===============================================  ==============================================================
first block of a stream                          the first strobe at which the block is ready and at least
                                                 1,025 strobes have passed since its last input sample
next block, ready when the previous one ends     the strobe after the previous block's last sample
next block, not ready then (underrun)            as for the first block of a stream
===============================================  ==============================================================

At the line rate the first rule gives about the 2,048th strobe after the first
sample of the block, so the pass count of a block never moves its output, and
after a late block the schedule restarts from that block's input. The output
unit loads the committed output fields again at the start of each block.

The cycle in which a sample is accepted is the cycle that begins at the edge
that takes it. The 1,025 strobes are counted after the cycle in which the last
input sample is accepted, so a strobe in that cycle does not count, and the
start strobe is the 1,025th counted strobe. A new step and modulus take effect
in the cycle after the block start. The addition in the start strobe's own
cycle still uses the old step. A new envelope scale and envelope floor take
effect with the first sample of that block. Rates within a stream should keep
the strobe gap at 4 cycles or more across such a change.

When a block's output ends and the next block has begun to arrive but is not
ready at the next strobe, ``STATUS.UNDERRUN`` is set and the output waits. When
a block's output ends and no sample of a next block has been accepted, the
output goes idle. A next block has begun to arrive when its first sample was
accepted in or before the cycle of the strobe after the last sample.

5.3 Envelope and phase
----------------------

Each output sample is converted by a vectoring CORDIC of 16 iterations.

* If I < 0, the vector is negated and the start angle z0 is 2^19 (half a turn
  in units of 2^-20 turn); otherwise z0 = 0.
* x0 = I << 2 and y0 = Q << 2, as 20-bit signed values (negated first where
  the rule above says so).
* For i = 0 to 15: if y >= 0 then x += y >>> i, y -= x >>> i, z += A[i];
  else x -= y >>> i, y += x >>> i, z -= A[i]. Both updates use the old x and
  y. ``A[i] = round(atan(2^-i) * 2^20 / (2 pi))``, which is 131072, 77376,
  40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.
* The magnitude is ``M = x >> 2`` and the phase is
  ``phi = rshr(z, 4) mod 2^16`` (turns times 2^16).

The envelope word of every sample with ``env_valid`` high is

    ``env = max(ENV_FLOOR, min(4,095, rshr(M * ENV_SCALE, 16)))``

where ``ENV_SCALE`` and ``ENV_FLOOR`` are the values that the output unit
loaded for the block of the sample (section 6). The reset value of
``ENV_SCALE`` maps an amplitude of 32,767 to 4,095. The floor (added in 1.1)
keeps the envelope at or above the lowest supply that the envelope-tracking
modulator can follow without distorting the power amplifier's output. At the
reset value 0 of ``ENV_FLOOR`` the envelope word of every sample equals that of
release 1.0. The floor changes no other output: the FCW, ``fcw_strobe``,
the stop strobe of section 5.4 and both output latencies are those of release
1.0. While ``env_valid`` is low, ``env_data`` keeps the last envelope word as
in release 1.0, which is now the floored word.

5.4 Frequency-control word
--------------------------

The PLL integrates the FCW once a cycle until the next FCW strobe, in units of
2^-18 turn a cycle. For output sample k the phase step is
``d[k] = (phi[k] - phi[k-1]) mod 2^16`` read as signed 16-bit, and n[k] is the
number of cycles from the strobe of sample k to the next output strobe (4 to 8).
With a remainder r that starts at 0 after reset,

    ``a = 4 * d[k] + r``, ``q = floor(a / n[k])``, ``r = a - q * n[k]``

and ``fcw[k]`` is q taken modulo 2^16 as a signed word. Only q = 32,768, at
n = 4 after a step of almost half a turn, wraps, to -32,768, which turns the
PLL by the same half turn the other way and so reaches the same phase. The sum
of ``fcw * n`` over any run of samples therefore equals four times the sum of
the phase steps, less the remainder, modulo a whole turn. The phase reached by
the PLL at the strobe of sample k + 1 is the phase of sample k, and the error
never grows. ``phi[k-1]`` of the first sample after reset is 0, and otherwise it is
the phase of the last sample that was output.

At the first strobe after the last sample of a run (before an underrun or idle)
the output unit gives an FCW strobe with ``fcw = 0`` and no ``env_valid``, so
the PLL stops turning until the next block. ``env_valid`` and the FCW strobe are
given only for samples of processed blocks, and for that stop strobe.

5.5 Output latency
------------------

From the cycle in which the output unit reads sample k from its buffer to the
cycle in which ``env_data`` and ``fcw`` show it, the latency is the same on both
paths, at most 23 cycles. Section 8 derives it. The read of a sample is in the
cycle after its strobe, so ``env_valid`` is high in the 22nd cycle after the
strobe.

6. Configuration
================

Configuration is written into live registers over APB. A write of 1 to
``COMMIT.GO`` copies every live field in one cycle into the committed set. The
pass engine loads its fields (window, thresholds, coefficients, budget, pass
limit, forcing) from the committed set when pass 1 of a block starts. The output
unit loads its fields (step, modulus, envelope scale, envelope floor) when a
stream starts and when a block's output starts. ``PLL_CONFIG`` drives the PLL's
``cfg`` pins from the committed set directly. Writes after a commit never reach
the committed set until the next commit. ``STATUS.COMMIT_PENDING`` is set by a
commit and cleared once both the pass engine and the output unit have loaded
the committed set.

A change therefore first applies to the first block whose pass 1 starts after
the commit, and to output from the first block start (or stream start) after the
commit.

``ENV_FLOOR`` (added in 1.1) takes the register stages and load strobes of
``ENV_SCALE``: its live register, the committed set at ``COMMIT.GO``, the
output unit's load at a stream or block start, and the selection at the
envelope scaling, which gives the first sample of a block the newly loaded
values and every later sample of the block the values held from that first
sample. The scale is used up in the multiplier there, while the floor is
needed two stages later in the saturation stage, so the selected floor rides
with its sample through two more 12-bit registers. The floor therefore adds
84 flip-flops (seven 12-bit registers) where ``ENV_SCALE`` alone would
suggest 60. The two fields of one commit reach the same first sample in every
cycle alignment of the commit with the output block start, and no sample
carries a floor and a scale from different commits.

7. Resets and modes
===================

7.1 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pins. Each is held low for at least
80 ns, which is 8 ``pclk`` cycles and 90 ``clk`` cycles, with both clocks
running, and is long enough for every synchronizer, pipeline and handshake
below.

``rst_n`` is synchronized in assertion and in release by a chain of three
flip-flops on ``clk``. ``fe_ready`` falls at the first edge after the second
flip-flop shows the reset, which is the edge at which the third flip-flop
asserts the domain's reset, and the logic takes that synchronous reset one edge
later. ``fe_ready`` therefore changes only on a ``clk`` edge, inside its output
budget, and no sample is accepted by logic in reset. A sample taken in those cycles belongs to an incomplete block
and is discarded by the reset. ``presetn`` is asserted asynchronously and
released through two flip-flops on ``pclk``.

The effect of each reset alone is given in the following table.

=============================  ============================================  ======================================
Item                           ``rst_n`` alone                               ``presetn`` alone
=============================  ============================================  ======================================
blocks in flight               dropped, every buffer invalid                 unaffected
``fe_ready``                   low from the second synchronizer edge         unaffected
``env_valid``, FCW strobe      low, output idle                              unaffected
``fcw``, ``env_data``          0                                             unaffected
live and committed registers   reset values                                  unaffected
APB transfer in progress       ends with ``apb_pslverr``, unless its         cut, ``apb_pready`` low; a write that
                               acknowledge was already seen, which           reached the ``clk`` side takes effect,
                               completes normally with its data              any other does not
``apb_pready``                 unaffected                                    low while ``presetn`` is low
=============================  ============================================  ======================================

The ``clk`` side takes an APB request only after it has seen the request low
since its own reset ended, and the ``pclk`` side starts no transfer while it
sees the ``clk`` domain in reset. A transfer that finds the ``clk`` domain in
reset at its start ends with ``apb_pslverr``. The ``pclk`` side sees each edge of
``rst_n`` within four ``clk`` and three ``pclk`` cycles. A transfer that starts
inside that time after either edge may complete normally or end with
``apb_pslverr``.

All functional registers take a synchronous reset from their domain's reset
synchronizer, whose own flip-flops stay out of the scan chains. The APB response
data on the ``clk`` side has no reset and changes only when a new request is
taken.

7.2 Clock gates
---------------

Clock gates sit on the input writer, the pass engine, the output unit and the
register file. Each gate ORs its domain's synchronized reset into its enable,
so every gated register sees clock edges during reset, and takes ``scan_en`` as
its test enable. The registers at the ports run on the ungated clock.

The output unit's gate is enabled from the first sample of a stream until
the stream ends, while its CORDIC and scaling pipeline holds a sample, and in
every cycle that carries a first sample or a ready block. When the stream has
ended and the pipeline is empty, the gate stops the unit's clock, so an idle
output unit draws no clock power.

7.3 Modes
---------

The modes are given in the following table.

=========  ======================  ==================  ===========================================
Mode       ``test_mode``           ``scan_en``         Clocks
=========  ======================  ==================  ===========================================
``func``   0                       0                   ``clk`` 889 ps, ``pclk`` 10 ns
``shift``  1                       1                   ``clk`` and ``pclk`` 10 ns
=========  ======================  ==================  ===========================================

In ``test_mode`` the synchronized resets follow their pins. Scan has 15 chains
in the ``clk`` domain and one in the ``pclk`` domain, so no chain crosses a clock
and no lockup latch is needed. The chains are stitched by location after
placement and stitched again once the clock tree is built, in the order in which
a depth-first walk of the tree reaches the flip-flops. Consecutive flip-flops
then hang on one leaf or on neighbouring branches, so a shift hop sees little
skew that its common clock path does not cancel.

8. Budgets
==========

8.1 Pass length
---------------

A pass lasts 1,024 + L cycles from its first read to its last write, where L is
the latency from the first read to the first write. The plan gave L as in the
following table.

=============================================  ========  ========
Step                                           16 taps   20 taps
=============================================  ========  ========
SRAM read, bank and buffer select              3         3
power                                          2         2
correction vector, beside the extremum test    8         8
half window                                    16        16
window multiply, sum of two windows            3         3
re-filter look-ahead D                         8         10
pre-add, multiply, sum                         5         6
add, saturate, write register                  2         2
pad register where R is a multiple of four     0 or 1    0 or 1
L                                              47 or 48  50 or 51
=============================================  ========  ========

The RTL shortens the correction path by overlapping the correction vector with
the look-ahead of the window, and gives the lag R and latency L of the
following table for every accepted tap count. Only 17 taps needs the pad
register. The figures come from the unit run of the pass engine
(``tests/unit/run_pass_engine.sh``).

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
Taps       12    13    14    15    16    17    18    19    20
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
R          37    37    38    38    39    41    41    41    42
L          45    45    46    46    47    49    49    49    50
pass       1069  1069  1070  1070  1071  1073  1073  1073  1074
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====

The longest pass is 1,074 cycles at 20 taps, 6 cycles inside the limit of
1,080. A copy pass lasts 1,032 cycles. The final adder of the re-filter, the
EVM unit's energies and the envelope unit's threshold squares each take two
register stages, since a single stage missed the 889 ps clock by up to 275 ps
after placement.

8.2 Block timeline
------------------

The plan allowed four passes of at most 1,075 cycles, three turnarounds of at
most 12 cycles and 16 cycles of block start and hand-off, 4,352 cycles in all,
which leaves 335 cycles of the 4,687-cycle block interval. The RTL turns round
in at most 10 cycles, and four forced passes of one block take 4,312 cycles at
12 taps, 4,320 at 16 and 4,332 at 20 (unit run of the pass engine).

8.3 Output latency
------------------

The output latency is planned as in the following table, alike for both paths.

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
output-buffer read                                       1
bank and buffer select                                   2
CORDIC, 16 iterations                                    12
envelope scaling, or phase step and FCW division         4
transport registers to ``env_data`` and to the PLL       2
total                                                    21
=======================================================  ======

A stage added later is added on both paths. The envelope floor (added in 1.1)
is applied in the stage that saturates the envelope word, beside the
saturation test, and adds no stage, so both latencies stay at 21 cycles. The
gap n[k] of section 5.4 is known from the strobe of sample k + 1, at most 8
cycles after the read of sample k, which is before the CORDIC ends.

9. Floorplan, clocking and power
================================

9.1 Outline
-----------

The outline was frozen with the RTL. It is a rectangle 1.6 times as wide as
tall, sized for 48% utilization (cells, taps and macros over the core) with the
netlist of the freeze, as given in the following table. Flip-flops count at the
size of their scan twins.

=======================================  ==========================
Item                                     Value
=======================================  ==========================
cell area at the freeze                  10,723.7 um\ :sup:`2`
24 SRAMs (8.36 x 42 um)                  8,426.9 um\ :sup:`2`
PLL with its 8 um keep-out (40 x 46 um)  1,840.0 um\ :sup:`2`
core, 612 rows of 0.27 um                264.654 x 165.240 um
die                                      271.296 x 169.560 um
die area                                 46,000.9 um\ :sup:`2`
core origin                              (3.024, 2.160) um
=======================================  ==========================

The core height is a whole number of rows at which the north SRAMs stand flush
with the core edge on the M4 track grid, and the core width is the area for 48%
divided by that height, rounded to whole sites. The floorplan script places the
frozen outline, reports the utilization of the current netlist and stops if
it exceeds the placement density (60%) or the macro rows do not fit.

9.2 Macros
----------

The working buffers stand flush with the north and south core edges, W0 and W1
in the north row and W2 and W3 in the south row, in face-to-face pairs (MY then
R0) so that the pin edges of a pair share one channel of at least 15 um. A row
of eight is 4 x (2 x 8.36 + 15) = 127 um wide. The input ping-pong stands as a
block of two tiers at the west edge above the PLL keep-out, next to the ``fe_``
pins. The PLL sits in the south-west corner behind an 8 um keep-out.

9.3 Keep-out
------------

No cell, no digital supply and no signal other than the PLL's own lie in the
macro or the keep-out on any layer. Rows are cut there, a routing blockage covers
the keep-out on M1 to M9 except narrow corridors in front of the pin groups, and
a project script lists every shape inside the region.

9.4 Clock
---------

``clk`` enters at the north edge, centre, and is balanced from the core centre.
The SRAM clock pins are balanced with the registers that drive and read them.
The last FCW and configuration registers sit at the keep-out edge on a branch of
their own. ``pclk`` enters at the east edge and clocks only the APB side of the
bridge.

9.5 Power
---------

The digital grid uses M1 and M2 rails, M5 and M6 straps that also cross the
SRAMs, and an M8 and M9 mesh fed at the bump positions given as the power
sources. ``VDDA`` and ``VSSA`` have their own M8 and M9 straps over the PLL only,
fed from one bump. The static IR drop on each of the four nets is at most 2% of
the supply at 2 mA for each accessed SRAM and 4 mA for the PLL.
