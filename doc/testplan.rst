Alewife-RDC testbench plan
==========================

The testbench ``tb/alewife_rdc_tb.sv`` drives ``alewife_rdc`` at its ports only.
``clk`` runs at the period given by ``+period_ns`` and ``hclk`` at 4.0 ns with a
0.37 ns phase offset, so that no edges of the two clocks meet. Each run is
selected by ``+test``. A case run replays the reference model's test cases in
``tests/cases`` (one name, or several separated by commas) and compares every
output of every ``clk`` cycle with the model. The other runs are directed tests
whose expected values come from the interface specification.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - run (``+test=``)
     - covers
     - rule or review case
   * - ``workload``
     - The sustained workload at the nominal rate, every output and both codes against the model, and ``FIGURE samples_per_cycle`` over the longest stream, from its first to its last ``det_valid``.
     - verification, Cases
   * - ``latency``
     - ``latency_loop`` and ``latency_ref`` against the model, then ``latency_ref`` once more with the perturbed sample moved by 24 LSB, which gives the first output that sample reaches. The figure is the first output that differs between the two cases, less that forward latency, printed as ``FIGURE loop_latency_cycles``.
     - specification, Timing loop (Latency), design review, case 4
   * - ``registers,linear_reset,fir_adapt,startup_nonlinear_a,startup_nonlinear_b``
     - The register map as the model sees it, streaming from reset with ``table_en`` at 0 and no preload, and every FIR tap adapting and then frozen, with the coefficients read back after each phase. Then the first 8 of 16 start-ups from reset with no register written on the non-linear readback at AFE gain 0.85 and offset +0.9 LSB.
     - design review, case 9, specification, Linear FIR and its LMS, Limitations of the loops
   * - ``table_preload,forwarding,coefficient_write,offset_small_step``
     - Preload and read-back of all 16 tables, tables kept through a core reset, and one entry updated in almost every cycle. Then tap 0 written far from its settled value during lock, and the smallest gain and offset steps from reset.
     - design review, cases 3, 9, 37 and 39, specification, Table correction and its update, Linear FIR and its LMS, Gain and offset loops
   * - ``target_inverted,target_scaled,lms_error_limits,loop_saturation,integrator_limit,startup_nonlinear_c,fir_open_post121``
     - Timing loop with the target ``g = [-1 -2 -1]``, the target ``A = 48``, the target ``[3 2 1]`` at ``A = 128`` with every tap adapting, whose erasure limit of 384 lets the LMS error reach both 5-bit limits, the step clipped at -4096 by ``tl_kp = 255`` alone, and the integrator wound into its upper limit of 2^23 - 1 through slips with the step at +4095. Then a ``PHASE`` write clears the integrator, the phase is held at -96 and the loop brings it back there from +63. Then start-ups 9 to 12 of the non-linear readback, and every FIR tap opened after lock on the post-cursor channel at +500 ppm.
     - design review, case 5, specification, Timing loop, Slicer, Linear FIR and its LMS
   * - ``slip,slow_clock,lock_mild,lock_mild_frozen``
     - Slips at +300 ppm, three of them in ``afe_valid`` gaps, and the phase at -96 with ``slow_clock`` set, read and cleared at -300 ppm. Then 40,000 cycles from reset on the bench channel at +300 and at +500 ppm, with the FIR adapting and with it frozen after 4,000 cycles, in which no bit may be lost or doubled.
     - design review, cases 2, 14 and 15, specification, Timing loop (Skips), Limitations of the loops
   * - ``gain_offset,main_tap_clamp,startup_nonlinear_d,fir_open``
     - Gain and offset acquisition and a step in both. Then the main tap and its pre-cursor adapting at ``fir_mu = 5``, with the main tap held at its upper limit against its leak and released again 40 times, and every coefficient read back after each round. Then start-ups 13 to 16 of the non-linear readback, and every FIR tap opened after lock on the partial-response channel at 0 and +300 ppm, 40,000 cycles each.
     - design review, case 1, specification, Linear FIR and its LMS, Limitations of the loops
   * - ``longrun,lock_post121,lock_post121_frozen``
     - 66,000 cycles with every loop on, after which the pre-cursor and the main tap read back at their reset values. Then the same tracking runs as on the bench channel, on a ``[1 2 1]`` channel with a post-cursor of half a level that the FIR equalizes.
     - design review, cases 1 and 13, specification, Timing loop, Linear FIR and its LMS
   * - ``signal_free,startup_errors,fir_drift,startup_tanh``
     - Lock on the partial-response channel. Pull-in after random ADC samples and a ``PHASE`` write, 16 start-ups from reset with AFE gain and offset errors at +300 ppm, and 80,000 cycles with the FIR adapting under its reset mask and every loop on. Then 4 start-ups from reset on tanh transitions at AFE gain 0.85 and offset +0.9 LSB. The generator writes these cases only from a model that stays in lock on them (verification, Cases).
     - specification, Timing loop, Linear FIR and its LMS, Why the loops use different errors, Limitations of the loops
   * - ``ahb``
     - AHB map, protocol and table ownership, described below.
     - interface, AHB-Lite slave, Address map, Registers, Tables and ownership, design review, case 3
   * - ``saturation``
     - The upper and lower limits of the FIR accumulators and of the VGA and offset accumulators, described below.
     - interface, Tables and ownership (saturations), specification, Linear FIR and its LMS, Gain and offset loops
   * - ``resets``
     - Each reset alone and both together, described below.
     - interface, Resets, specification, Clocks and resets, design review, cases 6, 7, 8, 16, 17 and 18

