Alewife-RDC specification
=========================

Alewife-RDC is the read front end of the HAMR disk SoC. It takes four 6-bit ADC
samples per core clock from the AFE, resamples them with an interpolator,
equalizes them with a linear FIR and a table-based second-order correction, and
hands four 10-bit samples with their tentative bits to the detector. A
Mueller-Muller timing loop steers the interpolator phase and a gain loop returns
VGA and offset codes to the AFE. An AHB-Lite slave on the fabric clock sets the
loop gains and step sizes, and preloads and reads back the tables.

The block is one flat level, ``alewife_rdc``, closed in ASAP7 on a seven-layer
stack (M1 to M7) at 1.0 GHz. It holds 16 ``fakeregfile_64x64`` table macros
and about 71,000 standard cells after synthesis, 87,000 once placed and
repaired (run route_3). Ports and registers are given in the
interface specification. This document gives the function, the pipeline, the
loops, the floorplan and the clocking, and every number that the reference model
and the testbench need.

Notation
--------

Sample ``n`` of the stream sits in lane ``n mod 4``. A cycle in which
``afe_valid`` is high carries one *block* of four samples. A *slot* is the
progress of one block through the pipeline. The slot captured at the input
register on clock edge ``c`` is worked on by the register stage at edge ``c+k``
for ``k`` from 1 to 12. A slot whose block was invalid (``afe_valid`` low, or
skipped after a slip) is a *bubble*. Bubbles travel down the pipeline like
slots, but change no history, loop, coefficient or table entry, and produce no
detector output.

All arithmetic is two's complement. ``a >>> s`` is an arithmetic shift right
(rounding towards minus infinity). ``satN(x)`` clamps ``x`` to the signed
``N``-bit range and ``usatN(x)`` to the unsigned one. ``sgn(x)`` is -1, 0 or +1.
A tentative decision ``a`` is -1 or +1 and is carried as one bit, 1 for +1.

Pipeline
--------

Every row is one register stage. The detector sees a slot 9 cycles after its
capture and the timing loop closes in 9.

===== ===================================================================== ==================
edge  work                                                                  unit
===== ===================================================================== ==================
0     input register (``afe_sample``, ``afe_valid``)                        ``rdc_afe_if``
1     window select by the phase, coefficient lookup, four products         ``rdc_interp``
2     sum of products, round, saturate to 8 bits                            ``rdc_interp``
3     ``FIR_TAPS`` products in each lane                                    ``rdc_fir``
4     adder tree, ``y_lin``                                                 ``rdc_fir``
5     slicer: ``a_n``, ``S_n``, ``d_n``, bin, ``e_lin``, differences of     ``rdc_slicer``
      ``S``; decision bus
6     table read address captured in the macro; timing error ``z``; FIR     ``rdc_vtable``,
      and gain error terms                                                  ``rdc_timing_loop``
7     registered read data, field picked by bin; loop filter, LMS and gain  ``rdc_vtable``,
      products                                                              ``rdc_timing_loop``
8     forwarding from updates of slots ``c-5`` to ``c-3``, pair sums; loop  ``rdc_vtable``,
      filter step, FIR LMS, gain and offset steps                           ``rdc_out``
9     output sum and saturation, detector registers; phase accumulator and  ``rdc_out``,
      its per-lane copies; AFE code registers                               ``rdc_timing_loop``
10    table update                                                          ``rdc_vtable``
11    table write captured in the macro                                     ``rdc_vtable``
===== ===================================================================== ==================

*Reset state.* Reset clears every history, so that the first slots after reset
are fully defined: the sample history and the FIR delay line hold 0, the decision
history holds -1 (bit 0), and the timing detector's previous ``e_lin`` and ``S``
are 0. The valid bits, loops, accumulators, codes and detector registers take the
reset values of the interface specification. Each accumulator resets to its
register's reset value with zero low bits, and the integrator ``I`` to 0. Pure
pipeline data that a valid bit qualifies needs no reset.

Interpolator
------------

Each lane has a 4-tap, 32-phase interpolator. It keeps the input block of the
current slot and the two previous valid blocks, twelve samples ``s[0..11]``, with
``s[8+j]`` the current block's lane ``j``, ``s[4+j]`` the previous valid block
and ``s[j]`` the one before. The history moves only on a valid block, skipped
blocks included.

The phase register ``P`` is 8 bits, signed, from -96 to +63. Its upper bits
``k = P >>> 5`` (-3 to +1) are the sample offset and its lower five bits
``mu = P & 31`` select the coefficient set. Lane ``l`` uses the samples
``s[4+l+k+j]`` for ``j`` from 0 to 3, so the window reaches back across eleven
of the twelve samples and never waits for a later block. With ``mu = 0`` the
output is ``s[5+l+k]``.

At edge ``c+1`` each lane registers the four products ``s * h[mu][j]`` (14 bits
each), using the phase register copy as it stands after edge ``c``. At edge
``c+2`` it registers ``u = sat8((p0 + p1 + p2 + p3 + 8) >>> 4)``. So ``u`` carries
two bits below the ADC's LSB.

The coefficients are a Catmull-Rom cubic, scaled by 64 and rounded, with the
rounding error put on the largest tap so that every set sums to 64.

===== ====================== ===== ======================
mu    h0, h1, h2, h3         mu    h0, h1, h2, h3
===== ====================== ===== ======================
0     0, 64, 0, 0            16    -4, 36, 36, -4
1     -1, 64, 1, 0           17    -4, 33, 39, -4
2     -2, 64, 2, 0           18    -3, 30, 41, -4
3     -2, 62, 4, 0           19    -3, 28, 44, -5
4     -3, 61, 6, 0           20    -3, 25, 47, -5
5     -4, 61, 8, -1          21    -2, 22, 49, -5
6     -4, 59, 10, -1         22    -2, 20, 51, -5
7     -4, 57, 12, -1         23    -2, 17, 54, -5
8     -4, 56, 14, -2         24    -2, 14, 56, -4
9     -5, 54, 17, -2         25    -1, 12, 57, -4
10    -5, 51, 20, -2         26    -1, 10, 59, -4
11    -5, 49, 22, -2         27    -1, 8, 61, -4
12    -5, 47, 25, -3         28    0, 6, 61, -3
13    -5, 44, 28, -3         29    0, 4, 62, -2
14    -4, 41, 30, -3         30    0, 2, 64, -2
15    -4, 39, 33, -4         31    0, 1, 64, -1
===== ====================== ===== ======================

Linear FIR and its LMS
----------------------

The FIR has ``FIR_TAPS`` taps (6 as built, 6 to 10 allowed) with shared 10-bit
coefficients ``w[t]``, 8 bits of which are fractional. It is causal:

