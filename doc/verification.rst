Alewife-RDC verification
========================

The testbench drives ``alewife_rdc`` from test cases that the reference model
writes, and compares every detector output and both AFE codes with the model,
cycle by cycle. Directed tests in the testbench cover what the model does not
describe cycle by cycle: the resets, the AHB protocol and the crossing.

Test-case files
---------------

``model/gen_cases.py`` writes each case into ``tests/cases/`` as two files read
with ``$readmemh``, each beginning with a comment line that names its generator.
A case builds for the ``FIR_TAPS`` of the RTL package, which the model reads
from there.

``NAME.script.hex`` holds one 60-bit record per line:

========= ======== ==========================================================
bits      field    meaning
========= ======== ==========================================================
59:56     op       0 END, 1 RESET, 2 STREAM, 3 WRITE, 4 READ, 5 TAPS
55:52     hsize    of the transfer
51:48     hresp    expected response, 0 OKAY, 1 ERROR
47:32     haddr    of the transfer
31:0      data     WRITE: ``hwdata``. READ: expected ``hrdata`` (0 with ERROR).
                   STREAM: number of stream lines. TAPS: ``FIR_TAPS`` of the case
========= ======== ==========================================================

RESET holds ``rst_n`` low for at least its minimum length with ``afe_valid`` low,
then waits until blocks are accepted. WRITE and READ are single AHB-Lite
transfers, each finished before the next step. STREAM ``n`` takes the next ``n``
stream lines. The inputs of line ``i`` are sampled at the ``i``-th ``clk`` edge
of the stream, and the outputs after that edge must equal the line's expected
values. Every stream ends with ``afe_valid`` low long enough for the pipeline to
drain, so between streams the outputs are static and ``afe_valid`` may stay low
for any number of cycles.

``NAME.stream.hex`` holds one 92-bit line per ``clk`` cycle:

========= =================================
bits      field
========= =================================
91:88     ``afe_valid``
87:64     ``afe_sample``
63:60     ``det_valid``
59:20     ``det_sample``
19:16     ``det_bit``
15:8      ``afe_vga_code``
7:0       ``afe_offset_code`` (bits 5:0)
========= =================================

Cases
-----

All testbench runs together must finish in 40 seconds, and the testbench reads
at most 131,072 stream lines of a case. The longest case, ``startup_errors``,
has 128,512 (``make cases``). With the cases below, the twelve runs took 21.0 s
of processor time together (``make bench`` at commit 71b72b7, figure
``rtl_simulation_s``, beside a layout run), against 14.3 s for release 1.2's
cases.

======================== ==============================================================
case                     contents
======================== ==============================================================
``registers``            reset value, write and read-back of every register, ERROR
                         responses
``linear_reset``         streaming from reset with ``table_en`` at 0 and no preload
``fir_adapt``            1,000 cycles of pull-in under the reset mask, then the phase
                         held and every FIR tap adapting (``fir_mu = 2``, ``w[1]``
                         written to 40), then frozen, then adapting again at
                         ``fir_mu = 5``, with ``FIR_COEF`` read after each phase
``table_preload``        preload and read-back of all 16 tables, a short stream with
                         the tables on, a core reset, and the tables read back kept
``forwarding``           long runs of equal decisions, so one entry is updated in
                         almost every cycle (forwarding at ``c+8`` and ``c+10``, and
                         saturation of the entries and the output)
``target_inverted``      timing loop with the target ``g = [-1 -2 -1]``
``target_scaled``        the target ``A = 48``, whose slicer thresholds (+-48, +-144)
                         are not multiples of 32
``lms_error_limits``     the target ``[3 2 1]`` at ``A = 128`` with every tap adapting
                         and the timing loop frozen, whose erasure limit of 384 lets
                         the LMS error reach both of its 5-bit limits
``coefficient_write``    ``FIR_COEF[0] = -128`` written after 4,000 cycles of lock on the
                         partial-response channel at +300 ppm, then 30,000 cycles
``offset_small_step``    ``GAIN_MU = 0x0101`` from reset on tanh transitions at AFE gain
                         0.85 and +0.9 LSB, 40,000 cycles