The ``latency`` run takes the stream line of the perturbed sample from the
comment that the case generator writes at the top of ``latency_loop``
(``perturbed sample on stream line N``).

The ``integrator_limit`` case was run on a copy of the RTL whose integrator
wraps instead of holding at 2^23 - 1 (``signoff run --only design,bench`` on that
copy). It failed from stream line 2950 on (``det_sample[2]`` expected 204, seen
-220) until the run stopped at its failure limit, while ``target_inverted``,
``target_scaled`` and ``loop_saturation`` still passed on that copy, and so did
the other eleven runs.

The ``fir_adapt`` case opens the adapt mask to every tap, so that the
pre-cursor and the main tap adapt as well, with ``fir_mu = 2``. The timing loop
first pulls in for 1,000 cycles under the reset mask and is then frozen. Then
``w[1]`` is written to 40 so that the pre-cursor has to move, and the case
streams 1,500 cycles with ``afe_valid`` gaps, freezes the LMS for 1,000 cycles
and adapts again for 500 cycles at ``fir_mu = 5``, reading every ``FIR_COEF``
after each phase. The phase is held while every tap adapts, and the
``fir_open`` cases adapt every tap with the loop on. The ``target_scaled`` case sets
``A = 48``, so that every threshold of the slicer's ``g0 >= 0`` compare has
bit 4 set (the thresholds are +-48 and +-144). With the reset target the
thresholds are multiples of 64, and the inverted target takes the other
compare.

The ``ahb`` run finds ``FIR_TAPS`` as the first ``FIR_COEF`` offset that answers
ERROR, then checks the reset value of every register and the codes on the ports,
writes four patterns to every register and reads them back (``STATUS`` write 1
to clear, the ``PHASE`` clamp to -96 .. +63, the codes on the ports after a host
write) and reads every register after each one. Unlisted offsets, ``0x1000`` to
``0x1FFF``, ``0x4000`` and above, sizes other than a word and unaligned
addresses answer ERROR and change nothing. IDLE and BUSY get a zero-wait OKAY, a
transfer with ``hsel`` low or ``hready`` held low by another slave is not taken,
and pipelined transfers (write then read of one register, an ERROR beat followed
by a valid one, INCR4 with a BUSY cycle, an INCR read of the whole block) end
with the right data. Table halves are written and read in every table at entries
one address bit apart, and with ``table_en`` at 1 table transfers answer ERROR and
leave the entries as they were.

The ownership test in the ``ahb`` run needs no model. With the FIR and the loops
frozen, a constant block of +20 gives ``y_lin = 320``, entry 63 and bin 3 in all
16 tables in every cycle. The entry is preloaded with 1600 and ``table_mu`` is
16, so an owning slot ``j`` must give ``y = 420 - max(0, j - 2)`` (every update
of slots at least 3 cycles older, through both forwarding paths), the owning
slots must be contiguous, and after ``table_en`` falls each table must hold
``1600 - 16 N`` for ``N`` owning slots, with bin 2, the other half and the next
entry unchanged.