``y_lin[n] = sat12((sum over t of w[t] * u[n-t] + 32) >>> 6)``

``u[n-t]`` reaches back into earlier valid slots. The delay line moves only on
valid slots. Tap 2 is the main tap and tap 1 its pre-cursor. At edge ``c+3`` each
lane registers its ``FIR_TAPS`` products (18 bits), and at edge ``c+4`` it
registers ``y_lin``, which has four bits below the ADC's LSB.

Each coefficient is the top 10 bits of a 22-bit accumulator ``acc[t]``
(``w[t] = acc[t] >>> 12``). The update uses the slicer's linear error rounded
to 5 bits, ``e5 = sat5((e_lin + 8) >>> 4)``, and erased: a lane whose error has
``|e_lin| >= A |g0|`` gives ``e5 = 0``.

- Edge ``c+6``: each lane registers ``q[l][t] = e5 * u[n-t]``, with the ``u``
  values that made that lane's ``y_lin``.
- Edge ``c+7``: the lane sums ``q[t] = q[0][t] + q[1][t] + q[2][t] + q[3][t]`` are
  registered.
- Edge ``c+8``: for a valid slot, with ``fir_freeze`` low and ``fir_mask`` bit
  ``t`` set, ``acc[t] = sat22(acc[t] - (q[t] << fir_mu) - leak[t])``. The
  leakage ``leak[t]`` is ``(acc[2] >>> 10) - 1024`` for the main tap,
  ``acc[0] >>> 12`` for tap 0 and ``acc[t] >>> 10`` for the pre-cursor and
  the taps after the main tap.

The new coefficients are used by the products at edge ``c+9`` and later. A host
write to ``FIR_COEF[t]`` sets ``acc[t]`` to the written value shifted left by 12.
It wins over the LMS step of the same edge, which is lost. At reset ``w[2]`` is
256 (1.0), the other taps are 0, and the adapt mask holds taps 1 and 2.

*Erasure.* A wrong tentative decision moves the reference level by
``2 A |g0|``, so its error is almost always ``A |g0|`` or more. The LMS then
leaves that lane out. During acquisition a quarter or more of the decisions
can be wrong for some thousand cycles. Without erasure, tap 0 and the taps
after the main tap can train on them into a state that keeps them wrong,
while the timing loop runs to its lower limit (Limitations of the loops). A lane with
a right decision and a large error, for example at a gain error of 25% or more
on the outer levels, is left out as well. The other lanes still adapt, and
the gain loop, which does not erase, removes such an error first.

*Leakage.* Every adapting tap loses part of its distance from its reset value
per update, 1/1024 for each tap other than tap 0. The leaks give a restoring
force to three settings that the LMS alone leaves free:

- The taps after the main tap. The LMS has almost no restoring force near
  Nyquist, because the ``[1 2 1]`` target has a double zero there and ``e5``
  is rounded to one ADC LSB. Without leakage these taps drift with
  alternating signs until they move the zero crossing of the timing detector,
  and the timing loop follows them to its lower limit. For ``w[3] = 17``, a
  typical settled value, the leak pulls 68 accumulator LSB per update.
- The delay. With the pre-cursor open, a shift of the FIR's delay and an
  equal shift of the loop's phase give the same samples, so the two can move
  together. Without the leak the pre-cursor walks to -70 or beyond on the
  partial-response channel with a post-cursor (``POST121`` under Limitations
  of the loops), and at +300 to +500 ppm the equalizer then loses its margin.
  With it the pre-cursor stays near -10.
- The amplitude. With the main tap open, the main tap and the VGA code both
  set the amplitude. On a non-linear readback the FIR's gradient and the gain
  loop's settle at slightly different amplitudes, and without a leak the two
  walk apart until the VGA code reaches 255 and the main tap 0. The main tap
  therefore leaks towards 256. The leak pulls 4 accumulator LSB per update for
  each LSB of ``w[2]`` away from 256, so a main tap held at 511 by the LMS
  needs a step of 1,020 per update against it.

Tap 0 leaks only by 1/4096 per update, so that a small constant error can
still hold it at a limit.

Slicer
------

The slicer makes tentative NRZ decisions against the partial-response target
``d_n = A * S_n`` with ``S_n = g0 a_n + g1 a_(n-1) + g2 a_(n-2)``. ``A`` is 8 bits
unsigned and ``g0``, ``g1``, ``g2`` are 3 bits signed (reset ``A = 64``,
``g = [1 2 1]``).

With ``T = A * (g1 a_(n-1) + g2 a_(n-2))``, the decision is ``a_n = +1`` when
``y_lin >= T`` and ``g0 >= 0``, or when ``y_lin <= T`` and ``g0 < 0``. Otherwise
``a_n = -1``. Lane 0 takes ``a_(n-1)`` and ``a_(n-2)`` from lanes 3 and 2 of the
previous valid slot, and lanes 1 to 3 chain from the lanes before them. The
hardware computes the four candidate decisions of each lane and chains them with
4:1 multiplexers. The thresholds and targets derived from TARGET are
registered, so they follow a write one cycle later.

At edge ``c+5`` the slicer registers for each lane ``a_n``, ``S_n`` (5 bits),
``d_n`` (13 bits), the linear error ``e_lin = y_lin - r_n`` (14 bits), ``y_lin``
and the amplitude bin ``b = [y_lin >= th0] + [y_lin >= th1] + [y_lin >= th2]``
(0 to 3), with ``th0..th2`` 12 bits signed. For the timing detector it also
registers the three differences ``S_(n-1) - S_(n+1)`` of lanes 0 to 2 (6 bits),
lane 0 taking ``S`` of lane 3 of the previous valid slot from a register of its
own that reset clears. The differences are formed for each candidate of the
later lane beside the decision chain and picked by its multiplexers, like the
error. The erasure limits ``+-A |g0|`` are registered beside the thresholds.

*Reference level.* The linear error is taken against the target moved later
by 9/32 of its central difference, not against ``d_n`` itself:

``r_n = A S_n + ((9 * A * c_n) >>> 6)`` with ``c_n = g1 a_n + (g2 - g0) a_(n-1) - g1 a_(n-2)``

``c_n / 2`` is the central difference of the target at the three cursors, so
for ``[1 2 1]`` the reference pulse is ``[1.28 2 0.72]`` and, at ``A = 64``,
``r_n = d_n + 18 (a_n - a_(n-2))``. The FIR's LMS, the timing detector and the
gain and offset loops all work from this error, and the tables from
``y_n - d_n``. The eight reference levels depend on TARGET alone. ``A S`` and
the lag term are registered beside the thresholds and their sum one cycle
later, so the levels follow a write of TARGET two cycles after it, and the
lanes pick the error from eight candidates as before. ``r_n`` fits 13 bits
for every TARGET (at most ``255 * 12 + 537``). Timing loop, Where the loop settles, gives the reason for
the lag.

