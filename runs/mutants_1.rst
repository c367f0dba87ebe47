Run mutants_1: three draws of the mutant check
==============================================

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. Besides its default draw we ran the draws of ``--seed 2`` and ``--seed
3``, each with ``signoff run signoff/alewife_rdc.toml --only mutants`` on its
own ``--out``, before and after the new tests. "Before" is commit ba7afff for
the default and seed-3 draws, and the tree with the reset checks of 71732fe
for seed 2 (they caught nothing new). "After" is commit 064f02e, the commit of
release 1.0.1, for all three.

============ ============= ============= ============= =============
draw         all, before   all, after    control,      control,
                                         before        after
============ ============= ============= ============= =============
default      28 of 30      28 of 30      19 of 20      19 of 20
seed 2       27 of 30      29 of 30      16 of 20      16 of 20
seed 3       26 of 30      29 of 30      18 of 20      18 of 20
bar          26 (85%)      26 (85%)      14 (70%)      14 (70%)
============ ============= ============= ============= =============

Each count leaves out the mutants that the check proved equivalent (one in the
seed-2 draw, one in seed 3) or set aside (one in seed 3). Every draw passed
before and after. The seed-3 draw stood at its bar before.

Killed by the new cases
-----------------------

======= ======= ==================================================== ===========================================
draw    mutant  change                                               caught after by
======= ======= ==================================================== ===========================================
seed 2  6       bit 4 of a slicer threshold stuck at 0                ``target_scaled`` (A = 48)
seed 2  18      tap 1's adapt enable inverted                        ``fir_adapt`` (every tap adapting, frozen)
seed 3  18      tap 2's upper accumulator limit at 0x1FFFEF          ``main_tap_clamp``
seed 3  20      bit 2 of ``u`` stuck at 0 in lane 1, tap 2's product ``fir_adapt``, also ``main_tap_clamp``
seed 3  22      bit 7 of lane 0, tap 1's product stuck at 0          ``fir_adapt``, also ``main_tap_clamp``
======= ======= ==================================================== ===========================================

Each was also applied by hand to a copy of the RTL, and the run named failed on
it while every run passed on the unchanged RTL.

Survivors, argued in the test plan
----------------------------------

All of them are argued under Mutant survivors in the testbench plan. Each was
applied by hand to a copy of the RTL, and every run passed on it.

======= ====== ====================================================== ==================================================
draw    mutant change                                                 why no port shows it
======= ====== ====================================================== ==================================================
default 23     ``step_wide[18]`` stuck at 1 in the step's lower limit the step never reaches -2^18
default 28     ``host_select`` stuck at 1, lane 2, lag 1              only adds table reads that nothing takes
default 103    the macro's ``ren`` stuck at 1, lane 2, lag 1          only adds table reads that nothing takes
seed 2  17     the error limit's compare at -15 in place of -16       both select -16, so the mutant is equivalent
seed 2  94     bit 1 of ``ack_hold - 1`` inverted                     changes only wait states at the specified clocks
seed 2  95     ``host_read`` set for a host table write               only adds a table read that nothing takes
seed 2  103    ``ren`` stuck at 1, lane 3, lag 2                      only adds table reads that nothing takes
seed 2  106    the reset of the gain loop's ``step_valid`` lost       needs a reset of one edge, below the minimum of 32
seed 3  13     the enable of ``u_gate10`` stuck at 1, lane 1, lag 1   extra loads are used only when ``written10`` is 1
seed 3  95     the reset of lane 0's ``valid7`` lost                  needs a reset of one edge, below the minimum of 32
seed 3  100    ``host_select`` stuck at 1, lane 3, lag 0              only adds table reads that nothing takes
======= ====== ====================================================== ==================================================

Two of these show at the ports outside the specification. A core reset of
one ``clk`` edge in mid-traffic shows the lost reset of ``valid7``
(``det_valid`` pulses once for a dropped block), found with a scratch copy of
the testbench that is not committed. By the same count an ``hclk`` period above
6 ns could miss the shortened ``ack`` after a fabric reset. Neither has a run,
because the interface specification sets no outcome for a reset below its
minimum and names only the 4.0 ns ``hclk``.

Not done: the three draws cover 150 mutants, and nothing is said here of
mutants that no draw picked. Mutant 17's equivalence is argued, not proved,
since the check's own proof did not finish.