The ``saturation`` run needs no model either. ``FIR_COEF[2]`` is written to 0,
the adapt mask to tap 0 alone, ``fir_mu`` to 0 and both gain steps to 255. A
constant block of +31 gives ``u = 124`` in every lane, so ``y_lin`` depends on
``w[0]`` alone and the error keeps its sign in every slot. Each phase streams 8
blocks with every loop frozen, so that the histories hold the block, then 40
blocks with its loops on. Every output and both codes are checked in every cycle,
and the limits are read back at the end.

================= ======== ===== ============== ======= ======= ================ ============
phase             ``w[0]`` A     loops on       y_lin   d       outputs          codes
================= ======== ===== ============== ======= ======= ================ ============
upper limits      511      255   FIR, gain,     990     1020    511, bits 1111   255 and 31
                                 offset
FIR lower limit   -512     255   FIR            -992    -1020   -512, bits 0000  255 and 31
code lower limits 511      64    gain, offset   990     256     511, bits 1111   0 and -32
================= ======== ===== ============== ======= ======= ================ ============

The ``resets`` run records the outputs of a fixed 200-block stimulus after the
power-up reset and replays it after the resets below. It must give the same
outputs in the same cycles, and both codes must match the reference in every
``clk`` cycle of the stimulus, from the reset values before the first step on.

- ``rst_n`` alone for 32 cycles in mid-traffic, with blocks offered through the
  reset and the gain and offset loops stepping (``GAIN_MU`` at ``0x6060``, the
  codes must change in at least 10 of the 60 cycles before the reset). The
  stimulus starts at the third ``clk`` edge after the release, and an extra
  block at the second edge must not be accepted. Registers read their reset
  values and preloaded table entries are kept.
- ``rst_n`` with ``afe_valid`` low throughout, after traffic and host writes have
  moved the phase and both codes (design review, case 8). Transfers during the
  reset end with ERROR.
- The first transfer after ``rst_n`` (and after both resets): address phases
  sampled at the first and second ``hclk`` edge end with ERROR, the third is
  performed.
- ``rst_n``, and both resets, starting in every ``clk`` cycle from 3 cycles
  before a register write and a table write to 3 cycles after it ends. The
  register file reads its reset values, the table entry holds the old or the new
  value (the new one after OKAY), and its other half, the same entry in every
  other table and the entries one address bit away are unchanged.
- ``hresetn`` alone for 2 cycles, starting in every ``hclk`` cycle of the same
  two writes. A write in the first cycle with ``hresetn`` high is performed, the
  target holds the old or the new value, and nothing else changes.
- ``hresetn`` pulsed while the stimulus streams; the outputs do not change.
- Each reset at its minimum length from random traffic (random blocks with gaps
  and random register writes, ``table_en`` set), ``rst_n`` twice, ``hresetn`` and
  both.
- ``rst_n`` in test mode, in mid-traffic after host writes to both codes. The
  outputs and codes take their reset values at the first ``clk`` edge, since the
  synchronizers are bypassed. Test mode ends while the synchronizers hold the
  reset, and S after the release must match the reference.

The cycle-by-cycle check of the codes was run once on a copy of the RTL whose
gain loop sets ``step_valid`` at reset instead of clearing it. The ``resets`` run
failed from the fourth edge after the mid-traffic release (``afe_vga_code`` 129
instead of 128), and so did three other runs.

Checks in every run
-------------------

Once the power-up reset has acted, every run checks:

- from the third ``clk`` edge after ``rst_n`` falls until a block accepted after
  the release can reach the outputs, ``det_valid`` is low, ``det_sample`` and
  ``det_bit`` are 0 and the codes are 128 and 0 (to the eleventh edge after
  the release, since the first block accepted reaches both at the twelfth),
- ``det_valid`` is high only nine edges after a cycle with ``afe_valid`` high,
- ``det_sample`` and ``det_bit`` hold while ``det_valid`` is low (assertion),
- the ERROR response has both of its cycles, and the slave is idle after an
  ``hclk`` edge with ``hresetn`` low (assertions),
- without a transfer in its data phase, and for IDLE and BUSY, the slave answers
  a zero-wait OKAY,
- a transfer whose address phase is sampled while the ``hclk`` copy of
  ``rst_n`` is asserted (third ``hclk`` edge after the fall to the second after
  the release), or that is still waiting then, ends with ERROR,