``loop_saturation``      ``tl_kp = 255`` on a channel near the top of the ADC range at
                         -100 ppm, so that ``z * tl_kp`` alone clips the step at -4096
``integrator_limit``     the target ``[1 -2 1]``, which turns the detector's sign, at
                         +500 ppm with ``tl_kp = 4`` and ``tl_ki = 255``, so that the
                         phase runs upwards through slip after slip and the integrator
                         reaches 2^23 - 1 with the step clipped at +4095. Then a
                         ``PHASE`` write that clears the integrator, the reset target,
                         which holds the phase at -96, and a write of ``PHASE = +63``
                         from which the loop brings the phase back
``slip``                 +300 ppm on the bench channel with ``tl_kp = 48``,
                         ``tl_ki = 8`` and ``afe_valid`` gaps, the FIR frozen after
                         4,000 cycles, seven slips, three of them inside a gap
``slow_clock``           -300 ppm: the phase reaches -96 and ``slow_clock`` is set,
                         read, cleared and read again
``gain_offset``          gain and offset error, acquisition, and a step in both
``main_tap_clamp``       taps 1 and 2 adapting at ``fir_mu = 5`` on a [1 2 1] channel
                         at half the target scale, in rounds that hold the main tap at
                         its upper limit against its leak and release it
``latency_loop``         the loop-latency stimulus with ``tl_kp = 255``: random samples
                         within +-3 LSB at ``P = 32`` with tap 0 as the only FIR tap,
                         which keep the decisions alternating and ``z`` at 0, and one
                         sample 12 LSB lower that flips one decision in its own slot
``latency_ref``          the same stimulus with ``tl_kp = tl_ki = 0``
``workload``             sustained workload at the nominal rate, tables preloaded and
                         on, all loops on (the FIR is frozen after training)
``longrun``              66,000 cycles with noise and all loops on
``signal_free``          three rounds of random ADC samples with the timing loop on
                         (``CTRL = 0x32``), each followed by ``PHASE = 0``, a clear of
                         ``slow_clock`` and 10,000 cycles of the channel at +100 to
                         +500 ppm, with a core reset before the third round only
``startup_errors``       16 start-ups from reset at +300 ppm, channel phase -0.5,
                         -0.45, 0 and +0.8 bit, AFE gain 0.85 with +0.9 LSB of offset
                         (12) or 1.15 with -0.9 LSB (4), the FIR frozen after 3,000 of
                         8,000 cycles
``fir_drift``            80,000 cycles from reset with no register written, the FIR
                         adapting under its reset mask, ``PHASE`` and ``FIR_COEF`` read
                         every 20,000 cycles
``startup_tanh``         4 start-ups from reset on tanh transitions at +300 ppm,
                         channel phase -0.5, -0.45, 0 and +0.8 bit, AFE gain 0.85 with
                         +0.9 LSB of offset, the FIR frozen after 3,000 of 8,000 cycles
``lock_mild``            two runs from reset on the bench channel, +300 ppm at channel
                         phase -0.3 bit and +500 ppm at +0.5 bit, 40,000 cycles each
                         with no register written
``lock_mild_frozen``     the same runs with ``CTRL = 0x02`` after 4,000 cycles
``lock_post121``         the runs of ``lock_mild`` on the post-cursor channel
``lock_post121_frozen``  the runs of ``lock_mild_frozen`` on the post-cursor channel
``startup_nonlinear_a``  16 start-ups from reset with no register written, 20,000
to ``_d``                cycles each, on the non-linear readback at 0 ppm, channel
                         phase drawn from -0.1 to +0.25 bit, AFE gain 0.85 with +0.9
                         LSB of offset, four start-ups in each of the four cases
``fir_open``             two runs from reset on the partial-response channel with a
                         nominal AFE, 0 ppm at channel phase -0.3 bit and +300 ppm at
                         +0.5 bit: 4,000 cycles under the reset mask, then
                         ``FIR_MASK`` with every tap set and 40,000 cycles
``fir_open_post121``     the same on the post-cursor channel at +500 ppm and +0.1 bit
======================== ==============================================================

