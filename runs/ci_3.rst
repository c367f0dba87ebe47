Run ci_3: CI timed with the Makefile's cores and with every core
================================================================

``.ci/run`` ran twice from clean clones, each with an empty HOME of its own and
only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set. The first run (commit
ba7afff) used the Makefile's ``NUM_CORES`` of 8, so the function checks and the
flow got four cores each. The second (commit 47096d5) passed ``NUM_CORES`` from
``nproc``, 15 here, so they got seven and eight. Both passed, and every part
printed PASS. Neither ran on an idle machine: short single-thread simulations
and compiles ran beside them on other cores (load average about 6.5 during the
first and 9 to 13.5 during the second).

=========================================== ============ ============
part                                        8 cores      15 cores
=========================================== ============ ============
synthesis                                   3.4 min      3.1 min
floorplan to power grid                     3.8 min      3.9 min
global placement (without timing)           3.9 min      3.4 min
scan chains, resize, detailed placement,    8.6 min      10.4 min
placement report
model tests, reset run, function checks     8.3 min      5.4 min
early sign-off                              2.0 min      2.3 min
whole run                                   21.7 min     23.0 min
=========================================== ============ ============

The second lane (model tests, four-state reset run and sign-off's lock to
mutants) is timed from the end of synthesis to its report. The flow lane sets the time in both. Its stages after global placement are
mostly single-threaded, so more cores shortened only the function lane, which
was already the shorter one, and the busier machine lengthened the resize
step. Taking the core count from the machine therefore does not bring CI
towards its 20 minute aim, and ``.ci/run`` keeps the Makefile's 8 (commit
1ade4f3 reverts 47096d5). The aim is still missed by about 1.7 minutes, and
the flow lane would have to become shorter to meet it.