- no transfer waits more than 200 ``hclk`` cycles, and a watchdog ends the run
  after 2 ms of simulated time,
- no unknown value on ``det_valid``, ``det_sample``, ``det_bit``, the codes,
  ``hreadyout`` or ``hresp`` (this matters in four-state simulators only).

The design review's cases 10 and 12 are timing cases and are covered by the
placed and routed timing runs, case 11 by the cell count of the first synthesis,
not by the testbench.

Mutant survivors
----------------

The default draw of the sign-off mutant check has left the same three
survivors since run ``signoff_3``. We looked
for an access pattern or a stream that lets each of them change an output, and
found none, so they have no test of their own. The reasons are below. The check
sets aside a mutant that only adds RAM reads that no output uses, but only for
a macro with the pin names of fakeram, OpenRAM or the IHP RAMs.
``fakeregfile_64x64`` has pins of its own (``rclk``, ``ren_in``, ``raddr_in``,
``rdata_out``), so the check counts a change on them as a change at an output
and keeps the two table mutants. Its equivalence proof of the step mutant did
not finish within its time limit.

The draw with ``--seed 3`` left three more in the table engines and the output
stage, which the table lists as well: the enable of ``u_gate10`` in lane 1, lag
1, the reset of ``valid7`` in lane 0 and ``host_select`` in lane 3, lag 0. We
applied each of them by hand to a copy of the RTL and built the bench on it, and
every run passed, as on the unchanged RTL. They have no test of their own
either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no output can show it
   * - ``rdc_timing_loop``: ``step_wide[18]`` stuck at 1 in the lower limit of
       the step, ``step_wide < -4096``
     - The comparison changes only for a negative ``step_wide`` with bit 18
       clear, that is a value below -2^18 (-262,144). The step never gets
       there (see below). A positive ``step_wide`` is below 2^18 as well, so it
       stays positive with bit 18 set.
   * - ``rdc_vtable`` of any lane and lag (lane 2, lag 1 in ``signoff_3``,
       lane 3, lag 0 with ``--seed 3``): ``host_select`` stuck at 1 in
       ``host_select & host_read``
     - The table also reads ``host_entry`` when the host reads another table.
       Its read data then changes, but nothing takes it before the next read
       of its own. The argument below holds for every table alike.
   * - ``rdc_vtable`` of lane 1, lag 1: the enable of ``u_gate10`` stuck at 1
     - ``update10``, ``entry10`` and ``bin10`` load in every cycle, but every
       user reads them only while ``written10`` is 1, and then they hold what
       the original gate loaded.
   * - ``rdc_out`` of lane 0: ``valid7`` without its reset
     - A core reset of the specified length clears ``valid6`` at its first
       edge, so ``valid7`` is 0 from the second edge on, and ``valid8`` and
       ``det_valid`` are cleared at every edge.
   * - ``rdc_vtable`` of lane 2, lag 1: the macro's ``ren`` stuck at 1
     - The table reads in every cycle. Again only the read data changes, and
       both users take it in the cycle right after their own read.

*Lower limit of the step.* The survivor in ``rdc_timing_loop`` sets bit 18 of
the 23-bit ``step_wide`` in the compare with -4096. It changes the outcome only
for ``step_wide`` within -266,240 .. -262,145, where bit 18 is 0 and the forced
bit lifts the value above -4096. With ``tl_kp`` at most 255 and ``I`` at
-2^23 or above, that needs ``z`` of -230,276 or below. Each of the eight
products of ``z`` is at most 5,644 * 12 in size (``e_lin`` against a
reference level of at most 3,597, ``S`` within -12 .. 12), so the bound
``|z| <= 541,920`` that sets its 21 bits does not rule this out, and the
mutant is not proved harmless. The slicer ties ``e_lin`` to its own decision,
so the bound is far from what inputs give: on the model, two runs of 1,500
blocks of random full-scale samples (+31 and -32) for each of 125 targets at
``A = 255`` with ``w[2] = 511`` gave ``z`` of -23,024 at the lowest
(``python3 model/probe_loops.py detector_range``). No case brings
``step_wide`` below -2^18, and the mutant stays a survivor of the default
draw.

*Added table reads.* A read changes nothing but the macro's registered read
data, whether the macro keeps that data between reads or not. It has two users:

- the datapath registers the field of its bin at ``c+7`` only for a slot that
  read the table at ``c+6`` (``own6``),
