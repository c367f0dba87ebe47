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
   * - ``registers,linear_reset``
     - The register map as the model sees it, and streaming from reset with ``table_en`` at 0 and no preload.
     - design review, case 9
   * - ``table_preload,forwarding``
     - Preload and read-back of all 16 tables, tables kept through a core reset, and one entry updated in almost every cycle.
     - design review, cases 3 and 9, specification, Table correction and its update
   * - ``target_inverted,loop_saturation,integrator_limit``
     - Timing loop with the target ``g = [-1 -2 -1]``, the loop's step held at its lower limit by the largest gains, and the integrator wound into its lower limit of -2^23 with the phase held at -96.
     - design review, case 5, specification, Timing loop
   * - ``slip,slow_clock``
     - Slips at +300 ppm, three of them in ``afe_valid`` gaps, and the phase at -96 with ``slow_clock`` set, read and cleared at -300 ppm.
     - design review, cases 2, 14 and 15
   * - ``gain_offset``
     - Gain and offset acquisition and a step in both.
     - design review, case 1
   * - ``longrun``
     - 66,000 cycles with every loop on, after which the pre-cursor and the main tap read back at their reset values.
     - design review, cases 1 and 13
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

The ``integrator_limit`` case was run once on a copy of the RTL whose
integrator wraps instead of holding at -2^23. It failed with 202 mismatching
outputs, the first on stream line 1373, while ``target_inverted`` and
``loop_saturation`` still passed on that copy.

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
outputs in the same cycles.

- ``rst_n`` alone for 32 cycles in mid-traffic, with blocks offered through the
  reset. The stimulus starts at the third ``clk`` edge after the release, and an
  extra block at the second edge must not be accepted. Registers read their
  reset values and preloaded table entries are kept.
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

Checks in every run
-------------------

Once the power-up reset has acted, every run checks:

- from the third ``clk`` edge after ``rst_n`` falls until a block accepted after
  the release can reach the outputs, ``det_valid`` is low, ``det_sample`` and
  ``det_bit`` are 0 and the codes are 128 and 0,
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

The sign-off mutant check of run ``signoff_3`` left three survivors. We looked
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

*Lower limit of the step.* ``y_lin`` lies within -2048 .. 2047 and S within -12
.. 12, since S is a signed sum of the three 3-bit target taps. Each of the eight
products that make up ``z`` is therefore at most 24,576 in size, and
``|z| <= 196,608``. With ``tl_kp`` at most 255 and ``I`` at -2^23 or above,
the unclipped step is at least (-196,608 * 255 - 2^23) / 256 = -228,608, which
is 33,536 above -2^18. For comparison, the ``integrator_limit`` case holds the
integrator at -2^23 for 236 slots, and its lowest unclipped step is -33,092
(from the header of the generated case).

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

Open items
----------

Three branches of ``rdc_timing_loop`` are not reached by any run. Each needs a
test of its own:

- the upper limit of the integrator, which needs the loop error to keep one
  sign over many slots (the ``integrator_limit`` case does this for the lower
  limit only, with the phase held at -96),
- the upper limit of the step (+4095), which the channels here never drive,
- the hold of the phase accumulator at 16383 while a skip is pending, which needs
  a host write to ``PHASE`` in one of the eight cycles after a slip.