``signal_free``, ``startup_errors``, ``fir_drift`` and ``fir_open`` use the
partial-response channel (``PR121``, see Limitations of the loops in the
specification), with
channel gains of 0.85 to 1.15 and offsets within 1 LSB. ``startup_tanh`` uses
tanh transitions 1 bit wide, without shift or asymmetry, and 0.3 LSB rms noise
(``TANH``), and ``startup_nonlinear`` adds to it the transition shift,
asymmetry and quadratic term of the bench channel (``NONLINEAR_BENCH``). The
sixteen start-ups are four cases because the testbench reads at most 131,072
stream lines of a case. ``fir_open_post121`` uses the post-cursor channel
below with a nominal AFE. The ``lock_`` cases use the bench channel (``MILD``)
and the post-cursor channel
(``POST121``), which adds half a level at delay 3 to the partial-response pulse,
so that the pulse is ``[1 2 1 0.5]``. Both run at AFE gain 0.95 and offset
+0.5 LSB. The generator compares the model's decisions with the channel's bits
at one alignment, so a lost or doubled block counts as wrong, and it stops with
an error unless

- in ``slip``, no decision is wrong in the last 4,000 outputs and
  ``slow_clock`` is 0 at the end,
- in each round of ``signal_free``, no decision is wrong from the 3,000th
  output on, and at the end ``PHASE`` is not -96 and ``slow_clock`` reads 0,
- in each start-up of ``startup_errors``, no decision is wrong in the last
  2,000 outputs and ``PHASE`` is not -96 at the end,
- in ``fir_drift``, no decision is wrong from the 4,000th output on and the
  phase is never -96 after 4,000 cycles,
- in each start-up of ``startup_tanh``, no decision is wrong in the last 2,000
  outputs and the phase never reaches -96,
- in each run of a ``lock_`` case, at the alignment that fits outputs 4,000 to
  8,000 of the run best, no 1,000 of the last 8,000 outputs hold more than 1%
  wrong decisions, and ``slow_clock`` reads 0 at the end,
- in each start-up of ``startup_nonlinear``, no decision is wrong in the last
  2,000 outputs, and ``PHASE`` is not -96 and ``slow_clock`` reads 0 at the end,
- in ``lms_error_limits``, the rounded LMS error falls below -16 and above 15
  in lanes that are not erased,
- in ``coefficient_write``, no decision is wrong in the last 4,000 outputs and
  ``w[0]`` is within -64 .. 64 at the end,
- in ``offset_small_step``, the mean of ``y - d`` over the last 8,000
  decisions is within 4 (one offset code),
- in each run of ``fir_open`` and ``fir_open_post121``, no decision is wrong in
  outputs 2,000 to 4,000, none is wrong after the ``FIR_MASK`` write at the
  alignment found before it, the phase is never -96, ``slow_clock`` reads 0 at
  the end and the main tap stays within 224 .. 288 at every edge.

A lost or doubled bit leaves about half of the later decisions wrong. The bound
of 1% lets single wrong decisions from noise pass. The ``lock_`` runs have none
in their last 32,000 (from the headers of the generated cases).

The testbench then holds the RTL to the model in every cycle, and compares the
register reads that end each round, start-up and run as well.
``model/test_model.py`` runs ``startup_errors``, ``fir_drift``,
``startup_tanh``, the four ``lock_`` cases, ``startup_nonlinear``, ``fir_open``
and ``fir_open_post121`` at 10 taps with the same checks, because the RTL is
built with 6 and the testbench cannot run them there.

On the RTL of commit b97daa7, which has neither the integrator hold nor the
leakage, the run ``signal_free,startup_errors,fir_drift`` fails, and each case
run alone fails from its first mismatch on: ``signal_free`` on stream line 169
(``det_sample[3]`` expected 176, seen 192), ``startup_errors`` on line 139
(``det_sample[3]`` expected -151, seen -152) and ``fir_drift`` on line 85
(``det_sample[0]`` expected 133, seen 134). The last two differ first by the
leakage. The loss of lock itself shows when the generator runs with
``model/rdc_model.py`` of that commit: every round of ``signal_free`` ends at -96, 3 of the 16 start-ups end at
-96 (3 of 16 at 10 taps as well), and in ``fir_drift`` the phase reaches -96 in
cycle 46,486 (56,575 at 10 taps).

