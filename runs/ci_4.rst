Run ci_4: CI timed on an idle machine
=====================================

``.ci/run`` ran once from a clean clone of commit 590514a, with an empty HOME
of its own and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, and with
the Makefile's ``NUM_CORES`` of 8 (four cores for each lane). Nothing else of
ours ran on the machine: the load average, sampled every 30 s, started at 0.2
and stayed at or below 6.2 during the run, which is the run's own eight
threads at most. It passed, every part printing PASS, in **1,154 s (19.2
min)**, under the 20 minute aim. Commit 590514a adds the own mirroring pass
to detailed placement (about 30 s at one thread).

=========================================== ============ ============
part                                        ci_3 (8)     ci_4 (8),
                                            busy         idle
=========================================== ============ ============
synthesis                                   3.4 min      3.1 min
floorplan to power grid                     3.8 min      3.6 min
global placement (without timing)           3.9 min      3.0 min
scan chains, resize, detailed placement,    8.6 min      7.8 min
placement report
floorplan check                             not listed   0.3 min
model tests, reset run, function checks     8.3 min      7.4 min
early sign-off                              2.0 min      1.5 min
whole run                                   21.7 min     19.2 min
=========================================== ============ ============

The parts come from the stage times of the flow and the file times of the
reports; the second lane is timed from the end of synthesis to its report.
The flow lane still sets the time, and the function lane ends 7.2 minutes
before it. The margin to the aim is 0.8 minutes, so other work on the machine
(ci_3: 21.7 minutes at a load of about 6.5) takes CI past it.
