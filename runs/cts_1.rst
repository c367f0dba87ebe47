Clock tree of clk: where the latency goes, and six variants
===========================================================

Run ``cts_1`` measures route_8's ``clk`` tree and tries six variants of the
tree stage (``flow/cts.tcl``) on route_8's ``3_4_detail_place.odb``. Sign-off
gives route_8 a mean register latency of 407.7 ps at SS (235 ps at FF) and a
skew of 73 ps. Our aim was 300 ps at SS with no more skew, no more hold
buffers and no more power or area than route_8.

Each variant ran by hand on 4 threads, two at a time, on a copy of the stage
script that wrote to its own folder. The figures come from
``scripts/clock_tree_report.tcl`` on each ``4_1_cts.odb`` with placement
parasitics, SS with late and FF with early arrivals, and the SDC read as the
repair stage reads it (port budgets on the built tree). The repair after the
tree, routing and sign-off were not run on any variant.

Measurement of route_8
----------------------

The script follows every ``clk`` register's clock pin back to the port and
charges each tree cell with the wire into it and its own delay. Like the
stage's own figure, its registers are the 5,412 flops and the 32 clock pins of
the macros (OpenSTA counts the macros as registers), so the 562 registers on
``clk`` directly named below are 530 flops and the 32 macro pins. On the
placed database before the tree (``3_4_detail_place``) the script stops with
"has no clock tree above it", as it should.

=========================== ============== ============
stage (mean over registers) route_8, ps    variant 2, ps
=========================== ============== ============
port driver and wire        89.5           22.2
trunk up to the gate        203.7          246.2
clock gate                  21.1           21.0
below the gate              59.4           60.5
balancing stages            103.6          80.5
macro taps, leaf wire       2.2            2.1
total                       479.5          432.6
=========================== ============== ============

Most registers sit 10 or 11 tree cells from the port. The port's driver
(``BUFx2`` in the SDC) drove the wire to the builder's root buffers in the
middle of the block, and the root buffer then saw a slow edge:

.. code-block:: text

     2   26.9  173.1   91.1   91.1 ^ clk (in)
     2   14.4   31.6   60.8  151.9 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     5   36.5   51.2   47.7  199.6 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     3   10.3   21.9   48.0  247.6 ^ clkbuf_2_0__f_clk/Y (BUFx12_ASAP7_75t_L)
     2    7.9   17.7   31.6  279.2 ^ delaybuf_27_clk/Y (BUFx12_ASAP7_75t_L)
     2    5.8   17.7   31.9  311.1 ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)
     3    9.7   19.6   30.9  342.1 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.4   12.9   22.1  364.2 ^ u_fir.u_gate_window.icg/GCLK (ICGx2_ASAP7_75t_L)

Balancing makes up a fifth of the latency, in two places. The builder puts
delay buffers (``delaybuf_*``) into the tree above the clock gates, two of
them (62 ps) on the path above. The flow's own step then adds ``BUFx2``
stages in front of early leaf drivers up to the 80th percentile. The 562
registers on ``clk`` directly reach their pins in 282 ps and get 184 ps of
stages on average (the macro pins included), most of the 760 balancing cells.
The gated groups come in at 348 to 424 ps before balancing, the latest being
the widest groups (``u_fir_lms.gclk_q`` 424 ps, ``u_slicer.gclk`` 421 ps,
``u_fir.gclk_product`` 418 ps). In route_8's log the latest group grew by
about one stage a round (455 to 502 ps). We think the leaf step delays drivers
that feed other tree cells as well as registers, which delays the groups
below them too, but this was not traced to a single driver.

The path lines above come from ``report_checks -format full_clock_expanded``
in a session of its own on the same database, which is not kept in the
repository.

The tree has 1,733 cells (276.4 um2): 617 BUFx12, 213 BUFx8, 759 BUFx2 and
144 ICGx2, all LVT. The macros lead the registers by at least 138 ps at SS and
69 ps at FF.

The placement estimate reads high. On route_8 the same script gives 479.5 ps
at SS on ``4_1_cts.odb``, 433.9 ps on ``6_final.odb`` with the flow's
``6_final.spef``, and sign-off gives 407.7 ps. At FF the three are 240.6,
214.8 and 235 ps. The 6_final figure comes from an earlier form of the script
that stopped after the latency table.

Variants
--------

============ ================================================================== ============ ============= ========
variant      change                                                             mean SS/FF   mean SS/FF    added
                                                                                before taps  measured      stages
============ ================================================================== ============ ============= ========
route_8      as released                                                        448.5/225.3  479.5/240.6   728
1            each clock gate at the centre of its registers, then legalized;    415.7/218.8  458.8/240.7   739
             a BUFx16f beside the clk pin drives the builder's roots
2            1, with leaf balancing to the median group                         399.2/210.8  432.6/226.1   232
3            2, with the builder's 35 delay buffers taken out, the register     381.0/200.3  no database   404
             tree delayed by 3 stages at its root, a BUFx8 of its own for
             registers on a shared driver, a BUFx12 at the pin