The decision bus is 12 bits: the decisions of the slot and of the two previous
valid slots. The window of the table of lag ``k`` in lane ``l`` is
``a_(n-k-5) .. a_(n-k)``. Its address bit ``j`` is the decision
``a_(n-k-j)``, so bit 0 is the newest.

Table correction and its update
-------------------------------

Each lane has four tables, one per lag ``k`` (0 to 3), and each table is one
``fakeregfile_64x64``. An entry holds four 16-bit signed corrections, one per
bin, bin ``b`` in bits ``16b+15 .. 16b``. A correction has 6 bits below the
output's LSB. The detector sample is

``y_n = sat10(y_lin + (c0 + c1 + c2 + c3) >>> 6)``

where ``c_k`` is the entry of the lag-``k`` table at the slot's window and bin.
The sum is formed as two pair sums ``(c0 + c1)`` and ``(c2 + c3)`` at edge
``c+8`` and added at edge ``c+9``. This equals the plain sum.

For a valid slot captured at edge ``c``, table by table:

=========== ======================================================================
edge        work
=========== ======================================================================
``c+6``     the macro captures the read address (the window), if the slot owns the port
``c+7``     the bin's 16-bit field of the read data is registered as ``r``
``c+8``     ``c_k`` is the newest written update of slots ``c-3``, ``c-4``, ``c-5``
            to the same entry and bin, else ``r``
``c+10``    ``base`` is the newest written update of slots ``c-1``, ``c-2`` to the
            same entry and bin, else ``c_k``.
            ``upd = sat16(base - table_mu * sgn(y_n - d_n))`` is registered
``c+11``    the macro captures the write of ``upd`` to the bin's field (masked)
=========== ======================================================================

A read at edge ``c+6`` sees the writes captured at edges up to ``c+5``, that is
the updates of slots ``c-6`` and older. The macro returns the old word when a
read and a write of one entry meet on one edge. So the value used for the
output includes every update from slots at least 3 cycles older, and the table
adapts as a delayed sign-error LMS with a delay of 3. The update itself starts
from the newest value of the entry, so two updates in a row to one entry both
count. Forwarding compares slots, not valid samples: a bubble or a slot that
wrote nothing is skipped.

*Ownership.* The control bit ``table_en`` resets to 0 because the macros come up
with unknown contents. A slot owns the table ports if ``table_en`` is 1 when the
slot's read is captured (edge ``c+6``). Only an owning slot reads, adds its
corrections and writes its update. A slot that does not own the ports has
corrections of zero (``y_n = sat10(y_lin)``) and writes nothing. An update is
*written* when its slot is valid, owns the ports and ``table_freeze`` is 0 at
edge ``c+10``. When
``table_en`` falls, the updates in flight drain within five cycles. After it
rises, the first corrections appear for slots read after it. While ``table_en``
is 0 and no update is in flight, the host owns both ports.

Output
------

At edge ``c+9`` lane ``l`` registers ``y_n`` into ``det_sample[10l+9:10l]`` and
``a_n`` into ``det_bit[l]`` for a valid slot, and ``det_valid`` follows the
slot's valid bit. The detector registers keep their values through bubbles.

Timing loop
-----------

The Mueller-Muller detector reads the linear error and not ``y_n``. The tables
would otherwise learn the residual timing error and hide it from the detector.
For a valid slot, edge ``c+6`` registers

``z = sum over lanes of (e_lin[n] * S_(n-1) - e_lin[n-1] * S_n)``

where lane 0 takes ``e_lin[n-1]`` and ``S_(n-1)`` from lane 3 of the previous
valid slot. ``z`` is 21 bits (at most 541,920 in size, for any TARGET).
Because ``A S_n S_(n-1) - A S_(n-1) S_n`` is 0, ``z`` is the classic detector on
``y_lin`` less the same sum taken over the lag term ``r_n - d_n``, which depends
on the decisions alone. For the reset target at ``A = 64`` that term adds 72
per lane on average. The hardware groups the sum by the error,
``-e(-1) S0 + e0 (S(-1) - S1) + e1 (S0 - S2) + e2 (S1 - S3) + e3 S2``, with
the differences of ``S`` from the slicer's registers, so that ``z`` takes
five products of registered values. It keeps ``z`` as two registered parts,
the three lane products and the two end products, and adds them only at edge
``c+8`` with the filter's products, because the five-product sum did not fit
one cycle at SS. The products, the step and the integrator are the same
numbers as with ``z`` in one register.

*Where the loop settles.* The mean of ``z`` is zero where the equalized pulse
equals the reference pulse, which is also where the FIR's LMS drives it. An
FIR with every tap open therefore has no delay to learn from the loop, and the
loop none to chase in the FIR. The classic detector on ``d_n`` would settle
where the pulse is symmetric about its middle cursor. The slicer, however,
decides ``a_n`` from the smallest cursor (``g0 = 1``), which lies on the rising
edge of the pulse, and its error-free window reaches about 17 steps of 1/32
sample later than that point and only about 5 earlier. A loop that settles
there loses a bit on a transient of a fifth of a sample. The reference's lag of
9/32 of the central difference moves the zero about 6 steps later, into the
middle of the window. The figures are under Limitations of the loops.

The loop filter has a proportional gain ``tl_kp`` and an integral gain
``tl_ki``, both 8 bits unsigned, and a 24-bit integrator ``I``. Edge ``c+7``
registers the products ``z * tl_kp`` and ``(z * tl_ki) >>> 6``. For a valid slot
with ``timing_freeze`` low, edge ``c+8`` registers

``step = sat13((z * tl_kp + I) >>> 8)`` (with ``I`` before this edge)

``I = sat24(I + ((z * tl_ki) >>> 6))``

and marks the step valid. Otherwise ``I`` holds and no step is made. ``I`` also
holds, while the step is made as usual, when the phase accumulator is held at a
limit before this edge and the increment ``(z * tl_ki) >>> 6`` points further
into it: ``pacc`` at -24576 with a negative increment, or ``pacc`` at 16383 with
a skip pending and a positive increment. This keeps the integrator from winding
up while the phase cannot move, which would pin the step at its limit after
the error has changed sign.

The phase accumulator ``pacc`` is 16 bits signed in units of 1/8192 sample, so
``P = pacc >>> 8``. Its legal range is -24576 to +16383. At edge ``c+9`` a valid
step gives ``next = pacc + step``, and

- if ``next`` is above 16383 and no skip is pending, ``pacc = next - 32768``
  (the sample offset drops by 4) and a skip becomes pending;
