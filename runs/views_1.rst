Hand-off views of route_3, read back
====================================

Run ``views_1`` is the views stage (``flow/views.tcl``, ``flow/stages.py``
stage ``7_views``) on the final database of run ``route_3`` (commit 3547e38,
``6_final.odb`` and its SPEF), with the views scripts of this commit, on 3
threads. It writes six timing models (func and shift at SS, TT and FF), the
abstract, both netlists, the hand-off SDC of each mode, the clock latency
reports, and copies of the SPEF and GDS. The stage took 18.7 min. Then
``tests/views/read_back.py`` read every view back in the tool that consumes
it.

The committed abstract and models in ``views/`` equal the built ones:
``signoff run signoff/alewife_rdc.toml --only rebuilt`` printed ``PASS
rebuilt 7 of 7 items passed`` (the LEF equal, each Liberty with 0 entries
apart). ``scripts/check_gds_layers.py`` on the delivered GDS printed ``PASS
25467802 shapes on 38 layers of top cell alewife_rdc``.

========================== ============================= ==================================================
view                       read by                       result
========================== ============================= ==================================================
abstract                   OpenROAD, one-instance top    204.336 x 129.330 um, 221 pins (86 shapes on M4,
                                                         133 on M5, 48 VDD and VSS straps on M7); pin access
                                                         finds 743 access points, no pin without one
timing models, func        OpenSTA at the same top       every port group within its budget at SS, TT, FF;
                                                         no arc from the 8 unread AHB inputs
timing models, shift       OpenSTA at the same top       **FAIL**: no arc on ``scan_in[0..14]``,
                                                         ``det_sample``, ``det_bit`` and 14 of 15
                                                         ``scan_out[0..14]`` (see below)
GDS                        KLayout, with the abstract    top cell ``alewife_rdc``, extent equal to the LEF
                                                         size, M1 to M7 and no layer above, every pin drawn
                                                         and labelled, no foreign metal where the abstract
                                                         leaves the top free
netlist, SPEF, SDC         OpenSTA                       86,777 instances, 380 drivers without parasitics;
                                                         setup +4.2 ps at SS, hold +8.1 ps at FF (func)
physical netlist           OpenROAD (link only)          456,171 instances, 365,122 fillers, 4,272 taps,
                                                         VDD and VSS
========================== ============================= ==================================================

Port slack at the top in the functional mode, from the models (ps, worst
port of each group, external delays moved by the mean register latency):

==================== ========== ========== ========== ========== ========== ==========
group                setup SS   hold SS    setup TT   hold TT    setup FF   hold FF
==================== ========== ========== ========== ========== ========== ==========
AFE inputs           97.1       152.9      175.6      101.0      215.7      65.8
AFE outputs          35.8       169.0      125.7      116.8      172.8      87.2
detector outputs     239.4      109.9      326.9      73.1       374.2      51.4
AHB inputs           1952.4     98.5       2057.8     62.5       2113.8     41.9
AHB outputs          2068.0     92.9       2137.6     62.3       2175.9     43.2
scan inputs 0 to 14  569.2      50.0       619.4      41.2       650.2      36.4
scan outputs 0 to 14 370.3      115.0      481.6      76.7       546.4      53.6
==================== ========== ========== ========== ========== ========== ==========

The mean register latency of ``clk`` is 342.2 ps at SS, 258.3 ps at TT and
209.9 ps at FF with a sharp edge at the pin, and 393.5 ps at SS behind the
SDC's ``BUFx2`` driver. The figures differ from the flat sign-off of run
``signoff_3`` (``afe_offset_code[3]`` output setup 54.5 ps at SS against
35.8 ps here, ``afe_sample[15]`` setup 120.5 ps at TT against 175.6 ps).
The likely causes are that at the top the 5% derate falls on the whole
clock-to-output arc, that the setup and hold arcs carry none, and that the
top has no port drivers. We have not traced the difference. The
``min_clock_tree_path`` arcs end at a macro clock pin, and every clock
latency includes the macros' clock pin loads. Both come from the
typical-only Liberty of ``fakeregfile_64x64``, so the clock arcs and the
latencies at SS and FF are estimates, and the port slacks above with them.
No port path passes a macro: in the flat func timing at SS,
``report_checks -through`` the 3,328 macro pins finds no path to an output
and, from the inputs, only the clock to ``rclk``.

========================== =================================== ================================
item                       before                              after
========================== =================================== ================================
pin access at the top      DRT-0073 with a cut-out of one      743 access points, 221 pins
                           pitch (0.048 um)