The generator stops on each of ``slip``, ``startup_tanh`` and the four
``lock_`` cases when it runs with ``model/rdc_model.py`` of commit d801a6f, whose timing
detector has no ``S (3 y_lin >>> 4)`` term and whose gain error is
``e_lin sgn(d_n)``. ``slip`` ends at -96 with ``slow_clock`` set and 31% of
the decisions in its last 4,000 outputs wrong. Every start-up of ``startup_tanh`` reaches -96 within 393
to 436 cycles and ends there with about 30% of the decisions in its last 2,000
outputs wrong. Every
run of the ``lock_`` cases loses a bit, with 15,923 to 16,072 of its last
32,000 decisions wrong, and 7 of the 8 runs end with ``slow_clock`` set. At 10
taps the same holds, except that the +300 ppm run of ``lock_post121_frozen``
keeps its bits, and that case stops on its +500 ppm run.

With ``model/rdc_model.py`` of commit ae935bc, whose detector has the bias
term and whose FIR neither erases nor leaks its main tap and pre-cursor, the
generator stops on ``startup_nonlinear`` and on both FIR cases. At 6 taps 9 of
the 16 start-ups fail, 5 of them ending at -96 with 206 to 2,060 of their last
8,000 decisions wrong and the others touching -96 with ``slow_clock`` set (8
fail at 10 taps, 5 at -96). In both ``fir_open`` runs the phase reaches -96
within about 11,000 cycles of the write, the main tap falls to 3 or 4 and
about 66,000 of the 160,000 decisions after the write are wrong, at 6 and at
10 taps. ``fir_open_post121`` also stops with the model of commit 2fd58ca,
which has every change of this release but the pre-cursor's leak: the
pre-cursor walks to -71 and 8,999 of 159,920 decisions are wrong after the
write (121 at 10 taps).

``coefficient_write`` and ``offset_small_step`` stop with the model of commit
5bd6277, whose tap 0 does not leak and whose VGA and offset accumulators keep
8 bits below their codes: 6,806 of the last 16,000 decisions are wrong with
``w[0]`` still at -144, and the mean of ``y - d`` is 9.7 with the offset code
stuck at -1.

Coverage
--------

Coverage is measured by the sign-off coverage check. It builds the testbench with
Verilator's line and branch coverage, runs every testbench run and merges
them. The figures below come from ``signoff run signoff/alewife_rdc.toml --only
lock,design,bench,coverage,mutants`` on commit a744839, with the
``integrator_limit`` case in the loop run and the phase clamp of
``rdc_timing_loop`` still in place, against a bar of 90% for lines and for
branches. The check gives no toggle figure for this design.

========== =========== ========
measure    covered     figure
========== =========== ========
lines      645 of 651  99.1%
branches   233 of 236  98.7%
========== =========== ========

One piece of RTL is excluded in the sign-off configuration because no input can
reach it. The interface specification asks for it, so it stays in the RTL, and
the assertion ``table_wait_idle`` in ``rdc_regs`` fails any testbench run that
reaches it.

=================== ===================================== ==========================================
module              code                                  why it cannot be reached
=================== ===================================== ==========================================
``rdc_regs``        ``TABLE_WAIT`` while ``table_busy``   A table access is decoded at least ten
                                                          ``clk`` cycles after the write that
                                                          cleared ``table_en``, and the updates in
                                                          flight drain within five. A core reset
                                                          clears ``table_en`` and the update flags
                                                          together.
=================== ===================================== ==========================================

The branches left are all in ``rdc_timing_loop`` and are listed under Changes
after the RTL freeze below.

The testbench runs its side activities (a reset during a transfer, blocks beside
bus traffic) in always blocks started by flags rather than in fork blocks. We did
this because Verilator's coverage build could not compile a fork inside the large
initial process of the testbench.