- if ``next`` is above 16383 and a skip is pending, ``pacc = 16383``;
- if ``next`` is below -24576, ``pacc = -24576`` and the sticky status bit
  ``slow_clock`` is set, since the AFE samples below the data rate;
- otherwise ``pacc = next``.

The four phase register copies, one per lane, are loaded at the same edge. Each
holds the decoded sample offset and the four coefficients of the new ``P``
rather than ``P`` itself, so that the interpolator's first stage has only the
window select and the products. A host write to ``PHASE`` clamps the written 8-bit value to -96 .. +63, sets
``pacc`` to it shifted left by 8, and clears ``I``. It wins over the step and
the integrator update of that edge, so the loop restarts from the written phase.
It leaves a pending skip as it is.

*Skips.* The AFE samples at or above the data rate (0 to +500 ppm). When the
offset passes +1 it drops by 4, and the interpolator must then discard one block.
A pending skip is taken by the first valid block captured at or after the edge
that set it. That block enters the sample history but leaves the pipeline as a
bubble, exactly like ``afe_valid`` low. A skip that meets an ``afe_valid`` gap
stays pending until the next valid block, so no block is repeated.

The range of -3 to +1 for the offset, with a slip from +2 to -2, keeps one
sample of room below the slip point. Jitter just after a slip can then move the
phase back without meeting the lower limit.

The lower limit, and with it ``slow_clock``, is reached when the AFE samples
below the data rate, when the loop runs without a signal in range (an AFE with
no readback), and can be reached during pull-in from reset with gain and offset
errors beyond the range shown under Limitations of the loops. Firmware should
therefore clear ``slow_clock`` once the loop has locked and read it after that.

At 0 ppm the lock points lie 32 steps apart, and the loop can pull in towards
one just below -96 (about -101 for the reset target) whose error-free window
reaches above the limit. The phase then holds at -96 and ``slow_clock`` is set
while every decision is right, 5 steps from the middle of the window. On the
model this happened on ``PR121`` after a write of ``FIR_COEF[0] = -96`` during
lock, and not on ``MILD`` (``python3 model/probe_loops.py parked``). Firmware
that finds ``slow_clock`` set restarts the loop with ``PHASE = 0``, from which
it locks again (``restart`` under Limitations of the loops).

*Latency.* A sample captured at edge 0 changes ``y_lin`` at edge 4, ``z`` at edge
6, ``step`` at 8 and the phase at 9, and the new phase is used for the block
captured at edge 9. The loop takes 9 cycles, against the specification's limit
of 14. Every stage of the loop is a full stage at 1.0 GHz, so the loop filter's
multiplications and its sum have one stage each.

Gain and offset loops
---------------------

Both loops use the linear error, so that they cannot trade against the tables.
For a valid slot, edge ``c+6`` registers ``ge = sum over lanes of e_lin * S_n``
(20 bits) and ``oe = sum over lanes of e_lin`` (16 bits), edge ``c+7`` registers the steps
rounded to nearest, ``(ge * vga_mu + 8) >>> 4`` and ``(oe * off_mu + 8) >>> 4``,
and edge ``c+8`` updates

``vga_acc = usat20(vga_acc - ((ge * vga_mu + 8) >>> 4))``, unless ``vga_freeze``

``off_acc = sat18(off_acc - ((oe * off_mu + 8) >>> 4))``, unless ``offset_freeze``

``vga_mu`` and ``off_mu`` are 8 bits unsigned. The codes are
``afe_vga_code = vga_acc >> 12`` (8 bits, reset 128) and
``afe_offset_code = off_acc >>> 12`` (6 bits signed, reset 0). They are registered
at the west pins at edge ``c+9`` and are loaded every cycle. A host write to
``VGA_CODE`` or ``OFFSET_CODE`` sets the accumulator to the code shifted left by
12 and wins over that edge's step.

The gain error weights each sample by its target level ``S_n``, which is the
LMS gradient of the amplitude. With random data and the reset target, the mean
of ``ge`` is about ``-4 * 6 * A`` times the relative gain error, three times
what a weight of ``sgn(d_n)`` gives, so the reset ``vga_mu`` of 4 moves the
code by about one step in 70 cycles at a gain error of 15%. The reference's
lag adds nothing to the mean of ``ge``, because ``sum c_n S_n`` is 0 over the
eight decision patterns of any target.

The steps are rounded to nearest. With the floor of the product each
accumulator would creep up by half an LSB per update, and the VGA loop would
settle about 2% above the target amplitude. Rounding leaves a dead zone in
which the step is 0, ``|ge * vga_mu| < 8`` and ``|oe * off_mu| < 8``. The 12
bits below the codes keep it small: at ``off_mu = 1`` it corresponds to a mean
error of 2 per lane, an eighth of an ADC LSB, where 8 bits below the code left
2 LSB of offset uncorrected.

Why the loops use different errors
----------------------------------

The FIR, the timing detector, the gain loop and the offset loop work from
``e_lin``, the linear error against the reference level. Because the FIR and
the detector share it, the detector's zero is the FIR's point of least error,
and the FIR can adapt any tap while the loop runs. The tables adapt from
``sgn(y_n - d_n)``, against the target, and would cancel most of the
detector's error if they fed it. The FIR leaves out lanes whose error shows a
wrong decision, and its main tap leaks towards 1.0, so that the VGA loop alone
sets the amplitude. Every loop has a freeze bit and a host override. The
override of the timing loop, a write of ``PHASE``, also clears its integrator.

Limitations of the loops
------------------------

These are known behaviours of the algorithm, seen on the reference model in
runs that start from reset. The figures come from ``python3
model/probe_loops.py`` with the probe named beside each. The channels pass a
random NRZ pattern to the AFE model of ``model/channel.py``.

=================== ==========================================================
channel             readback
=================== ==========================================================
``PR121``           ``[1 2 1]`` pulse built from sinc pulses, 4 ADC LSB per
                    level, 0.3 LSB rms noise, linear VGA law
``POST121``         the same pulse with ``0.5 sinc(t - 3)`` added, so that the
                    pulse is ``[1 2 1 0.5]``
``TANH``            tanh transitions 1 bit wide (50%), 0.3 LSB rms noise,
                    linear VGA law
``NONLINEAR_BENCH`` ``TANH`` with a transition shift of 0.05 bit after a
                    transition, an asymmetry of 0.05 in the width and
                    ``r + 0.03 r^2``
``MILD``            the bench channel of most cases: the same non-linearity
                    with jitter, noise and an exponential VGA law
=================== ==========================================================