- a host read registers the addressed half in ``TABLE_DATA``, one cycle after
  the host read pulse, from the table that ``host_rdata`` selects by address.

Each user therefore sees the data of its own read. An added read on the edge
where a user registers the data is too late to change what it registers. No
write can reach the entry between the read and its use, because a host access
waits in ``TABLE_WAIT`` until no update is in flight. A host access and a
datapath read cannot meet on one table either. A table transfer with
``table_en`` at 1 ends with ERROR before any pulse, the datapath reads only
while ``table_en`` is 1, and ``table_en`` changes only in the ``DECODE`` state
of a register write, which never overlaps a table access because ``rdc_regs``
serves one access at a time.

We also applied ``host_select`` stuck at 1 to every table at once on a copy of
the RTL, so that every host read reads all 16 macros. Every run of the bench
passed on it.

*Update registers loaded in every cycle.* ``u_gate10`` opens for ``write_next``,
and ``written10`` registers ``write_next`` at the same edge. In every cycle with
``written10`` at 1, ``update10``, ``entry10`` and ``bin10`` therefore hold the
same values with and without the extra loads. Their users all look at
``written10`` first:

- the forwarding at ``c+8`` and the match at ``c+10`` compare them only with
  ``written10`` set,
- ``update11``, ``entry11`` and ``bin11`` load from them only through
  ``u_gate11``, which opens for ``written10``,
- the macro's write port takes them only when no host write is in progress, and
  then with ``wen = written10``.

An extra load thus changes only the write address, data and mask pins of the
macro while its write enable is low, and the macro ignores them. A host read
returns the macro's contents, which only the unchanged writes can alter. In test
mode every gate is forced on, so the mutant changes nothing there either.
The check keeps the mutant because ``fakeregfile_64x64`` has pins of its own and
its equivalence proof did not finish.
On another copy of the RTL the enable of ``u_gate10`` was stuck at 1 in all 16
tables, and every run of the bench passed on it as well.

*Lost reset of ``valid7``.* ``rst_n`` low for its minimum of 32 ``clk`` cycles
holds the synchronized reset for at least 30 edges in a row, even when
``test_mode`` changes during it, because the bypass can only add reset edges
right after the fall or remove them right after the rise. The first reset edge
clears ``valid6``, ``valid8`` and ``det_valid`` and lets ``valid7`` take the old
``valid6``. The second clears ``valid8`` again and copies the cleared ``valid6``
into ``valid7``, so the stale bit never reaches ``det_valid``. A single reset
edge that the bypass adds right after the fall is followed by one edge out of
reset and then the held reset, which clears ``valid8`` and ``det_valid`` before
the stale bit gets through. The stale bit does open ``u_gate8`` once more, which
loads ``y_lin8``, ``d8``, ``decision8`` and both pair sums. ``det_sample`` and
``det_bit`` are cleared through ``u_gate9``, which the reset forces on, and load
again only for a valid slot, whose own values have replaced those registers by
then. ``d9`` takes the changed ``d8`` and reaches only ``error_sign``, which a
table uses only for an owning slot at ``c+10``, after that slot's own ``d9`` has
been loaded.

A reset of one edge does show the mutant. We drove ``rst_n`` low across exactly
one ``clk`` edge, in mid-traffic, once on the unchanged RTL and once on the
mutated copy. ``det_valid`` in the 16 edges after the pulse read
``1000000000011111`` on the unchanged RTL and ``1001000000011111`` on the copy,
where the fourth edge gives an output for a block that the reset had dropped.
The bench has no such run, because the interface specification sets no outcome
for a reset shorter than its minimum.