Changes after the RTL freeze
----------------------------

The RTL was frozen at commit 4999072. Two later changes remove or guard code that
coverage showed could never act.

``rdc_timing_loop`` clamped ``phase_value`` to -96 .. +63 a second time, and
neither arm of that clamp could be taken because ``rdc_regs`` already clamps
every ``PHASE`` write to the same range. We removed the second clamp and its
coverage exclusion.

``rdc_regs`` keeps its ``TABLE_WAIT`` state, because the Alewife-RDC interface
specification (Tables and ownership) has a table transfer wait until no update
is in flight. We added the assertion ``table_wait_idle``, which stops a run when
``table_busy`` is high in ``TABLE_WAIT``. It sits in ``rdc_regs`` and not in the
testbench, because the sign-off bench rules allow the testbench to see only the
ports of ``alewife_rdc``.

Both changes were checked by the run ``build/signoff/function`` named above
(commit 06f4216), which passed bench, coverage and mutants with the clamp
exclusion gone. The four-state reset run and the model's own tests passed on the
same commit. To see the assertion fail once, a scratch copy of ``rdc_vtable``
was given table reads that go on after ``table_en`` falls, and the ``ahb`` run
then stopped at ``table_wait_idle``.

================================= ========================= =========================
result                            ``signoff_3`` (3547e38)   ``function`` (06f4216)
================================= ========================= =========================
coverage exclusions               2                         1
lines                             643 of 651                643 of 651
branches                          232 of 236                233 of 237
mutants caught, general draw      28 of 30                  28 of 30
mutants caught, control logic     19 of 20                  19 of 20
================================= ========================= =========================

The extra branch point comes from the ``if`` that guards the new assertion, and
it is covered. The layout figures elsewhere come from run ``route_12``, which
was built on the RTL with every change in this section.

Two later changes keep the timing loop in lock. ``rdc_timing_loop`` holds the
integrator while the phase accumulator is held at a limit and the increment
points further into it, and a ``PHASE`` write clears it. ``rdc_fir_lms``
subtracts ``acc[t] >>> 10`` in every update of an adapting tap after the main
tap. The specification gives both rules and their reasons (Timing loop, Linear
FIR and its LMS). The model's own tests check both, and each of those tests
fails on the model without the change.

Every case was generated again from the changed model. Two needed new stimuli.
The integrator no longer winds while the phase is held at -96, so
``integrator_limit`` now winds it into its upper limit, with the target
``[1 -2 1]`` running the phase upwards through slips, and ``loop_saturation``
clips the step with ``tl_kp = 255`` and the reset ``tl_ki``. ``slip`` moved to
the partial-response channel, on which the loop then held lock at +300 ppm. No case now
reaches the integrator's lower limit of -2^23. To get there the integrator must
fall by 2^23 while the phase descends from at most +63 to -96, and we have not
found a stimulus that does this. The saturation stays in the RTL as the
specification asks.

The figures below come from ``signoff run signoff/alewife_rdc.toml --only
lock,design,bench`` and ``--only coverage,mutants`` on the working tree with
both changes (on top of commit ffc9e10). Every bench run passed.

================================= ========================= =========================
result                            ``function`` (06f4216)    both changes
================================= ========================= =========================
lines                             643 of 651                650 of 654
branches                          233 of 237                236 of 238
mutants caught, general draw      28 of 30                  28 of 30
mutants caught, control logic     19 of 20                  19 of 20
================================= ========================= =========================

``signoff run signoff/alewife_rdc.toml --only lock,design,bench`` and ``--only
coverage,mutants`` on the working tree with the ``signal_free,startup_errors,fir_drift``
run added (on top of commit e12d956) gave the same four figures, with the
same survivors, and every bench run passed.

The two branches left are the integrator's lower limit and the hold of the phase
accumulator at 16383 while a skip is pending. The upper limits of the integrator
and of the step are now reached, in ``integrator_limit``. The default draw put
no mutant into the changed logic, and the three survivors are the same as
before.

