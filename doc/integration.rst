Alewife-RDC integration notes
=============================

``alewife_rdc`` is one hardened block in ASAP7 on the seven-layer stack of the
SoC (M1 to M7). It holds the read front end with its 16 ``fakeregfile_64x64`` table
macros, runs its core on ``clk`` at 1.0 GHz and its AHB-Lite slave on ``hclk``
at 250 MHz, and is fed on VDD and VSS from M7. The function is given in the
Alewife-RDC specification and the ports in the Alewife-RDC interface
specification.

Views
-----

``make views`` runs the flow to the final database and writes the views into
``build/flow/views/``, and ``make signoff`` makes them too. Each timing model
comes from an OpenROAD session that has loaded the Liberty of its corner
alone. The abstract and the timing models are also committed in ``views/``, and
the sign-off run checks that they equal the ones built from the final
database (``rebuilt``). After a new layout the built LEF and Liberty files
are copied from ``build/flow/views/`` into ``views/`` and committed with the
run's record.

======================================= ==========================================================
file                                    contents
======================================= ==========================================================
``alewife_rdc.gds``                     layout, M1 to M7, streamed from the final DEF
``alewife_rdc.lef``                     abstract: outline, signal pins, VDD and VSS pins on the
                                        M7 straps, and M1 to M7 blocked except at the pins
``alewife_rdc_func_ss.lib``             timing model, functional mode, SS (0.63 V, 100 C)
``alewife_rdc_func_tt.lib``             timing model, functional mode, TT (0.70 V, 25 C)
``alewife_rdc_func_ff.lib``             timing model, functional mode, FF (0.77 V, 0 C)
``alewife_rdc_shift_ss.lib``            timing model, scan shift mode, SS
``alewife_rdc_shift_tt.lib``            timing model, scan shift mode, TT
``alewife_rdc_shift_ff.lib``            timing model, scan shift mode, FF
``alewife_rdc.v``                       final netlist, without tap and filler cells
``alewife_rdc_physical.v``              final netlist with tap and filler cells and the VDD
                                        and VSS connections
``alewife_rdc.spef``                    parasitics of the final database, extracted with the
                                        seven-layer rules
``alewife_rdc_func.sdc``                block constraints, functional mode, propagated clocks
``alewife_rdc_shift.sdc``               block constraints, scan shift mode, propagated clocks
``alewife_rdc_clock_latency_*.txt``     clock latency report of each mode and corner, with the
                                        mean register latency of each clock
======================================= ==========================================================

The SDC files are written by OpenSTA from ``constraints/func.sdc`` and
``constraints/shift.sdc`` after the clock tree is built, so each port budget
names the register whose clock arrival it counts from. The reasons for the
exceptions are given as comments in the project's SDC files, and not in the
written copies.

One extraction serves all corners, because the kit's extraction rules have a
single RC corner. The SPEF is the one that the flow times the block with at
SS, TT and FF.

The abstract blocks every layer that holds a shape over the whole outline,
except around the pins. A signal pin is left free with 0.072 um around it,
because the router treats the blockage as wide metal, which must keep that
distance from a minimum-width wire. Each supply strap is left free over its
own outline only. The read-back of run ``route_16`` finds no metal of the
block in the free area other than the pins' own.

Outline and pins
----------------

The outline is 205.632 x 128.520 um (1.6:1), a core of 201.312 x 124.200 um
with a 2.16 um margin on each side (run ``route_16``). Data flows from west to east.
Signal pins are 0.024 um wide and reach 0.192 um into the block, on the routing
tracks of their layer. VDD and VSS are pins on the M7 straps (see Power below).

The pin order is written from the final database by ``make pin-order`` into
``build/flow/alewife_rdc_pins.csv``, and a copy is kept in
``views/alewife_rdc_pins.csv``. It lists every signal port with its direction,
edge, place in order along the edge, layer, and the centre of its pin. Pins
are numbered from 1 on each edge, from south to north on the west and east
edges and from west to east on the north and south edges. The pins follow from
the floorplan alone, so every run of one floorplan gives the same file (the
databases of commits 40108fa, 499b46b and 3547e38 give identical files), and
the sign-off run compares the copy with the one just built. After a change to
the floorplan or to ``flow/pins.tcl`` we copy the new file into ``views/`` and
commit it. The table below groups the file by interface (run ``route_16``).
Positions are the pin centres in um, along the edge from the south-west
corner of the outline.