4            3, with SLVT tree buffers                                          329.8/185.6  no database   324
5            4, with the target fixed before balancing and the macros kept      319.3/180.3  no database   90
             off the register tree behind its delay stages
6            5, balancing to the 70th percentile                                330.5/186.0  no database   338
============ ================================================================== ============ ============= ========

The "before taps" column is the stage's own figure, taken before the macros
are hung on the tree and legalized. "Added stages" counts the flow's own
balancing cells from the stage's log, without the builder's. Hanging the macros put 31 to 43 ps on the
registers in every measured variant, because each macro buffer and its wire
load a tree net that registers hang on.

Variants 1 and 2 follow from the table above. Moving the root buffer to the
pin cut the port stage from 89.5 to 22.2 ps, but the trunk grew by 43 ps,
because the wire to the builder's roots is still there, now driven by the new
buffer. With the gates at their groups as well, variant 1 took 33 ps off the
stage's own mean. Balancing to the median took a further 16 ps off that mean
(26 ps measured) and left a third of the stages.

Variants 3 to 6 go after the cause of the balancing. They take the builder's
delay buffers out and delay the register tree once at its root, which cut the
stages to 90 to 404 and the mean before taps to 319 to 381 ps. None of them
wrote a database: the macro taps no longer found an early net. The tap step
picks ungated tree nets, and with the register tree delayed at its root only
the root net and the trunk above the gates were early enough. Macros that led
by less than 50 ps at FF were moved to earlier, more distant nets, whose new
loads slowed them further. In variant 5 the least lead at FF went from
3.4 ps in the first round to -54.6 ps in the third and stayed there. We
stopped variants 3 to 6 by hand in that loop (rounds 7, 7, 5 and 5), so their
final check did not run, but no lead at FF was near the 40 ps it requires.

SLVT tree buffers (variant 4 against 3) took 51 ps off the mean before taps.
By the kit's Liberty a BUFx12 is about 15% faster at SS in SLVT (26.4 against
31.2 ps at 11.5 fF and 20 ps input slew) and leaks about 72 nW against 7 nW
at TT, so about 1,000 tree buffers would cost about 0.07 mW of the block's
135 mW.
BUFx16f and BUFx24 are no faster than BUFx12 below 50 fF at SS, so the
root buffer of variant 1 gains nothing over a BUFx12.

Result
------

Variant 2 is now ``flow/cts.tcl``. Against route_8 on the same measurement:

====================================== ============== ==============
figure at 4_1_cts (placement)          route_8        variant 2
====================================== ============== ==============
mean latency at SS                     479.5 ps       432.6 ps
mean latency at FF                     240.6 ps       226.1 ps
leaf groups, 10% to 90%                468.0-494.5    408.6-446.0
leaf groups, least to latest           322.4-527.3    268.8-476.6
port registers from the mean, SS       -19.0/+41.9    -32.4/+43.4
macro lead, least, SS and FF           138.0, 68.9    137.7, 65.1
setup WNS / TNS at SS (before repair)  -126.5/-48,694 -115.3/-25,157
hold WNS at FF (before repair)         -45.5 ps       -45.7 ps
hold endpoints under 0 / 10 ps at FF   827 / 2,201    695 / 1,965
tree cells                             1,733          1,227
tree cell area                         276.4 um2      239.4 um2
design area                            13,712 um2     13,677 um2
====================================== ============== ==============

If the offset of route_8 holds, sign-off would give variant 2 about 360 to
370 ps at SS, well short of 300 ps. The spread of the leaf groups from 10% to
90% grew from 26 to 37 ps, so sign-off's skew may rise above 73 ps.

What limits the latency
-----------------------

- The trunk from the pin to the gates takes 246 ps in 5 to 6 LVT stages of
  30 to 48 ps each, and it still carries the builder's delay buffers (up to
  60 ps on a gated path).
- The balancing raises the 530 ungated flops by about 157 ps at their leaves.
  Delaying that tree once at its root (variants 3 to 6) takes its early nets
  away from the macro taps.
- The macro taps load register tree nets and cost the registers 31 to 43 ps.
  The next step is a short branch of its own for the macros, from the root
  buffer, with the register tree delayed at its root and SLVT tree buffers as
  in variant 5 (319 ps before taps).
- The widest gated groups (432, 312 and 178 registers) are the latest, with 3
  levels below their gates. A clone of the gate per region would take a level
  off them. It was not tried: the clone adds a cell that is not in the RTL,
  and whether sign-off's equivalence check accepts it was not checked.

Not run or not met
------------------

- The aim of 300 ps was not reached by any variant that wrote a database.
- No variant went through the repair after the tree, routing or sign-off, so
  hold buffers, power and sign-off's latency and skew are not known. The hold
  figures above are endpoint counts before repair.
- The clock gates' enable paths grew with the move. Setup WNS before repair
  improved, but the gating checks were not listed one by one.
- ``report_clock_skew`` counts clock gate and macro pins as well as
  registers, so its figures (218.7 ps in variant 2, 243.2 ps in route_8) are
  not sign-off's skew and are left out of the table.
- The run table (``runs/runs.csv``) keeps figures of finished stages after
  repair, which no variant has, so it has no row for this run.