Two later changes move the timing loop's zero and speed up the gain loop. The
timing detector of ``rdc_timing_loop`` adds ``S_n * ((3 y_lin[n]) >>> 4)`` in
each lane, inside the factors of ``S`` that it registers at ``c+5``, and the
gain error of ``rdc_gain_loop`` is ``sum e_lin * S_n`` in place of
``sum e_lin * sgn(d_n)``. The specification gives both and their reasons
(Timing loop, Gain and offset loops, Limitations of the loops). The model's
tests ``test_detector_bias_on_ideal_stream`` and
``test_gain_error_weights_by_level`` check both on a noise-free ``[1 2 1]``
stream, and each fails on the model without the change.

Every case was generated again. ``integrator_limit``, ``fir_adapt`` and the
latency pair needed new stimuli, ``slip`` went back to the bench channel with
a check of its own, and ``startup_tanh`` and the four ``lock_`` cases were
added (Cases, above). ``signoff run signoff/alewife_rdc.toml --only
lock,design,bench,coverage,mutants`` on commit d4a897f, before ``slip``
moved, gave the figures below, and the sign-off of run route_14 at 52e0fa1
gave the same. Every bench run passed.

================================= ========================= =========================
result                            both changes above        bias and gain error
================================= ========================= =========================
lines                             650 of 654                645 of 649
branches                          236 of 238                233 of 235
mutants caught, general draw      28 of 30                  28 of 30
mutants caught, control logic     19 of 20                  19 of 20
================================= ========================= =========================

The gain loop lost its sign select, which took five lines and three branch
points. The two branches left are still the integrator's lower limit and the
hold of the phase accumulator at 16383 with a skip pending, and the three
survivors are the same.

The changes after release 1.2 rework the loops' errors. The slicer forms
``e_lin`` against a reference level, the target moved later by 9/32 of its
central difference, from eight levels registered beside its thresholds. The
timing detector of ``rdc_timing_loop`` takes the Mueller-Muller error of
``e_lin`` from the slicer's registers, in place of the factors of ``y_lin``
and the bias term it formed at ``c+5``, and ``z`` grows to 21 bits. The LMS
of ``rdc_fir_lms`` erases a lane whose error reaches ``A |g0|``, the main tap
leaks towards 256 and the pre-cursor towards 0, and ``rdc_gain_loop`` rounds
both steps to nearest. The specification gives each change and its reason
(Slicer, Linear FIR and its LMS, Timing loop, Gain and offset loops,
Limitations of the loops). The model's unit tests
``test_reference_error_and_detector_on_ideal_stream``,
``test_fir_erasure_at_target_step``,
``test_leakage_pulls_main_tap_to_reset_value_and_other_taps_to_zero`` and
``test_gain_and_offset_steps_round_to_nearest`` check them on small streams,
and each fails on the model of commit ae935bc.

Every case was generated again. ``main_tap_clamp`` needed ``fir_mu = 5`` and
a start at 510 to reach the limit against the leak, and ``startup_nonlinear``,
``fir_open``, ``fir_open_post121`` and ``lms_error_limits`` were added (Cases,
above). With erasure the 5-bit limits of the LMS error are reached only for
a target with ``|g0|`` above 1 or a large ``A``, which ``lms_error_limits``
sets. ``signoff run signoff/alewife_rdc.toml --only coverage,mutants`` on
commit 1199fd4, before ``lms_error_limits``, gave 643 of 651 lines and 234 of
238 branches, the two new ones left being the LMS error's limits. The
function lane of CI (``make ci``, which runs ``signoff run --only
lock,design,bench,coverage,mutants``) at commit 5ef741c, whose RTL is the head's,
gave the figures below.

================================= ========================= =========================
result                            release 1.2               reworked loops
================================= ========================= =========================
lines                             645 of 649                664 of 668
branches                          233 of 235                239 of 241
mutants caught, general draw      28 of 30                  29 of 30
mutants caught, control logic     19 of 20                  19 of 20
================================= ========================= =========================

The detector then went back to two registered parts up to the step, for
timing (Timing loop in the specification). The step and the integrator are
the same numbers, and the sign-off of run route_16 at 0873500 gave
667 of 671 lines, 239 of 241 branches and the same mutant figures.

