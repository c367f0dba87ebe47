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
   * - ``target_inverted,loop_saturation``
     - Timing loop with the target ``g = [-1 -2 -1]``, and the loop's step held at its lower limit by the largest gains.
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

Open items
----------

Four branches of ``rdc_timing_loop`` are not reached by any run. Each needs a
test of its own:

- the upper and lower limits of the integrator, which need the loop error to
  keep one sign over many slots,
- the upper limit of the step (+4095), which the channels here never drive,
- the hold of the phase accumulator at 16383 while a skip is pending, which needs
  a host write to ``PHASE`` in one of the eight cycles after a slip.