====== ===== ======== ================================================== =================
edge   layer order    ports                                              position (um)
====== ===== ======== ================================================== =================
west   M4    1-8      ``afe_vga_code[0]`` to ``[7]``                     20.796-36.012
west   M4    9-14     ``afe_offset_code[0]`` to ``[5]``                  38.172-49.068
west   M4    15-17    ``rst_n``, ``clk``, ``afe_valid``                  51.228-55.548
west   M4    18-41    ``afe_sample[0]`` to ``[23]``                      57.756-107.724
north  M5    1-4      ``hclk``, ``hresetn``, ``hsel``, ``hready``        3.180-4.716
north  M5    5-17     ``htrans[0..1]``, ``hwrite``, ``hsize[0..2]``,     5.244-11.580
                      ``hburst[0..2]``, ``hprot[0..3]``
north  M5    18-33    ``haddr[0]`` to ``[15]``                           12.060-19.932
north  M5    34-65    ``hwdata[0]`` to ``[31]``                          20.460-36.732
north  M5    66-97    ``hrdata[0]`` to ``[31]``                          37.260-53.532
north  M5    98-99    ``hreadyout``, ``hresp``                           54.060-54.588
east   M4    1-11     lane 0: ``det_sample[0..9]``, ``det_bit[0]``       14.556-37.164
east   M4    12-22    lane 1: ``det_sample[10..19]``, ``det_bit[1]``     39.420-61.980
east   M4    23       ``det_valid``                                      64.236
east   M4    24-34    lane 2: ``det_sample[20..29]``, ``det_bit[2]``     66.540-89.100
east   M4    35-45    lane 3: ``det_sample[30..39]``, ``det_bit[3]``     91.356-113.964
south  M5    1-2      ``test_mode``, ``scan_en``                         3.180-4.716
south  M5    3-34     ``scan_in[i]`` then ``scan_out[i]``, chain 0 to 15 6.300-54.588
====== ===== ======== ================================================== =================

Buses run from bit 0 upwards within each group. The north and south pins stay
west of the macro rows, which both begin at x = 56.592 um.

Nothing above M7
----------------

The block has no shape on M8 or M9, and the SoC has neither layer. The abstract
blocks M1 to M7 over the whole outline, so no signal or strap of the top can
cross the block, and all connections are made at the pins on its edges.
``flow/views.tcl`` stops if the abstract holds a metal or cut layer outside M1
to M7, and ``scripts/check_gds_layers.py`` (``make own-checks``) does the same
for the GDS.

Clocks
------

The two clocks are asynchronous to each other. The top must treat all paths
between them as asynchronous. Inside the block the crossing is a four-phase
handshake (Alewife-RDC specification, section Clocks and resets).

======== ====== =========== =========== ================================ ================================
clock    edge   func        shift       insertion delay at SS            insertion delay at FF
======== ====== =========== =========== ================================ ================================
``clk``  west   1.0 ns      10 ns       300 ps (run ``route_16``)        192 ps (run ``route_16``)
``hclk`` north  4.0 ns      10 ns       144 ps (run ``route_16``)        87 ps (run ``route_16``)
======== ====== =========== =========== ================================ ================================

The insertion delay is the mean latency from the clock pin to the registers of
the block, as the sign-off run measures it. The clock tree of the top must reach ``clk`` and ``hclk`` earlier than
its own registers by that amount, so that both sets of registers line up. Each model carries the
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on both clock
pins, and the latency reports in the views give the spread over the registers.
Note that the clock pins of the table macros are clocked earlier than the
flops on purpose, from a branch of their own (Alewife-RDC specification,
sections Clock trees and Timing budget). Release 1.2 (run ``route_14``) had
292 ps at SS and 187 ps at FF for ``clk``, so a top balanced to it must be
balanced again. ``hclk`` is within 1 ps of release 1.2.

Timing models
-------------

The block is built to the port budgets of the Alewife-RDC interface
specification (section Ports), counted from the mean clock arrival at its
registers. The top may
therefore use the budget outside each pin, for example 450 ps from a detector
output pin to its capturing register.

