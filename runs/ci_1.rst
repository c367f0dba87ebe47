Run ci_1: time of the CI run
============================

The CI run (``.ci/run``, which calls ``make ci``) took 35 to 36 minutes,
against an aim of 20. Every part ran one after another, and global placement
alone took 21 minutes, nearly all of it in the timing-driven rebuffering. CI
judges no slack, and the resize stage repairs the design after placement
anyway. A trial on 2 cores placed in 20.2 minutes with timing-driven mode and
in 4.1 minutes without it.

Three changes brought it down. CI places without the timing-driven mode
(``PLACE_TIMING_DRIVEN=0``, which enters the stage key, so a later ``make place``
in the same build places again with timing). After synthesis, the flow and
the function checks run side by side, each on half of the cores, and every
``signoff`` call gets ``-j``. ``.ci/run`` builds in the checkout's own
``build/`` and installs Icarus Verilog, which it used to leave out. No check
was dropped: lock, design, bench, coverage and mutants, the model tests, the
four-state reset run, the flow through the placement report with its
unconstrained-endpoint check, the floorplan check and the early sign-off
all still run. CI cannot stop at global placement, because the floorplan
check needs a legal placement (global placement leaves 235 cells inside the
macro halos).

Dry run from a clean clone of commit f324888, ``NUM_CORES=4``, empty HOME,
with other runs on the machine (load average 4 to 15):

=========================================== ========== ==========
part                                        before     ci_1
=========================================== ========== ==========
synthesis                                   3.9 min    3.1 min
floorplan to power grid                     5.4 min    4.2 min
global placement                            20.9 min   4.2 min
scan chains, resize, detailed placement,    6.2 min    11.7 min
placement report
floorplan check                             0.2 min    0.2 min
function checks (lock to mutants)           6.4 min    22.7 min, beside the flow on 2 cores
early sign-off                              1.8 min    2.9 min
whole run                                   35 to 36   26.6 min
=========================================== ========== ==========

The 20 minute aim is missed. The flow lane is now the critical path at about
24 minutes, with the function checks beside it. Resize grows from about 3 to
7 minutes, because it starts from a placement made without timing. The
untimed placement also differs from the sign-off flow's (18% SLVT after
resize against 7%, placed utilization about 2 points lower), so a fault that
only timing-driven placement shows would not be seen in CI. The figures were
taken on a loaded machine and were not measured on an idle one.