Variants 7 to 9: a macro branch of its own
------------------------------------------

Variant 5 was taken up again with the macros on a branch of their own from
the ``clk`` pin instead of taps on the register tree. Each variant ran the
tree stage by hand on 3 threads on route_8's ``3_4_detail_place.odb``. The
registers' mean (the stage's own figure, macros not yet hung) is the same in
7 and 8, since only the branch changed.

========= ===================================================== ============= ================ ===============
variant   macro branch                                          registers     macro lead SS    macro lead FF
                                                                SS / FF (ps)  (ps)             (ps)
========= ===================================================== ============= ================ ===============
7         LVT ``BUFx12``: one at the pin, a spine between the   319.3 / 180.3 42.3 to 54.9     28.3 to 39.2
          rows, one at the middle of each row, one per macro
8         SLVT, one buffer at the pin per row, then one at the  319.3 / 180.3 82.3 to 108.7    34.5 to 56.4
          middle of the row (legalized into a channel), one
          per macro
9         8, with the row buffer at the macro pin nearest the   330.5 / 186.0 95.8 to 115.6    50.5 to 63.9
          middle of its row and balancing to the 70th
          percentile
========= ===================================================== ============= ================ ===============

In variant 7 the branch reached the macros at 260 to 273 ps at SS: 65 ps at
the root beside the pin (the port's ``BUFx2`` and the root), 77 ps for the
118 um leg to the spine, 59 ps to the rows and 60 to 70 ps from the row
buffers across the row. A ``BUFx12`` costs about 0.45 ps/um of wire at SS
here. Cutting a leg in two saves as much wire delay as the repeater adds, so
variant 8 took the spine stage out and gave each row its own root. The north
row was still late: its root leg is 21 um longer than the south row's, and
the legalizer put its row buffer 10 um east of the middle of the row, so the
west macros hung 65 um from it. Variant 9 puts the row buffer beside a macro
pin, which is a legal spot in a channel, and balances to the 70th percentile,
which makes the registers 11 ps later at SS and 6 ps later at FF. Every macro
then leads by 50.5 ps or more at FF, and the stage's check passes. Variant 9
is ``flow/cts.tcl`` from commit eb2d7cb.

Variant 9 against route_8, with ``scripts/clock_tree_report.tcl`` on the
stage's database (placement parasitics):

====================================== ============== ==============
figure at 4_1_cts (placement)          route_8        variant 9
====================================== ============== ==============
mean latency at SS                     479.5 ps       339.2 ps
mean latency at FF                     240.6 ps       189.3 ps
leaf groups, 10% to 90%                468.0-494.5    324.2-368.3
port registers from the mean, SS       -19.0/+41.9    -15.7/+31.4
macro lead, least, SS and FF           138.0, 68.9    104.4, 53.8
hold endpoints under 0 / 10 ps at FF   827 / 2,201    540 / 1,926
tree cells                             1,733          1,280
tree cell area                         276.4 um2      257.8 um2
====================================== ============== ==============

With route_8's ratio of sign-off to this estimate (0.85), variant 9 should
read about 290 ps at sign-off. The spread of the leaf groups from 10% to 90%
grew from 26 to 44 ps, because the widest gated groups stay about 30 ps later
than the target. The 338 balancing stages are fewer than route_8's 760 but
more than variant 2's 232.

Variant 10: the tree's power
----------------------------

Run route_10 built variant 9 and drew 0.39 mW more than route_8, all of it in
the clock network (``runs/route_10.rst``). Two of its parts were chosen for
balance rather than speed. The builder's dummy loads (378 cells, 0.25 mW)
even out the loads of its leaf buffers, which the balancing after the tree
does again on measured arrivals. The ``BUFx8`` that gives an early leaf
group its own driver before its delay stages (193 cells, 0.63 mW) drives a
group that is early by construction. Variant 10 builds the tree with
``-dont_use_dummy_load`` and uses a ``BUFx4`` there (commit 41b2351). It ran
by hand on 4 threads on route_8's ``3_4_detail_place.odb``, and
``report_power`` at SS with placement parasitics gave the clock network of
each database:

====================================== ============== ==============
figure at 4_1_cts (placement)          variant 9      variant 10
====================================== ============== ==============
registers' mean, stage's own, SS/FF    330.5 / 186.0  328.3 / 184.6
mean latency at SS / FF (report)       339.2 / 189.3  337.0 / 188.0
leaf groups, 10% to 90% (SS)           324.7-367.5    324.9-364.8
port registers from the mean, SS       -15.7/+31.4    -14.0/+31.6
macro lead, least, SS and FF           104.4, 53.8    106.0, 53.3
clock network power at SS (estimate)   6.61 mW        5.77 mW
tree cells                             1,280          1,309
====================================== ============== ==============

If the clock network's share of the change holds at TT, the block would draw
about 134.7 mW, under route_8's 134.96 mW. Run route_11 built variant 10
from route_8's placement and drew 134.62 mW, but failed sign-off's slew limit
on one scan input, for a cause outside the tree (``runs/route_11.rst``).