The models are made by ``write_timing_model`` from an SDC without
``set_driving_cell``. With a driver, the tool adds the delay of the driver to
each arc, including those from the clock pins, and the top would read hold
better than it is. The tool also leaves out all timing derates, so the models
carry no on-chip variation and the top must derate the block as it derates its
own cells (the block is closed with 5%). Setup and hold checks are single
values that do not depend on the slew at the pin, and clock-to-output arcs are
tables of the output load only. The clock arcs assume a sharp edge at the
clock pins. At SS the mean register latency of ``clk`` is 265.4 ps with a sharp
edge and 298.5 ps behind the SDC's port driver (``BUFx2``), so the top must add
the delay that its own clock slew causes in the block's first clock buffer (the
views' latency reports of run ``route_16``).

The top must time the block with propagated clocks. With an ideal clock,
OpenSTA moves the block's clock pin earlier by the ``min_clock_tree_path``
arc, which is set by the early branch of the table macros and not by the
flops. In run ``route_16`` the arc is 160 ps at SS against a mean of 265 ps,
both with a sharp edge, so every port arc would be off by about 105 ps.
``tests/views/read_back.tcl`` shows the propagated set-up
at a one-instance top. It moves every external delay by the mean register
latency, which stands for a clock tree of the top that reaches the block's
clock pins that much earlier than its own registers.

Power
-----

