Alewife-RDC design review
=========================

The plan was reviewed against the requirements by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets. Only
faults shown with a failing case are listed. A second review of the plan added
cases 13 to 18, a review of the revised power grid cases 19 to 21, a review of the scan order, hold repair and clock trees of release 1.1 cases 28 to 36, and a review of the loops as reworked after release 1.2 (reference level, detector on the linear error, erasure, leaks and rounded steps), worked on the reference model, cases 37 to 40. Every fix is in the specification, and the last column names the
testbench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - FIR, gain, offset and tables all adapted from ``y_n - d_n``. A one-step phase error is undone by the FIR learning a fractional delay, so the phase walks to its limit, and the VGA code trades against the FIR scale.
     - high
     - FIR, gain and offset adapt from ``y_lin - d_n``. An adapt mask holds the FIR main tap and pre-cursor from reset, and the taps after the main tap leak towards zero.
     - bench run ``longrun``
   * - 2
     - At 100 ppm the phase offset reaches its limit in about 5,000 cycles and saturates.
     - high
     - The AFE samples at or above the data rate. The offset wraps by four samples with an interpolator slip, a bubble like ``afe_valid`` low. Below the rate it saturates with a sticky bit.
     - bench run ``slip,slow_clock``
   * - 3
     - Leaving host access, slots read just before took the host's word and then wrote updates after it, overwriting preloaded entries.
     - high
     - Ownership is set at each slot's read and gates its correction and update.
     - bench run ``table_preload,forwarding``
   * - 4
     - The loop-latency figure compared against a run without the perturbation, so it read 9 or 21 and the limit of 14 was unmeasurable.
     - high
     - Both runs carry the perturbation from a state with a zero timing error, other adaptation frozen, and the forward latency is subtracted.
     - bench run ``latency`` (``FIGURE loop_latency_cycles``, 9)
   * - 5
     - The timing detector assumed ``d/A`` takes five values, true only for ``g = [1 2 1]``, and locked at a wrong phase for other targets.
     - medium
     - Each product is built from the decision signs and the programmed taps.
     - bench run ``target_inverted`` (the target ``g = [-1 -2 -1]``, since ``[1 3 2]`` did not lock on the model's channels)
   * - 6
     - A fabric reset in mid-transfer cleared the held address and data while the core was still using them.
     - high
     - Holding registers have no reset and load only at a new request. ``hresetn`` clears ``req`` only.
     - bench run ``resets``
   * - 7
     - The core reset had no path into ``hclk``, so a transfer during a core reset stalled, then ran on reset registers and answered OKAY.
     - high
     - A reset synchronizer carries ``rst_n`` into ``hclk``. While it is asserted the slave answers ERROR and drops ``req``.
     - bench run ``resets``
   * - 8
     - Clock gates that hold state through ``afe_valid`` low blocked the synchronous reset, so a reset during a gap left state unchanged.
     - high
     - A gate whose flops have a reset is forced on by its domain's synchronized reset and by ``test_mode``.
     - bench run ``resets`` (reset with ``afe_valid`` low), four-state reset run
   * - 9
     - The macros come up with unknown contents and nothing disabled them, so the first reads drove the outputs to X or a rail.
     - high
     - ``table_en`` resets to 0: corrections zero, no updates, host owns the ports.
     - bench run ``registers,linear_reset,fir_adapt`` (case ``linear_reset``)
   * - 10
     - Edge 9 held a 150 um wire, a five-operand sum, saturation and the error subtraction, about 888 ps against 845 at SS.
     - high
     - Edge 8 pre-adds each pair. Edge 9 sums three operands. The error sign moves to edge 10.
     - placed timing at SS in ``runs/``
   * - 11
     - The outline was sized from a 40,000-cell estimate, so at 50,000 cells it would start at 56 to 58% utilization.
     - medium
     - The outline is set from the first synthesis.
     - first-synthesis cell count in ``runs/``
   * - 12
     - A 40 ps early macro clock shrinks to about 22 ps at FF, leaving no hold margin at the macro inputs.
     - medium
     - The macro clock is at least 40 ps early at FF.
     - hold at FF on the macro inputs in the first routed run (not run yet)
   * - 13
     - With the tables on, sign-error LMS cancels the timing error seen in ``y_n``, so the timing detector keeps about 5% of its gain and the phase wanders.
     - high
     - The timing detector reads ``y_lin`` right behind the slicer, which also shortens the timing loop from 12 cycles to 9.
     - bench runs ``workload`` and ``longrun``
   * - 14
     - After a slip the offset sits at -2, its lower limit, so a little jitter holds it there and sets ``slow_clock`` at a legal rate.
     - medium
     - The offset runs from -3 to +1 and still slips from +2 to -2.
     - bench run ``slip,slow_clock``
   * - 15
     - A slip that falls in an ``afe_valid`` gap discards nothing, so the next block is worked on four samples early and every later bit is displaced.
     - high
     - The skip stays pending until the next valid block, which is discarded.
     - bench run ``slip,slow_clock``
   * - 16
     - ``rst_n`` asserted asynchronously reaches thousands of synchronous resets at different times around one edge, so a table could write live data to entry 0 and the slave could break its ERROR response.
     - high
     - Both edges of ``rst_n`` pass a synchronizer in each clock. The host read-data registers have no reset.
     - bench run ``resets``, crossings check
   * - 17
     - A transfer in the first cycles after ``hresetn`` rose was accepted while the slave was still held by its reset synchronizer, and was lost.
     - high
     - ``hresetn`` is synchronous to ``hclk`` and is the slave's synchronous reset, with no release delay.
     - bench run ``resets``
   * - 18
     - The holding registers' clock gate was forced on by the fabric reset, so a fabric reset during a core access loaded the bus into them.
     - high
     - Only gates whose flops have a reset are forced on by it. The holding registers' gate opens only for a new request or in test mode.
     - bench run ``resets``
   * - 19
     - With the straps over the macros doubled, the short second straps took feeds in columns of their own, off the regular feed array, and reached the grid only through the macro's M4 pins. Without those feeds all 10.7 mA of a macro passed 18 stacks with one V5 cut each, about 9 mV against 6 mV budgeted for vias and rails.
     - high
     - An M6 bar joins each copied stack to its original, and only full-length straps are fed.
     - run ``grid_1``, whole sign-off ``ir``
   * - 20
     - The 0.416 um straps gave the macro stacks 0.336 um M5 landings, an even multiple of the 24 nm M5 width (M5.W.3), 592 of them.
     - high
     - The macro stacks have an 80 nm cut pitch, so the landings are 0.344 um.
     - whole sign-off ``drc``
   * - 21
     - The second straps moved by 1.05 um, 26 nm off the M7 tracks, each blocking one track more.
     - low
     - They move by 1.024 um, 16 M7 pitches.
     - ``check_straps.py``
   * - 22
     - The M2 to M7 stacks under the 0.416 um straps kept pdngen's default V6 array, six cuts 34 nm apart against the 45 nm that the deck asks for, 11,130 markers in ``signoff_3``.
     - high
     - The stacks have an 80 nm cut pitch, as the macro stacks do. 78 nm cleared V6 but gave M5.W.3 on the landings.
     - run ``drc_1`` (grid-only stream), whole sign-off ``drc``
   * - 23
     - The clock gates' GCLK arcs hold only when ``(ENA) + (!ENA * SE)``, and OpenSTA drops them once ``SE`` is held at 1. The flow therefore left every flop behind a gate untimed in shift mode (392 of 5,515 scan inputs timed at ``4_1_cts`` of ``route_3``), while sign-off timed them.
     - high
     - The flow's shift-mode timing and the shift models leave ``test_mode`` free, so the flops behind the gates are timed there. The kit's Liberty is used as installed.
     - shift-mode timing of the flow, the shift models and whole sign-off ``slack``
   * - 24
     - The second phase clamp in ``rdc_timing_loop`` could never act, because ``rdc_regs`` already clamps a ``PHASE`` write to -96 .. +63. Coverage had to exclude it.
     - low
     - The clamp is removed and so is its exclusion.
     - coverage check, ``doc/verification.rst`` (Changes after the RTL freeze)
   * - 25
     - Hold was repaired with ``scan_en`` freed and 15 ps and 10 ps of margin, taken to mean that every scan path was repaired as if functional. The functional mode times every scan input anyway, because SDFH's SI hold arc has no condition. The cost came from the margin, on links whose two flops hang from different clock branches (about 24 ps of variation on the unshared branches), 4,315 buffers in ``route_3``.
     - medium
     - Both repairs read the functional SDC as sign-off does. The margin after the tree is 10 ps, from the worst loss of 8.6 ps between the flow's estimate and sign-off in ``route_3``, and stays 10 ps at global route. A chain order that keeps neighbours on one branch is left open.
     - run ``hold_1`` (2,837 buffers after the tree), whole sign-off ``slack``
   * - 26
     - The ECO stage repaired setup by sizing, legalized the changed cells and routed the changed nets again. On ``route_4`` its detailed route rerouted 377,692 um of wire and ended with 2,066 spacing violations on clock nets, so the routed database went to sign-off unchanged at -17.7 ps.
     - high
     - The stage repairs setup by Vt swaps only. R, L and SL flavours share outline and pin shapes, so no wire moves and nothing is routed again; each swap is checked for that, and a swap that breaks hold is undone.
     - run ``eco_2`` (-17.7 to +11.5 ps at SS, re-extracted), whole sign-off ``slack``
   * - 27
     - The timing models were committed from a copy of ``route_4``'s build, expecting the clean run to repeat that build. The clean run ``route_5`` repeated placement and the clock tree but not the repair after the tree or the global route, so its models differed and ``rebuilt`` would have failed.
     - medium
     - Up to release 1.0.1 the committed models were taken from the build that sign-off judged, and ``signoff run --only rebuilt`` ran on that build before the whole sign-off. A second clean build of the same flow inputs (``route_6``) traced the difference to the mirroring pass at the end of the repair after the tree, which flipped nine cells the other way, because the placer's pass takes its nets in an order that follows memory addresses. An own pass with an order that the database fixes replaced it (0991f36); two builds of that commit gave the same databases through the repair after the tree and the same DEF, netlist and models, equal to release 1.0.1's, so the clean build ``route_8`` passed ``rebuilt`` against models that it did not write.
     - runs ``route_5`` (steps 1 and 2), ``route_6``, ``route_7`` and ``route_8``, whole sign-off ``rebuilt``
   * - 28
     - The macros must lead the registers by 40 ps at FF, but that floor is checked on the flow's estimate after the tree. If sign-off reads the registers about 49 ps earlier at SS (339 to 290 ps) and the macro branch does not move with them, the least lead falls from 51 to about 25 ps at FF, below the break-even of about 46 ps for the macros' 50 ps input hold, and up to one cell per macro input would follow. The timing budget also said about 70 ps at SS where the clock trees aim at 95 ps.
     - high
     - The repair after the tree fails unless every macro input meets hold at FF (43.1 ps at worst in ``route_10``), and its hold cells count in the 600. Sign-off times the macro inputs on the extracted layout. The timing budget now names the 95 ps aim.
     - run ``route_10`` (repair after the tree), whole sign-off ``slack``
   * - 29
     - A flat 10 ps hold margin would put a cell on links within one leaf if SDFH's scan-input hold were above about 7 ps, about 5,100 cells.
     - medium
     - None needed. No link within a leaf took a hold cell (0 of 4,939 in trial ``order_1``, 0 of 4,941 in ``route_9``).
     - runs ``order_1`` and ``route_9`` (``runs/route_9.rst``)
   * - 30
     - Repair in the functional mode covers shift only if the scan inputs are timed there. With scan_en held at 0 about 145 links across gate groups would go unrepaired and fail shift hold at sign-off.
     - medium
     - None needed. SDFH's SI hold arc has no condition, so the functional mode times every scan input with scan_en at 0, as sign-off's shift mode does. The plan now says so.
     - run ``hold_1``, whole sign-off ``slack`` (shift at FF)
   * - 31
     - The lock-up latch argument said that a latch needs a clock phase of its own and would replace about one buffer. A latch on the launching flop's leaf clock needs none, and a link across groups takes one or two hold cells.
     - low
     - The text is corrected. No latch is used: no chain mixes clocks, and the hold cells on links across groups cost no more than the latches would.
     - ``check_chains.py``, ``make scan-shift``
   * - 32
     - The forecast of about 290 ps at sign-off rests on one ratio of sign-off to the flow's estimate (0.85, route_8), from a tree that differs in every changed part.
     - medium
     - The forecast is only a forecast. The latency is read from sign-off's clock report of the new build.
     - whole sign-off ``clocks`` on ``route_10``
   * - 33
     - The delay-cell pass was said to leave the AFE inputs because their setup can't take a delay cell, which their 290 ps from pin to flop does not show.
     - low
     - The plan now gives only what the run shows: the first pass left 24 endpoints in ``route_10``, the AFE sample registers among them, and the buffer pass finished them.
     - run ``route_10`` (repair after the tree)
   * - 34
     - The chains are cut into 15 equal parts of the tree order, and a cut could land on a synchronizer's first stage.
     - low
     - The stage swaps the last two flops of such a chain, as the first stitching does. The plan now says so.
     - whole sign-off ``crossings``, ``check_chains.py``
   * - 35
     - A restitched chain can start or end up to about 300 um from its scan port, and the flops' outputs carry new loads after the setup repair of the placement.
     - medium
     - The repair after the tree repairs setup after the restitch, and the global route stage repairs slew and capacitance on every net. Route_10 passed, but in ``route_11`` one chain start 197 um from its port still had 349 ps of slew at SS against 320 ps. Matching each chain's ends to the nearest port buffers is open.
     - whole sign-off ``electrical`` (``route_10`` passed, ``route_11`` failed)
   * - 36
     - If the delay stages of the ungated register tree drove its trunk wire, a ``BUFx2`` would repeat route_8's slow port stage (91 ps with a 173 ps edge).
     - low
     - None needed. The stages sit beside the tree's root buffer and drive only its input. The plan now says so.
     - ``scripts/clock_tree_report.tcl`` on ``route_10``
   * - 37
     - ``FIR_COEF[0] = -128`` written after lock on the partial-response channel leaves almost every lane's error above ``A |g0|``. Erasure takes away tap 0's whole gradient, tap 0 had no leak, and 14 to 42% of the decisions stayed wrong for 60,000 cycles at 0 to +500 ppm.
     - medium
     - Tap 0 leaks by 1/4096, which still lets a constant error hold it at a limit.
     - bench case ``coefficient_write``
   * - 38
     - At 0 ppm, after a write of ``FIR_COEF[0] = -96`` during lock, the loop pulls in towards the lock point near -101. Its error-free window reaches above -96, so the phase holds at -96 and ``slow_clock`` is set again after a clear, with every decision right.
     - medium
     - None in the design: the phase range and the meaning of ``slow_clock`` are part of the interface. The plan states the case and the restart by ``PHASE = 0``.
     - ``python3 model/probe_loops.py parked``
   * - 39
     - With ``GAIN_MU = 0x0101`` the steps, rounded to nearest at 8 bits below the code, were 0 for ``|oe| < 128``. The offset loop stopped at code -1 for +0.9 LSB of AFE offset, 0.65 LSB short.
     - medium
     - The VGA and offset accumulators keep 12 bits below their codes, so the step is ``(x * mu + 8) >>> 4`` with the same loop gain.
     - bench case ``offset_small_step``
   * - 40
     - The plan said that the error of a wrong decision is almost always ``A |g0|`` or more. At 0.9 to 1.2 LSB rms of noise only the first wrong decision of a burst was erased, 56% of all wrong decisions.
     - low
     - The plan now says that the later decisions of a burst are taken against the slicer's own wrong history and are not all left out.
     - none (a statement of the plan)