*Where the loop settles.* With the timing loop frozen after lock and ``P``
stepped by ``PHASE`` writes, the mean ``z`` falls through zero at ``P`` = -5.0
on ``PR121``, -4.0 on ``TANH``, -4.6 on ``NONLINEAR_BENCH``, -3.4 on
``POST121`` and -4.6 on ``MILD``. No decision was wrong from -14 to +6, -14 to
+8, -14 to +4, -12 to +2 and -14 to +4 in the same order, so the zero lies 8.6
to 10.0 steps above the early edge of the error-free window and 5.4 to 12.0
below its late edge, within 1.6 steps of its middle. Mean ``z`` stays positive
for 11 to 13 steps below the zero, so an early excursion is pulled back
(``detector``).

*The reference against the linear error.* The loop and the FIR settle on the
reference pulse, so ``y_lin`` differs from the target by the lag term, 18 at
``A = 64`` for each transition pattern. The tables, which adapt against the
target, take it out of ``y_n``. In the ``workload`` case the mean square of
``y - d`` is 914 without the tables and 110 with them (units of ``y_lin``,
from the case's header). With the lag set to 0, 3/32, 6/32 and 12/32 in the
model, the same mean squares were 309 and 64, 383 and 70, 584 and 92, and
1,377 and 136. With no lag, 24 of 24 start-ups on ``TANH`` at gain 0.85 and
+0.9 LSB touched -96 and 3 ended with wrong decisions, at 0.9 LSB rms of noise
two of four runs set ``slow_clock``, one of them with 46% of the decisions
wrong, and one run with every tap open on ``POST121`` at +500 ppm decided 8
wrong. With 3/32, 18 start-ups touched -96 and one noisy run had 17% wrong.
From 6/32 on every start-up, every tracking run and every run with the taps
open kept its bits (``reference``). 9/32 is kept rather than 6/32, at the cost
of the higher mean square, because of the margins. With 9/32 the zero lies
within 1.6 steps of the middle of the error-free window on every channel.
With 6/32 it lies 6.1 to 7.5 steps above the early edge and up to 3.9 steps
from the middle.

*Pull-in.* Start-ups from reset reached lock with no decision wrong in their
last 2,000 cycles and without touching -96 in every run below, with 6 and with
10 taps:

- ``NONLINEAR_BENCH`` at 0 ppm, AFE gain 0.85 and offset +0.9 LSB, no register
  written, 20,000 cycles, channel phase drawn from -0.1 to +0.25 bit: 512
  start-ups, 256 with each tap count. The offset code stood at -2 to +1 after
  2,000 cycles and at -5 or -4 at the end. The same corner at +300 ppm with
  ``CTRL = 0x02`` after 3,000 of 8,000 cycles: 64 start-ups
  (``--full startup_nonlinear``).
- ``PR121`` at +300 ppm, gain 0.85 and offset +0.9 LSB, and ``TANH`` at 0,
  +100 and +300 ppm with gain 0.85 and offset +0.9 LSB, at +300 ppm with gain
  1.15 and +0.9 LSB or gain 0.85 and -0.9 LSB, and ``NONLINEAR_BENCH`` at
  +300 ppm with gain 0.85 and +0.9 LSB, each at channel phases -0.5, -0.45, 0
  and +0.8 bit with three seeds and ``CTRL = 0x02`` after 3,000 of 8,000
  cycles: 24 start-ups each (``startup``, ``startup_tanh``).
- ``PR121`` at 0 ppm, AFE gain 0.85 or 1.0 and offset +3, -3, +4 or -4 LSB,
  no register written, 20,000 cycles, channel phase drawn from -0.5 to +0.8
  bit: 256 start-ups at 3 LSB and 256 at 4 LSB, shared evenly between the
  signs, the gains and the tap counts (``offset_range``).

From 5 LSB of offset a start-up can stop at -96. The same 256 start-ups at +5
or -5 LSB set ``slow_clock`` in 39 runs on ``PR121`` and in 41 on
``NONLINEAR_BENCH``, at channel phases across the whole range and in 61 of the
80 at gain 0.85. At the end 30 and 27 of them held the phase at -96, and 6 on
each channel had wrong decisions in the last 2,000 cycles, 1,134 to 1,252 of
8,000 in five runs on ``PR121`` and 1 to 10 in the other seven. In every run
that set ``slow_clock`` we then wrote ``PHASE = 0`` and cleared the bit, and all
80 locked with no wrong decision in the last 2,000 of 10,000 further cycles and
without returning to -96 (``offset_range``). At 6 LSB the probe runs only six
start-ups of 12,000 cycles for each channel, gain and offset, at channel phases
from -0.1 to +0.25 bit. One to three of six ended at -96 or with wrong
decisions at -6 LSB on every channel and gain, and two of six at +6 LSB on
``PR121`` (``offset_range``).

``PR121`` at 0 ppm with gain 0.95 and offset +0.5 LSB locked at every channel
phase from -0.5 to +0.8 bit with no wrong decision after 2,000 cycles
(``pull_in``). After 415 to 1,924 cycles of random samples with the timing loop
on and the other loops frozen, the phase stood at -96 in all 8 runs. The host
then wrote ``PHASE = 0`` and released the loops, and all 8 locked on ``PR121``
(gain 0.88 to 1.13, offset within 0.84 LSB, +115 to +437 ppm) with no wrong
decision after 4,000 cycles (``restart``). Pull-in at other loop gains is not
tested.

During acquisition the tentative decisions can be a quarter wrong for some
thousand cycles, and the offset loop, which works on the same decisions,
then moves the wrong way at first in some start-ups (the code above 0 after
2,000 cycles in 17 of the 512 at the corner above). The FIR's erasure keeps the
FIR from training on those decisions, and the offset comes back once the
decisions are right. The offset loop does not erase, because it would then
stop wherever every lane's error reaches ``A |g0|``, that is for an offset of
4 LSB or more at ``A = 64``, which it pulls in now.

*Tracking.* From reset with a nominal AFE on ``NONLINEAR_BENCH`` and
``POST121``, and with ``MILD`` as it is, 40,000 cycles at +300, +400, +499.5
and +500 ppm and channel phases of -0.3 and +0.5 bit, with 6 and 10 taps, kept
every bit, with the FIR adapting and with ``CTRL = 0x02`` after 4,000 cycles.
No run set ``slow_clock``, and at one alignment taken from cycles 3,000 to
5,000 no decision in the last 4,000 cycles was wrong (``slips``). The FIR with
its reset coefficients, frozen from reset, stayed in lock on ``MILD`` for
100,000 cycles at 0, +300 and +500 ppm, with 41 to 98 wrong decisions during
acquisition in the first 20,000 cycles and none after them
(``--full mild_frozen``). With the FIR adapting under its reset mask and every
loop on, 100,000 cycles on ``PR121`` at the same rates and channel phases -0.3
and +0.5 bit stayed locked in all 12 runs, 6 with 6 taps and 6 with 10, with
12 to 26 wrong decisions in the first 20,000 cycles and none after them. ``P``
stayed within -20 .. -11, and the taps settled near ``-8 0 256 -4 -1 1``
(``--full adapting``).

*FIR with every tap open.* With ``FIR_MASK`` written to all ones after 4,000
cycles of lock from reset, 40,000 further cycles on ``PR121``, ``POST121``,
``TANH``, ``NONLINEAR_BENCH`` and ``MILD`` at 0, +300 and +500 ppm and channel
phases -0.3, +0.1 and +0.5 bit, with 6 and 10 taps, gave no wrong decision
after the write in any of the 90 runs, at one alignment taken before it. The
main tap ended within 241 .. 256 and the VGA code within 132 .. 157. Opening
only the main tap (0x3D) or only the pre-cursor (0x3B) gave none on ``PR121``
and ``POST121`` either (``fir_open``). In 200,000 cycles after the write on ``PR121`` and
``MILD`` at 0 and +300 ppm no decision was wrong either, the main tap ended
within 251 .. 255 and the VGA code within 135 .. 149 (``--full fir_open``).

*Targets.* The default target ``[1 2 1]`` and its inverse lock. ``[1 3 2]``
on ``MILD`` took the phase to -39 within 800 cycles and to -96 by 8,000, and set
``slow_clock`` (``target_132``). Case 5 of the design review is therefore tested
with ``[-1 -2 -1]`` (``target_inverted``). A detector for an asymmetric target
needs a start-up phase estimate, for example from a preamble, which this block
does not have. The reference level follows any target, but its lag of 9/32 was
chosen on ``[1 2 1]`` only.

*Gain-step rounding.* At equilibrium on ``MILD`` the mean ``ge`` was -4.2 at
``vga_mu`` 4 and +0.1 at 16. With ``ge`` about ``-4 * 6 * A`` times the
relative gain error, that puts the amplitude within 0.3% of the target
(``gain_bias``).

Clocks and resets
-----------------

========= ======== ========= ========= ==========================
clock     port     func      shift     uncertainty setup / hold
========= ======== ========= ========= ==========================
``clk``   west     1.0 ns    10 ns     30 / 8 ps
``hclk``  north    4.0 ns    10 ns     120 / 8 ps
========= ======== ========= ========= ==========================

The clocks are asynchronous. The one crossing between them is a four-phase
handshake. The fabric side loads address, write data and direction into holding
registers when it raises ``req``. These registers have no reset and their clock
gate opens only for a new request or in test mode, so a fabric reset cannot
change them under a core access. ``req`` passes a two-stage synchronizer into
``clk``, the core performs the access, and ``ack`` passes a two-stage
synchronizer back. Read data and the error flag are held in ``clk`` registers
from the core's access until the next one. They are sampled in ``hclk`` once
``ack`` has been seen, and the core's read-data register has no reset, so that a
completed read stays valid. ``ack`` stays high for at least 8 ``clk`` cycles (two
``hclk`` periods). A fabric reset can drop ``req`` before the core answers, and a
shorter ``ack`` could then pass unseen by the slave, which waits for it before it
starts the next access. The SDC bounds the crossing by
``set_max_delay -ignore_clock_latency`` of one core period with
``set_false_path -hold``.

``rst_n`` is asynchronous. Both its edges pass a two-stage synchronizer into
``clk``, and both pass a second one into ``hclk``, so every synchronous reset
changes only after an edge of its own clock. The synchronized reset is asserted
from the second ``clk`` edge after ``rst_n`` falls, so the core's flops take their
reset values at the third edge, and it is released at the second ``clk`` edge
after ``rst_n`` rises, so the third edge is the first one out of reset. The ``hclk`` copy tells the slave that the core is in reset. It is asserted
from the second ``hclk`` edge after ``rst_n`` falls, as in ``clk``, and is
released two ``hclk`` edges after ``rst_n`` rises, after the core has left reset.
``hresetn`` is synchronous to ``hclk``: the fabric asserts and releases it just
after a rising ``hclk`` edge, and the slave uses it directly as its synchronous
reset, with no release delay. ASAP7 has no scan flop with an asynchronous reset,
so every flop resets synchronously. In test mode the reset synchronizers are
bypassed.

Clock gates are kit ICGs behind ``rdc_clock_gate``. A gate whose flops have a
reset is forced on by its domain's synchronized reset, so a held pipeline still
gets the edges its reset needs. Every gate is forced on by ``test_mode``. The
macros are not cleared by reset. The resets and their minimum lengths are given
in the interface specification.

Scan has one chain set per clock domain, each chain at most 600 flops. We plan
540 at most so that ECO flops fit. The ``shift`` mode runs both clocks at 10 ns.
``test_mode`` forces the clock gates and bypasses the reset synchronizers, and
``scan_en`` selects shift. No chain ends on a synchronizer's first stage. The
scan ports stand in the RTL, outputs tied low, and are inserted by the flow.

Clock trees
-----------

The ``clk`` pin is on the west edge and the tree spreads over the whole
206 x 129 um die. It clocks 5,412 flops, 4,882 of them behind 145 kit clock
gates (``ICGx2``, LVT, one per enable) and 530 on ``clk`` directly, and the
two clock pins of each of the 16 macros. ``hclk`` has a small tree of its own.

The tree stage builds ``clk`` in this order:

1. The macros' clock pins are taken off the net. Each clock gate is placed
   at the centre of the registers that it clocks, and the placement is
   legalized. The tree below a gate then starts where its load is, and only
   the enable wire grows.
2. The tree builder makes an H-tree from the pin to the clock gates and one
   to the ungated registers, in SLVT ``BUFx12``, ``BUFx8`` and ``BUFx4``, with
   a tree of its own below each gate. It clusters up to 4 gates within 56 um,
   and up to 20 registers within 50 um.
3. A ``BUFx12`` beside the ``clk`` pin takes over the wire to the builder's
   roots. Without it the port's driver (``BUFx2`` in the SDC) drives about
   27 fF, which took 91 ps with a 173 ps edge at SS in run route_8.
4. The builder's own delay buffers are taken out. It had put them above the
   gates from its estimate of the trees below, and the latest groups came out
   50 to 70 ps later than they needed to.
5. The ungated registers reach their pins about 75 ps before the gated
   groups. They get one chain of ``BUFx2`` stages (about 22 ps each) at the
   root of their tree instead of a chain at every leaf. The chain sits beside
   the tree's root buffer and drives only its input, so the root buffer still
   drives the trunk wire.
6. Every leaf group (the registers of one leaf driver) that arrives more than
   12 ps before the 70th percentile of the gated groups gets ``BUFx2`` stages
   in front of its driver. A driver that also feeds other tree cells first
   gets a ``BUFx8`` of its own for its registers, so that the stages delay no
   other group.
7. The macros get a branch of their own, described below, and the stage
   fails unless every macro leads the registers by at least 40 ps at FF.

Most registers sit 8 to 10 tree cells from the pin. The latency adds up from
the stages below, as the flow estimates it after the tree with placement
parasitics (run route_10, stage 4_1_cts):

============================= ======== ===================================
stage                         ps at SS how it arises
============================= ======== ===================================
port driver and wire          26       ``BUFx2`` into the root buffer
trunk up to the gates         211      5 to 6 stages of 25 to 40 ps
clock gate                    22       ``ICGx2`` into one buffer
below the gate                60       1 to 3 levels
balancing stages              17       up to the 70th percentile
leaf wires                    3
mean at the registers         339      5,412 flops, 32 macro pins
============================= ======== ===================================

A ``BUFx12`` stage costs 28 ps at SS into 6 fF and 48 ps into 46 fF with a
20 ps input edge in LVT (kit Liberty). In SLVT it is about 15% faster (26.4
against 31.2 ps at 11.5 fF) and leaks about 72 nW against 7 nW at TT, so the
1,000 or so tree buffers cost about 0.07 mW of leakage, against a block of
135 mW. ``BUFx16f`` and ``BUFx24`` are no faster below 50 fF, so the trunk is
made of ``BUFx12``. Clock gates and delay stages stay LVT.

The placement estimate runs above sign-off. For route_8 the same measurement
read 479.5 ps after the tree against sign-off's 407.7 ps, a ratio of 0.85, so
we expected about 290 ps from sign-off for this tree, against the 300 ps that
we plan for. Sign-off read 298.0 ps at SS and 190.6 ps at FF, with 55.4 ps
between the earliest and the latest register (run route_10), 302.4 ps,
194.0 ps and 45.4 ps on the placement of run route_12, and 292.1 ps, 186.8 ps
and 53.3 ps on that of run route_14. The widest gated groups (``u_fir.gclk_product``, 432 registers,
and ``u_fir_lms.gclk_q``, 312) set the latest arrivals, about 370 ps in the
estimate, since one gate drives the whole group. Cloning such a gate per
region is the next step if the skew must come down.

The macros lead the registers, so that their 50 ps of input hold is met with
few cells and the read path gets the time back. Hung on the register tree,
each macro buffer slowed the tree net that it loaded, and the registers on
it, by 31 to 43 ps in all (run cts_1). Each macro row therefore has a
branch of its own: a ``BUFx12`` beside the ``clk`` pin drives a ``BUFx12``
beside the macro pin nearest the middle of the row, which drives a ``BUFx12``
beside each macro's clock pins. A wire costs about 0.45 ps/um at SS on a
``BUFx12``, and on these lengths (under 200 um) a repeater saves no more than
its own delay, so each leg is one wire. ``BUFx2`` stages then bring the least
lead in each row, and then each macro's lead, down towards 95 ps at SS. In
route_10 the macros lead by 96 to 116 ps at SS and 51 to 64 ps at FF after
the tree. With the median as the balancing target the north row led by only
34.5 ps at FF, and the 70th percentile gives the registers about 11 ps more
latency at SS for about 6 ps more lead at FF.

Scan order
----------

The chains are stitched twice. After global placement they follow the
placement in bands, so that timing repair and legalization see a scan load on
every flop. Once the clock tree is built, ``flow/scan_order.tcl`` stitches them
again in the order of the tree. It walks each tree from its clock port and, at
every clock net, takes the flops and the subtrees that the net drives nearest
first from where the order stands, finishing one subtree before starting the
next. The flops of one leaf net are then put in a short run by 2-opt. The
order is cut into 15 chains of equal length for ``clk``, and chain 15 takes
the ``hclk`` flops. Where a chain would end on a synchronizer's first stage,
its last two flops swap places. The scan input and output keep their port
buffers, and only the nets behind them change. A chain can now start or end
anywhere in the die, up to about 300 um from its port, and the flops' outputs
carry new loads, so setup is repaired after the restitch and the global route
stage repairs slew and capacitance on every net.

The point of the order is hold. A link between two flops of one leaf net shares
the whole clock path up to the leaf buffer, so OCV on the tree cancels
(clock reconvergence pessimism removal) and the link meets hold at FF with the
flop's own clock-to-output delay. A link between flops of different gated
groups sees the variation on both branches below the root (a median of 24 ps
at FF over route_3's worst links, run hold_1), and needs a hold cell or two. Links between leaves of one parent cost little.

No lock-up latch is used. No chain mixes ``clk`` and ``hclk``, and within
``clk`` the gates are forced open by ``test_mode`` in shift, so every flop of a
chain takes the same edge through the tree. The skew between any two registers
(73 ps at most in sign-off) is far below the 10 ns shift period, so a link
across groups never fails setup, and its hold is repaired with hold cells
like any other path, in the functional mode. SDFH's SI hold arc has no
condition, so the functional mode times every scan input with scan_en held
at 0, and it gives the same check as shift does (run hold_1). A lock-up latch
(a latch on the launching flop's leaf clock, open while it is low) would take
the place of the one or two hold cells on each such link, so it saves no area.

Hold repair
-----------

Hold is repaired twice before routing, after the tree and at global route,
each time in the functional mode at SS and FF with a margin of 10 ps. The
margin covers the loss between the flow's estimate and sign-off, which was
8.6 ps at worst after the tree and 6.5 ps at global route on run route_3
(runs/hold_1.rst), and 7.2 and 7.6 ps on run route_10
(``scripts/hold_margins.py``), with about 1.6 ps more lost in the routing
after the repair at global route. Each repair first opens the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which the platform bars with every weak cell. An
``HB4xp67`` gives about 34 ps at FF in the area of 1.4 ``BUFx2``, which gives
13 ps. The first pass leaves some endpoints short of the margin (24 in run
route_10, the AFE sample registers among them), and a second pass with
``BUFx2`` only finishes them. Route_10 took 427 hold cells in all, 401 of
them delay cells, against 3,236 buffers in route_8.

Size
----

``FIR_TAPS`` in ``rdc_pkg`` is the sizing parameter, allowed from 6 to 10. The
block is built with 6, the smallest count allowed. At 6 taps the synthesized
netlist of run route_3 has 70,900 standard cells (8,351 um2), and placement,
clock tree and repair bring it to 86,761. A trial synthesis at 8 taps gave
75,376 cells, so a tap costs about 2,240 cells (units_2 in runs/). At that rate
the block would still hold about 57,500 cells without its FIR, so no allowed tap
count comes near the 50,000 that the requirements name. The first estimate of 40,000 cells
and the first synthesis at 8 taps (68,593 cells, older RTL) stand in the runs
table.

The table splits the route_3 netlist by unit (units_1 in runs/). Flops are
counted by name. Every other cell is counted in the unit of the nearest flop
that it feeds, so the logic in front of a unit's registers belongs to that unit.
Expected flops follow from the word widths above. A synthesis that keeps every
module gives 97,728 cells, 38% more than the flat netlist, because every module
is optimized and mapped on its own and nothing is shared or trimmed across its
ports, so it serves only as a cross-check.

======================= ================================================ ======== ======== ======= ======
unit                    arithmetic and storage                           flops    flops    cells   share
                                                                         expected found
======================= ================================================ ======== ======== ======= ======
AFE registers           input block, two previous blocks, AFE codes      87       83       151     0.2%
interpolators (4)       16 products of 6 by 8 bits, 4 four-input sums,   396      332      4,116   5.8%
                        window select, phase copies
FIR                     24 products of 8 by 10 bits, 4 adder trees of    624      626      15,499  21.9%
                        6, window and its delayed copy
FIR LMS                 24 products of 5 by 8 bits, 6 four-input sums,   606      606      13,747  19.4%
                        6 accumulators of 22 bits with shift
slicer                  12 target products, per lane 4 threshold and 3   393      371      6,634   9.4%
                        bin compares and 8 error subtractions
table engines (16)      per table a 16-of-64 field select, 5 forwarding  2,544    2,331    16,441  23.2%
                        compares, 3 saturating 17-bit updates
output adders (4)       per lane 3 adders of 17 to 18 bits,              572      547      2,592   3.7%
                        saturation, error sign
timing loop             5 products of 13 by 5 bits, 2 of 19 by 8 bits,   206      205      6,403   9.0%
                        integrator, phase accumulator
gain loop               2 four-input sums, 2 products of 16 by 8 bits,   94       96       2,254   3.2%
                        2 accumulators
AHB slave               holding registers, response                      \-       99       296     0.4%
registers               control registers, 16-to-1 table read mux of     \-       211      2,732   3.9%
                        64 bits
synchronizers           2 request and acknowledge, 2 reset               8        8        18      0.0%
total                                                                             5,515    70,883
======================= ================================================ ======== ======== ======= ======

The 17 cells left over are one tie cell and the 16 buffers of the scan outputs,
which stay tied low until the flow inserts the chains. The interpolators hold
fewer flops than expected because each phase copy keeps its coefficients in the
bits that their ranges need. The table engines hold 213 flops fewer than
expected because synthesis merges the ownership, write, entry and bin registers
that several tables compute alike. The slicer and the table engines compute
every candidate result and then select one (8 error subtractions per lane, 3
updates per table). That keeps the select off the critical path, and at about
100 cells for each extra adder it costs an estimated 6,000 cells over a single
subtraction or update each.

Floorplan
---------

Data flows west to east. The outline is 1.6:1 with the long side east-west, at
50% starting utilization of cells and macros.

- The west band, about 51 um wide and full height, holds the AFE registers at the
  pins, the interpolators and the phase register copies, with the AHB slave in
  the north-west corner.
- Two macro rows of eight are flush with the north and south core edges and end
  16 um short of the east edge. Lanes 0 and 1 are in the south row and lanes 2
  and 3 in the north row.
- In each row, the two tables of a pair of one lane face each other across a
  16 um channel, which holds the pair's ``rdc_vtable`` logic and taps. Pairs
  abut back to back. South-row macros are flipped so that their pins face the
  middle band.
- The middle band, about 68 um high, holds the FIR, the LMS, the slicer and the
  decision bus, and the loop filter.
- The east band, 16 um wide, holds the output adders and detector registers at
  the pins, and the timing detector.

A row is 4 x (2 x 8.36 + 16) = 131 um. The decision bus and the corrections run
in the middle band and the channel mouths, so no signal needs to cross a macro,
where only M5 to M7 are free. The AHB pins sit on the north edge west of the
north row, and the scan pins on the south edge west of the south row.

Power grid
----------

M1 and M2 carry the follow-pin rails. VDD and VSS strap pairs run vertically on
M7 and horizontally on M6, with via stacks from M2 to M7 at every M7 crossing.
M5 carries no straps. The M7 straps are 0.416 um wide, and each rail has one
every 8.192 um (a quarter of the macro pair pitch on the track grid), placed so
that a VDD and a VSS strap cross every macro. Over a macro, the M7 straps drop
stacks to its M4 supply pins, and each strap is drawn a second time 1.024 um
(16 M7 pitches) nearer the macro's centre with its own stacks. An M6 bar joins
each stack to its copy. The straps take at most 20% of the tracks of M6 and of
M7. The M5 landings of the stacks must stay within 0.48 um and must not be an
even multiple of 24 nm (M5.W.2, M5.W.3), which bounds the strap width at
0.416 um and sets the cut pitch of the macro stacks to 80 nm.

Supplies enter at M7 feed points on every full-length strap of both rails. The
rows of feeds divide the distance between the macro rows' centres into equal
steps nearest 20 um, 19.24 um in this outline, so the feeds form a regular array
of 4.096 by 19.24 um, and two rows cross each macro row, 9.62 um either side of
its centre. The second straps over the macros take no feed. Each feed is a 0.73 um stretch of strap. The static
drop limit is 3% of the supply per rail (21 mV at the 0.70 V typical corner).
Sign-off takes each macro at its Liberty power (5.5 mW at 1 GHz) plus 2 mW, so
7.5 mW, and the 16 macros draw 120 of the block's 135 mW. We budget 12 mV in the
mesh, 6 mV in vias and rails and keep 3 mV.

The table current sets the grid over the macros. With one strap pair over each
macro and every second strap fed, the drop reached 26% (run signoff_2), because
the straps over the macros had no feed of their own and carried each macro's
10.7 mA from their neighbours. The grid record in runs/ gives the steps that led
to the grid above.

Timing budget
-------------

At SS one stage has 1000 ps less 30 ps of uncertainty, about 45 ps of OCV and
about 80 ps of clock to Q and setup, so about 845 ps of logic and wire. The
widest stages are the FIR product (8 by 10 bits), the slicer chain and the output
sum with its wire of up to 150 um from the channels to the east edge. That is why
edge 8 pre-adds each pair's entries and the error sign moves to edge 10. The AFE
stages have about 290 ps from pin to flop and from flop to pin, and the detector
outputs about 490 ps.

The macro clock pins hang earlier in the ``clk`` tree than the flops, at least
40 ps early at FF in the flow's estimate, with about 95 ps aimed at at SS
(section Clock trees). The 50 ps hold on 142 inputs of 16 macros is then met
with few delay cells, and the read path gets the time back. The repair after
the tree fails unless every macro input meets hold at FF, and sign-off times
the same inputs on the extracted layout.