VDD and VSS are pins on the M7 straps of the block, which run north to south. Each
rail has a strap every 8.192 um, 0.416 um wide, and the rails alternate. Over each
table macro every strap is doubled by a short strap joined to it below. M6
carries the horizontal straps and M5 carries none. Supplies enter at M7 feed
points on every full-length strap of both rails, in rows 19.24 um apart (y =
6.55 to 121.97 um at the feeds' centres), each feed a 0.73 um stretch of the strap.
``scripts/power_sources.py`` writes the list in
``signoff/alewife_rdc.power.toml`` from the final database, and ``make final``
writes it again. The top must deliver both rails at these points.

The static drop limit of 3% per rail is taken by the block alone, with ideal
sources at the feed points and each macro at 7.5 mW (its Liberty power plus
2 mW). The drop in the grid of the top up to the feed points adds to it, so the
top must budget for both. In run ``route_16`` the block's own drop was 2.27%
on VDD (15.9 mV) and 2.26% on VSS (15.8 mV), each at a table macro of the
north row, which leaves the top 0.73% of the 3% before the cells of the block
see more than the limit, if the top holds the block to the same 3% in all.

The straps take 13.9% of the M6 tracks and 15.8% of the M7 tracks over the
block (``check_straps.py``, run ``route_16``). The abstract blocks M1 to M7 over
the whole block, so the top gets no routing track across it.

The block has one supply pair, so all its power is on VDD and returns on VSS:
136.4 mW at TT in run ``route_16``, from the sign-off bench's ``workload`` run
(``clk`` at 1 ns, ``hclk`` at 4 ns, activity from a run without cell delays, so
glitch power is left out). Sign-off gives 120.2 mW of it to the 16 table
macros (their Liberty power, typical view only, so an estimate) and 2.3 mW to
leakage.

Modes and scan
--------------

The SoC must hold ``test_mode`` and ``scan_en`` low outside test. The block
has one test mode besides the functional one.

=========== ============= =========== ================ ================= =========================
mode        ``test_mode`` ``scan_en`` ``rst_n``        ``hresetn``       clocks
=========== ============= =========== ================ ================= =========================
``func``    0             0           as needed        as needed         ``clk`` 1.0 ns, ``hclk`` 4.0 ns
``shift``   1             1           1                1                 both 10 ns
=========== ============= =========== ================ ================= =========================

``test_mode`` forces all clock gates open and bypasses the reset
synchronizers. There are 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``, and
no chain is longer than 600 flops (5,748 flops in all, the longest chain 377, run
``route_16``). Each scan flop passes its inverted output (QN) to the next, so
the data inverts at every stage of a chain. The scan ports are timed in the
functional mode too, with 200 ps on ``clk`` and 800 ps on ``hclk``, because
they toggle there. In shift mode they have 2 ns.

The scan description for the tester is written from the final database by
``make scan-chains`` into ``build/flow/alewife_rdc_scan.stil``. It holds the
STIL ``Signals`` and ``ScanStructures`` blocks. Each chain gets its ports,
clock, length, overall inversion and its cells in shift order, starting from
the cell next to ``scan_in[i]``. A ``!`` before a cell marks an inversion
between that cell and the one before it (or ``scan_in[i]``), and a ``!`` after
the last cell marks one on the way to ``scan_out[i]``. Timing, procedures and
patterns are left to the test program. The chains of run ``route_16`` are:

========= ================= ================== ========== ====== ============================
chain     input             output             clock      flops  ``scan_in`` to ``scan_out``
========= ================= ================== ========== ====== ============================
0 to 13   ``scan_in[i]``    ``scan_out[i]``    ``clk``    377    inverting
14        ``scan_in[14]``   ``scan_out[14]``   ``clk``    367    inverting
15        ``scan_in[15]``   ``scan_out[15]``   ``hclk``   103    inverting
========= ================= ================== ========== ====== ============================

The chains are stitched again after the clock tree, in the order of the tree
(Alewife-RDC specification, section Scan order), so that neighbours in a
chain share a leaf clock net wherever they can. Their order therefore follows
the placement and the tree and changes with either, even for one netlist. The
description is built with each run and not kept in the repository, and the
tester must take it from the same run as the GDS.

There are no lock-up latches. No chain mixes ``clk`` and ``hclk``, and within
a chain every flop takes the same ``clk`` edge through the open clock gates,
so the links between gated groups are closed by hold repair like any other
path.

``make scan-shift`` shifts a random pattern through every chain of the final
netlist and takes the chains from this description. It compares each
``scan_out[i]`` with the pattern after the described length and inversion,
and in the last 16 shift cycles it also reads the state of every cell, so a
chain stitched in another order than the description fails.

Resets
------

The rules are given in the Alewife-RDC interface specification, section
Resets, and the SoC must keep them:

- ``rst_n`` is asynchronous and active low. It must stay low for at least 32
  ``clk`` cycles with both clocks running.
- ``hresetn`` is synchronous to ``hclk``. It is asserted and released just
  after a rising ``hclk`` edge and must stay low for at least 2 ``hclk``
  cycles.
- After ``rst_n`` rises, the first block is accepted at the third ``clk``
  edge. AHB transfers sampled before the third ``hclk`` edge end with ERROR.

Reset does not clear the tables. Software preloads them through the AHB slave
while ``table_en`` is 0 (Alewife-RDC interface specification, section Tables
and ownership).

Stack script
------------

``scripts/make_platform.py`` derives the seven-layer platform from the ASAP7
platform installed with the flow. It is run by ``make platform`` (and by every
flow target) as

::

    python3 scripts/make_platform.py [--source $FLOW_HOME/platforms/asap7] [--out build/platform/asap7_7m]

and prints the layers and vias it removed and a digest of the result. It
copies the kit's platform, removes M8, M9 and the kit's ``Pad`` layer above
them, with the cut layers V7, V8 and V9 and every via and via rule that uses
them, from the technology LEF, the routing tracks, the RC settings
(``setRC.tcl``) and the extraction rules, so that M7 has nothing above it, and
sets the flow's top routing layer to M7. It changes nothing else.

The cell libraries (Liberty, LEF and GDS) and the kit's DRC and LVS decks are
used as installed, and the hand-off timing models are written from the kit's
Liberty. The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on
their GCLK arcs, and OpenSTA passes no edge through a gate whose ``SE`` is held
at 1. The flow's shift-mode timing (the routed database's timing before and
after the ECO, and the shift models) therefore leaves ``test_mode`` free, so
that the flops behind the gates are timed there as sign-off times them. The
hand-off shift SDC holds ``test_mode`` at 1 as the tester does.

Not yet characterised
---------------------

- Release 1.3's build is run ``route_16``. The timing models in ``views/``
  come from its final database, and the abstract and pin order came out
  byte for byte equal to release 1.2's. A top built on release 1.2's abstract
  keeps its placement, but must read the new models and balance its clock
  tree again (see Clocks above). Route_16's views were read back at a
  one-instance top in OpenROAD, OpenSTA and KLayout (``NUM_CORES=2 python3
  tests/views/read_back.py``), which printed ``read_back: PASS every view``,
  shift mode included.
- The table macro has a typical Liberty view only. Every model, SS and FF
  included, times the table macros with it. The port arcs begin or end at
  flops, but the clock arcs (``min_clock_tree_path`` is a macro clock pin) and
  the clock latencies rest on it, so those figures are estimates. Our own
  analysis of the block adds a 10% derate to the macro, which the models
  leave out with the other derates.
- The models have no power data.
- The abstract has no antenna values, so nets that cross the block edge must be
  checked for antennas in the merged GDS of the top.
- There are no constraints for capture at speed.
