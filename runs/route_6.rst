Run route_6: release 1.0.1, a second clean build of route_5's flow inputs
=========================================================================

Run ``route_6`` built release 1.0.1 from a clean clone of commit 064f02e in a
build folder of its own, at 12 threads, with ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record``. Commit 064f02e changes the testbench, the cases and
the documents against route_5's bca06b0, but no input of any flow stage: every
stage key of the two builds was equal. The build is therefore a second clean
build of the same flow inputs, and it shows whether one commit builds one way.

It does not. The databases were byte for byte equal through the clock tree
(``md5sum`` of ``1_synth.v`` and of every ``.odb`` up to ``4_1_cts.odb``). The
first to differ is ``4_2_cts_repair.odb``, the repair after the tree. Its log
equals route_5's line for line (2,967 hold buffers, the same slack after every
pass, the same legalization) except for the mirroring pass that ends the stage:

.. code-block:: text

   route_5   [INFO DPL-0020] Mirrored 32401 instances
             [INFO DPL-0022] HPWL after           333148.9 u
   route_6   [INFO DPL-0020] Mirrored 32404 instances
             [INFO DPL-0022] HPWL after           333149.7 u

A dump of every instance of both databases (name, master, location,
orientation) differs in nine cells, all at the same place and flipped the other
way about the vertical axis: four hold buffers, three logic cells (AO21,
NOR2, OR3), one input buffer and one clock delay cell. ``optimize_mirroring``
therefore does not repeat on an identical database at a fixed thread count.
Every later
stage starts from a different database and differs too.

===================================== ============== ==============
figure                                route_5        route_6
===================================== ============== ==============
synthesized cells                     70,618         70,618
placement WNS at SS                   -1.2 ps        -1.2 ps
hold buffers after the tree           2,967          2,967
cells mirrored after the repair       32,401         32,404
hold buffers at global route          269            269
global route WNS at SS (estimate)     -51.6 ps       -51.6 ps
global route TNS at SS (estimate)     -950.1 ps      -950.0 ps
routed, extracted, setup at SS        -6.6 ps        -7.4 ps
routed, extracted, hold at FF         +5.9 ps        +4.5 ps
ECO                                   28 Vt swaps    44 Vt swaps
after the ECO, setup at SS            +6.1 ps        +6.4 ps
after the ECO, hold at FF             +5.9 ps        +4.5 ps
SLVT cells                            6,911          6,917
flow, synthesis to views              175 min        176 min
===================================== ============== ==============

The timing models written from this build differ from route_5's, which were
committed. The sign-off run at the end of ``make signoff`` printed ``FAIL
rebuilt 2 of 8 items passed``: the abstract and the pin order were equal, and
each of the six Liberty models had 42 to 71 entries more than 1% off (for
example the setup constraint of ``hready`` at FF, -11.08 against -10.16 ps, and
the capacitance of ``det_sample[26]``, 0.1519 against 0.1496 fF). The run was
stopped there, since it could no longer pass, after size, placement, design,
structure and bench had passed and all the own checks had passed (four-state
reset, scan shift through all 16 chains, SLVT 8.1%, straps 14.1% and 15.8%,
nothing above M7, 5,515 flops in 16 chains).

Release 1.0.1 therefore did not come from one ``make signoff``. It followed
release 1.0's steps on this build: the models of route_6 were committed
(8a55173, ``views/`` only), and ``make signoff SIGNOFF_FLAGS=--record`` at
8a55173 in the same clone and build found every stage up to date and ran the
own checks and the sign-off again.

A repeatable build needs the mirroring pass to be repeatable, or left out of
the repair after the tree. Either changes the layout, which this release keeps
as the flow built it, so it is left to the next layout change.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` at 8a55173 found every
stage up to date, ran the own checks again (all passed, with the figures
above) and ended in **SIGNOFF PASS**: 28 passed, and lock, frozen, antenna,
levels, faults and record not applicable. ``lock`` was N/A because the clone
had no copy of the locked limits beside it. Its verdict lines and notes are in
``runs/signoff_6.txt``; its figures went to ``runs/signoff.csv`` (commit
923f75f). It took 45 minutes beside four DRC draws on three cores each, and
``ir`` was the longest check.

===================== ======================================================= ===========
check                 worst                                                   slack
===================== ======================================================= ===========
setup func SS         ``u_slicer.s_sum[3]`` to ``u_timing_loop.z[15]``        +6.4 ps
hold func FF          ``u_timing_loop.integ[8]`` to ``z_ki[8]``               +4.5 ps
setup shift SS        ``u_regs.ack_rdata[17]`` to ``u_ahb_slave.hrdata[17]``  +699 ps
hold shift FF         as in func                                              +4.5 ps
===================== ======================================================= ===========

IR drop 2.26% on VSS and VDD (15.8 mV, at table macros of the north row),
power 135.0 mW at TT on the bench ``workload`` (120.2 mW in the macros, 2.2 mW
leakage), clock insertion 408 ps (``clk``) and 155 ps (``hclk``) at SS, skew
73 ps, port skew 40 ps, DRC 0 judged markers (40,362 markers in 13 rules that
stock blocks break too, in 55 of 273 windows), 0 routing violations,
377,542 um of wire. The models were read back at a one-instance top
(``python3 tests/views/read_back.py`` beside the sign-off run):
``read_back: PASS every view``.

Release
-------

``signoff run signoff/alewife_rdc.toml --release`` at commit 923f75f (which
adds only ``runs/signoff.csv`` to 8a55173) on the same build ended in
**SIGNOFF PASS**: 31 passed, not applicable frozen, antenna and levels. Lock
passed, the seven planted faults of the own checks were all caught (faults, 7
of 7 items), and the record equalled ``runs/signoff.csv`` (17 of 17 items). The
run took 42 minutes beside the last DRC draws. Its verdict lines are in
``runs/release_1_0_1.txt``.