metal of the block in the  1 piece on M4 with cut-outs of two  none
free area of the abstract  pitches (``afe_sample[4]`` jog)
input pin capacitance      5.72 fF (``afe_valid``)             0.72 fF
model area                 13,883 um2 (cells)                  26,426.775 um2 (outline)
``pg_pin`` groups          none                                VDD and VSS, on every pin
shift model at TT          none                                written
========================== =================================== ================================

Cause and fix
-------------

``write_abstract_lef -bloat_occupied_layers`` blocks each occupied layer over
the whole outline, pins included. The views stage now cuts each signal pin
out of the blockage. With a cut-out of one track pitch (0.048 um on M4) the
router's pin access at the top still printed ``[ERROR DRT-0073] No access
point for u_block/afe_offset_code[0] (alewife_rdc)``, because the router
counts the blockage as wide metal, which the kit's spacing tables keep
0.072 um from a minimum-width wire. The abstract without any cut-out was not
tried at the top. Two pitches (0.096 um) let the router
reach every pin, but then the GDS read-back found a wire of the block in the
free area: ``afe_sample[4]`` jogs to the track two below its pin at
x = 0.205 um. The cut-out is now exactly 0.072 um, which leaves that jog under
the blockage. Each supply strap is cut out to its own outline.

The first models gave each input a pin capacitance of about 5.7 fF, the
SDC's ``set_load 5`` on the inputs plus the pin (0.72 fF for ``afe_valid``).
The model SDC now leaves out ``set_load`` as well as ``set_driving_cell``.
``write_timing_model`` writes no ``pg_pin`` groups and gives the summed cell
area (13,883 um2) as the cell's area, so the stage adds ``voltage_map``,
``pg_pin`` groups for VDD and VSS, ``related_power_pin`` and
``related_ground_pin`` on every pin and bus, and the outline's area
(26,426.775 um2). ``return`` at the top level of the script stopped the
stage in its TT session with an error and was replaced by ``exit``.

At a top with ideal clocks, OpenSTA moves the block's clock pin earlier by
the ``min_clock_tree_path`` arc (183.1 ps at SS), which is set by the early
taps of the table macros and not by the mean of the flops (342.2 ps). The
first read-back set the pin latency to the mean as well and read
``afe_inputs`` setup as -100.5 ps. The read-back now propagates the clocks
and moves each external delay by the mean register latency of its clock, and
the integration notes tell the top to do the same.

Each read-back script was seen to fail once. ``tests/views/read_back.tcl``
on a copy of the SS model with the setup arc of ``afe_valid`` raised by
400 ps printed ``FAIL SS func: afe_inputs misses its budget`` (setup
-275.6 ps), and ``tests/views/read_back_gds.py`` failed on the abstract with
cut-outs of two pitches, as told above.

Not checked, and weaknesses found
---------------------------------

- The shift models have no arc on most clk-domain scan and detector
  ports, and the flat shift timing has the same gap. Probed on the flat
  database with ``constraints/shift.sdc``, ``scan_in[0]`` reaches
  ``g_lane[0].g_lag[3].u_vtable.bin11[0]$_DFF_P_/SI`` on an unconstrained
  path, and only the falling edge of ``clk`` reaches that flop's clock pin
  through the clock gate ``u_gate11.icg`` (``ICGx2``, ``SE`` tied to 1 by
  ``test_mode``). The scan flops behind clock gates thus seem to have no
  timed shift path, although the sign-off run reports none of them
  unconstrained. The read-back fails on this and is left failing. The cause
  inside OpenSTA's handling of the gate is not traced.
- ``report_parasitic_annotation`` finds 380 drivers without parasitics in the
  SPEF. They were not listed or traced.
- The physical netlist is linked but not compared with the layout (no LVS on
  it). The 16 table macros draw ``port VDD not found`` and ``port VSS not
  found`` warnings, because the macro's Liberty has no ``pg_pin`` groups.
- The hand-off SDC was read back only with the netlist and SPEF of the block,
  and not at a top. The SPEF was read only by OpenSTA.
- The models carry no derate and no power data, and their setup and hold
  arcs do not depend on the slew at the pin.
- The free area of the abstract was checked on the GDS by whether each piece
  of metal in it touches a pin shape of the LEF, and not by net name.
- Nothing here was run by ``make``. The stage's commands were run directly
  (``run_stage`` of ``flow/stages.py``), because ``make views`` would have
  rerun the flow from ``2_5_pdn``, whose script has changed since 3547e38.