The two branches left are still the integrator's lower limit and the hold of
the phase accumulator at 16383 with a skip pending. The survivor of the
general draw is bit 18 of ``step_wide`` in the lower limit of the loop step:
the wider ``z`` takes away the bound that showed it harmless, and the
testbench plan gives what is left of the argument (Mutant survivors). The
survivor in control logic is the read enable of the table of lane 2, lag 1,
stuck at 1, which only adds table reads (Mutant survivors).

Mutants
-------

The sign-off mutant check (``signoff run signoff/alewife_rdc.toml --only
mutants``) catches 29 of the 30 mutants of its default draw and 19 of the 20 in
control logic on the RTL of release 1.3 (the sign-off of run route_16), against bars of 26 and 14. The
survivors are bit 18 of ``step_wide`` stuck at 1 in the lower limit of the loop
step and the read enable of the table of lane 2, lag 1, stuck at 1, which only
adds table reads.

The draws of ``--seed 2`` and ``--seed 3`` found that no case let the
pre-cursor or the main tap adapt, and that no target needed bit 4 of a slicer
threshold. The cases ``fir_adapt``, ``target_scaled`` and ``main_tap_clamp``
were added for them, and at commit 064f02e the two draws catch 29 of 30 each,
with 16 and 18 of 20 in control logic (run ``mutants_1``). None of the
remaining survivors can change an output within the specification. The
testbench plan gives the reasons, under Mutant survivors.

Own checks and their faults
---------------------------

The targets that ``signoff`` does not measure are held by the project's own
scripts. Each of them must be seen to fail on a bad input, so the sign-off
configuration plants one fault per check in a copy of the project and its
build, and requires the check to fail with a given line. The faults are marked
for release and run with ``signoff run --release``. Their files are in
``tests/faults/``, and every one of them says in its first lines that it is a
deliberate test bug.

================== ====================== ========================================= ==========================================
check              run by                 planted fault                             failing line
================== ====================== ========================================= ==========================================
four-state reset   ``make reset-x``       the offset integrator loses its core      778 of 3,440 cycles with an unknown
                                          reset (patch to ``rdc_gain_loop.sv``)     control output (``afe_offset_code``)
scan shift         ``make scan-shift``    chain 0 described with its 11th and       2 of 361 cells hold the wrong bit,
                                          12th cells swapped                        first at position 10
SLVT share         ``check_slvt.py``      every LVT and RVT cell swapped to SLVT    100.0% SLVT (limit 25%)
strap share        ``check_straps.py``    extra VDD straps 0.4 um wide every        M6 39.7%, M7 39.2% (limit 20%)
                                          2 um on M6 and M7
GDS layers         ``check_gds_layers``   one shape on M8 (80/0)                    shapes above M7: 80/0 (1)
chains             ``check_chains.py``    the SI pin of one stitched flop open      chain 0 broken, 297 flops on no chain
floorplan          ``check_floorplan.py`` ``det_valid`` moved to the west edge      det_valid on M4 at 0.00 60.00,
                                                                                    plan: east M4
================== ====================== ========================================= ==========================================

The figures come from ``signoff run --only faults`` on the databases of run
``route_3``, in which all seven faults were caught. ``--release`` refuses
``--only``, so for that run the release marks were taken off in a working copy
of the configuration. A whole ``signoff run --release`` on the same databases
then caught all seven again (faults, 7 of 7 items passed), while the run as a
whole failed on other checks.
The release runs of releases 1.0, 1.0.1 and 1.0.2 (``signoff run --release``
on the builds of runs ``route_5``, ``route_6`` and ``route_8``) caught all
seven again, and passed as a whole.

The first fault tried for the reset run left ``hreadyout`` out of the
``hclk`` reset, and the run passed. The reset bench releases ``hresetn`` first
and ``rst_n`` some cycles later, and checking starts only once both are
released. In between, the slave answers the core reset that is still asserted
with an error response, which sets ``hreadyout`` again. The run therefore
cannot see a register without reset that the logic sets in that interval, and
it tries only this one order of the two releases.