*Survivors of the seed-2 draw.* The mutant check drawn with ``--seed 2`` left
three survivors in the FIR LMS and the slicer. Two of them are now caught by
new cases. Each was also applied by hand to a copy of the RTL, built as the
sign-off bench builds it, and run through every bench run. With the new cases
the same draw on commit f310ae9 catches 29 of 30 mutants over all modules and
16 of 20 in control logic, against bars of 26 and 14.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - outcome
   * - 18, ``rdc_fir_lms``: ``sum_valid & ~fir_freeze`` inverted in the adapt
       enable of tap 1
     - Caught by ``fir_adapt``. The run ``registers,linear_reset,fir_adapt``
       fails from stream line 16 of the case on (``det_sample[3]`` expected
       -204, seen -205). The reset mask holds tap 1, so no earlier case let
       the pre-cursor adapt.
   * - 6, ``rdc_slicer``: bit 4 of ``threshold[i]`` stuck at 0 in the
       ``g0 >= 0`` compare
     - Caught by ``target_scaled``. The run
       ``target_inverted,target_scaled,loop_saturation,integrator_limit``
       fails from stream line 24 of the case on (``det_bit`` wrong in lanes 2
       and 3).
   * - 17, ``rdc_fir_lms``: bit 0 inverted in the constant -16 of the lower
       limit of the 5-bit LMS error
     - No output can show it, see below. Every run passes on the copy.

*Lower limit of the LMS error.* Yosys reads the limit as the signed compare
``rounded < -16``, with the constant in 5 bits, which selects the value -16.
With bit 0 inverted the constant is -15, so the compare changes only for a rounded error
of exactly -16. The mutant then takes the limit value -16, and the design takes
the low five bits of -16, which are -16 as well. The check did not prove this
within its time limit and kept the mutant. The limit itself is reached while the
LMS adapts: a copy of the RTL whose limit value is -15 instead of -16 fails the
runs ``workload``, ``registers,linear_reset,fir_adapt``, ``slip,slow_clock`` and
``gain_offset``.

The same draw left four survivors in control logic. The
sign-off bench was built by hand against a copy of the RTL with each of them
applied (one copy, the mutant chosen by a plusarg), and every run passed on
each of them, as on the unmodified RTL. Two of them only add table reads, for
the reasons above. One needs a reset shorter than the minimum, and the last
changes the length of ``ack`` in one case only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no output can show it
   * - ``rdc_vtable`` of lane 3, lag 2: ``host_read_here`` stuck at 1 in
       ``datapath_read | host_read_here``, so the macro's ``ren`` is stuck at 1
     - The same change as in lane 2, lag 1. The argument above uses nothing of
       a lane or lag. This table's read data reaches only its own ``field7``
       register, clocked for ``own6``, and ``host_rdata``, selected by
       ``host_table`` (14 here). Both tables also take the same window,
       decision bits 9 to 4.
   * - ``rdc_regs``: the value ``~access_write`` of ``host_read`` in
       ``TABLE_WAIT`` stuck at 1
     - A host table write also sends a read pulse to the addressed table, at
       the edge of its write. The macro returns the old word, the write goes to
       ``RESPOND`` without ``TABLE_DATA``, and the datapath does not read while
       ``table_en`` is 0, so the data is replaced by the next read of its own.
   * - ``rdc_gain_loop``: the reset of ``step_valid`` lost, so it takes
       ``error_valid`` through a reset
     - ``error_valid`` is 0 from the first reset edge, ``step_valid`` from the
       second, and both accumulators give the reset priority at both edges.
       ``rst_n`` must stay low for 32 cycles, and the bypass of test mode
       passes it straight through, so the synchronized reset lasts far more
       than two edges. Only a reset of one ``clk`` edge in mid-traffic would
       show the mutant. The ``resets`` run compares the codes in every cycle
       after a mid-traffic reset with both loops stepping, and it passes on
       this mutant, as expected.
   * - ``rdc_regs``: bit 1 of ``ack_hold - 1`` inverted, so the hold counts
       7, 4, 1, 2, 3, 0 and ``ack`` is high for at least 6 cycles, not 8
     - See below.

*The acknowledge hold.* In an access that is not cut, ``ack`` falls only when
``req`` has fallen in ``clk``. The slave drops ``req`` after ``ack`` has passed
both ``hclk`` flops, more than 8 ns after it rose, and the core sees the fall
through its own two flops, so ``ack`` falls 11 ``clk`` edges after it rose at
the earliest. The hold alone would let it fall after 8 (6 with the mutant), so
it never decides the fall. It matters only when a fabric reset has dropped
``req`` before the core answered. ``ack`` then lasts 8 cycles (6 with the
mutant), and the slave must see it to clear ``pending``, or it would never
start another core access. The counter stretches ``ack`` over two ``hclk``
periods for this case. At the specification's clocks (1.0 and 4.0 ns), the 6 ns
of the mutant still span an ``hclk`` edge with 2 ns to spare, so the slave sees
it as well. Only the fall of ``ack`` comes two cycles earlier, and with it the
next core access, by one ``hclk`` cycle at most. That is a change in the number
of wait states, which the interface leaves free. By the same count, an ``hclk``
period above 6 ns could miss the mutant's ``ack`` and leave the slave waiting.
That is outside the specification, and the bench runs ``hclk`` at 4.0 ns only,
so no run tries it.

