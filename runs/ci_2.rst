Run ci_2: CI dry run of the release candidate
=============================================

``.ci/run`` from a clean clone of commit bca06b0, with ``NUM_CORES=3``, an
empty HOME of its own and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` set,
beside the 12-thread flow run ``route_5`` on the same machine. It passed in
32.1 minutes (``real 32m9.603s``). Every part printed PASS: the model tests,
the four-state reset run (3,440 cycles), the flow through the placement
report, the floorplan check, lock, design, bench, coverage and mutants, and
the early sign-off (lock, placement, constrained, exceptions, sdc).

=========================================== ==========
part                                        ci_2
=========================================== ==========
synthesis                                   3.4 min
floorplan to power grid                     4.2 min
global placement (without timing)           4.1 min
scan chains, resize, detailed placement,    12.3 min
placement report
function checks (lock to mutants)           about 24 min, beside the flow on 1 core
early sign-off                              4.2 min
whole run                                   32.1 min
=========================================== ==========

With three cores the function lane gets one (``-j 1``), and the mutants
alone took 24 minutes. The 20 minute aim is missed; this run does not say how
long CI takes on an idle machine with more cores (``ci_1``: 26.6 minutes with
four).