*Table wait.* The coverage exclusion of the waiting arm of ``TABLE_WAIT`` does
not rest on the length of the hold either. The next access after the write that
clears ``table_en`` needs ``ack`` to rise, pass into ``hclk``, and fall and pass
into ``hclk`` again, then a new ``req`` to pass into ``clk``. That takes more
than 20 ``clk`` cycles with or without a fabric reset (counted with the
mutant's 6-cycle ``ack``), and the updates in flight drain within five.

*Survivors of the seed-3 draw in the FIR LMS.* ``signoff run --only mutants
--seed 3`` also left three survivors in ``rdc_fir_lms``, and all of them sit in the two taps that the reset mask
holds. No case let tap 1 or tap 2 adapt, so their accumulators never moved.
The draw names only the expression for the two product mutants. The mutated
netlist that the check writes shows which cell each one changes: the product of
lane 1, tap 2 for mutant 20 and that of lane 0, tap 1 for mutant 22. The
``main_tap_clamp`` case in the ``gain_offset,main_tap_clamp`` run answers all
three. Each was applied by hand to a scratch copy of the RTL, and that run then
failed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - mutant
     - why the other cases miss it
     - ``main_tap_clamp`` on the copy
   * - 18: upper limit of tap 2's accumulator at ``0x1FFFEF`` in place of
       ``0x1FFFFF``
     - The coefficient still reads 511. The 16 LSB lost at the limit stay in
       the accumulator after it leaves, and the coefficient is one lower only
       while the true accumulator lies within 16 above a multiple of 4096.
     - 36 mismatching outputs, the first on stream line 455, the last on 7475
   * - 20: bit 2 of ``u`` stuck at 0 in the LMS product of lane 1, tap 2
     - The product only feeds tap 2's step.
     - mismatches from stream line 48 on, until the run stops at 201 failures
   * - 22: bit 7 of the LMS product of lane 0, tap 1 stuck at 0
     - The product only feeds tap 1's step.
     - mismatches from stream line 20 on, until the run stops at 201 failures

Mutant 18 needs ``fir_mu`` of 2 or less. With phase 0 every ``u`` is a multiple
of 4, so with ``fir_mu = 3`` every step is a multiple of 32 and the accumulator
stays at 31 modulo 32 after the limit. It then never comes within 16 above a
multiple of 4096, and the lost bits never reach a coefficient.

With the case in place, the seed-3 draw catches 29 of its 30 general mutants
(26 before) and 18 of the 20 in control logic, unchanged. Mutants 18, 20 and 22
are caught in the ``gain_offset,main_tap_clamp`` run. The draw's other three
survivors (13, 95 and 100, a clock-gate enable, a lost reset of ``valid7`` in
``rdc_out`` and a ``host_select`` of lane 3, lag 0) are argued with those of the
default draw above.

Open items
----------

Two branches of ``rdc_timing_loop`` are not reached by any run (``signoff run
--only coverage`` of the sign-off run of route_14). Each needs a test of its own:

- the lower limit of the integrator (-2^23), for which no stimulus has been
  found (verification, Changes after the RTL freeze),
- the hold of the phase accumulator at 16383 while a skip is pending, which needs
  a host write to ``PHASE`` in one of the eight cycles after a slip.

No case brings the phase accumulator to 16383 with a skip pending (counted on
the model over every case that ``make cases`` writes), so no run reaches the
integrator's hold at that limit either, and a fault in it would go unseen. The
model's own test ``test_integrator_holds_at_upper_limit_with_skip_pending``
checks the hold on the model alone.

The four ``lock_`` cases still allow single wrong decisions (at most 1% in
any 1,000 outputs), although none of their runs has one now (from the headers
of the generated cases). The bench runs each case at 6 taps only, and
``coefficient_write``, ``offset_small_step`` and ``lms_error_limits`` have no
10-tap run in the model's tests. No case holds the phase at -96 with every
decision right (design review, case 38); the probe ``parked`` shows it on the
model only.
