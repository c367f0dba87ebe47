Alewife-RDC interface specification
===================================

This document gives what is seen at the ports and registers of ``alewife_rdc``,
fully enough to verify the block from. The function behind it is in the
specification (the plan).

Ports
-----

Budgets count from the mean clock arrival at the registers, with a
``BUFx2_ASAP7_75t_L`` driver and 5 fF on every port.

================================ ===== ====== ========================================= ==================
port                             dir   edge   meaning                                   budget (func)
================================ ===== ====== ========================================= ==================
``clk``                          in    west   core clock, 1.0 GHz
``rst_n``                        in    west   core reset, asynchronous, active low
``afe_valid``                    in    west   ``afe_sample`` holds a block this cycle   input 650 ps
``afe_sample[23:0]``             in    west   lane ``l`` in bits ``6l+5:6l``, signed    input 650 ps
``afe_vga_code[7:0]``            out   west   VGA gain code, unsigned                   output 650 ps
``afe_offset_code[5:0]``         out   west   offset code, signed                       output 650 ps
``det_valid``                    out   east   the detector registers hold a new slot    output 450 ps
``det_sample[39:0]``             out   east   lane ``l`` in bits ``10l+9:10l``, signed  output 450 ps
``det_bit[3:0]``                 out   east   tentative decision of lane ``l``, 1 = +1  output 450 ps
``hclk``                         in    north  fabric clock, 250 MHz
``hresetn``                      in    north  fabric reset, synchronous to ``hclk``     input 1.6 ns
``hsel``, ``haddr[15:0]``,       in    north  AHB-Lite address phase                    input 1.6 ns
``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hburst[2:0]``,
``hprot[3:0]``, ``hready``
``hwdata[31:0]``                 in    north  AHB-Lite write data                       input 1.6 ns
``hrdata[31:0]``                 out   north  AHB-Lite read data                        output 1.6 ns
``hreadyout``, ``hresp``         out   north  AHB-Lite response                         output 1.6 ns
``scan_en``, ``test_mode``       in    south  scan shift enable, test mode              shift mode only
``scan_in[15:0]``                in    south  scan chain inputs                         shift mode only
``scan_out[15:0]``               out   south  scan chain outputs                        shift mode only
================================ ===== ====== ========================================= ==================

``scan_en`` and ``test_mode`` are 0 in functional use. Before scan insertion the
scan outputs are tied low.

AFE and detector
----------------

A block is accepted on every ``clk`` edge at which ``afe_valid`` is high and the
core is out of reset. The detector sees slot ``c`` at edge ``c+9``: ``det_valid``
is high for one cycle and ``det_sample`` and ``det_bit`` hold the slot's four
results. When ``det_valid`` is low, ``det_sample`` and ``det_bit`` keep their last
values. With ``afe_valid`` high in every cycle and no slip, ``det_valid`` is high
in every cycle after the first nine, so the block delivers exactly four samples
per cycle. A slip costs one ``det_valid`` cycle.

``afe_vga_code`` and ``afe_offset_code`` change at most once per cycle and are
valid in every cycle.

AHB-Lite slave
--------------

The slave is a plain AHB-Lite slave on ``hclk``. A transfer is taken when
``hsel``, ``hready`` and ``htrans[1]`` are high at a rising ``hclk`` edge. IDLE
and BUSY transfers get a zero-wait OKAY. ``hburst`` and ``hprot`` are ignored, so
each beat of a burst is a transfer of its own. Only word transfers are accepted:
a transfer with ``hsize`` other than 2, or with ``haddr[1:0]`` not 0, ends with
ERROR and has no effect.

A valid transfer inserts wait states (``hreadyout`` low) while the access crosses
into the core and back, about six ``hclk`` cycles for a register. Its
end is an OKAY, or the two-cycle ERROR response (``hresp`` high with ``hreadyout``
low, then with ``hreadyout`` high). Read data is on ``hrdata`` in the cycle in
which ``hreadyout`` rises with OKAY. The number of wait states is not fixed and
the testbench must not rely on it.

Address map
-----------

============================= ========================================== ==========
address                       contents                                   response
============================= ========================================== ==========
``0x0000`` to ``0x0FFF``      registers below                            OKAY, ERROR
                                                                         at an
                                                                         unlisted
                                                                         offset
``0x1000`` to ``0x1FFF``      none                                       ERROR
``0x2000`` to ``0x3FFF``      tables                                     see below
``0x4000`` to ``0xFFFF``      none                                       ERROR
============================= ========================================== ==========

A table word is addressed by ``haddr[12:11]`` (lane), ``haddr[10:9]`` (lag),
``haddr[8:3]`` (entry) and ``haddr[2]`` (half). Half 0 is bits 31:0 of the 64-bit
entry (bins 0 and 1) and half 1 is bits 63:32 (bins 2 and 3). A write changes
exactly the addressed half. A read returns it.

Registers
---------

Bits not listed read as 0 and ignore writes.

======== ================ ====== ======================================================== ===============
offset   name             bits   field                                                    reset
======== ================ ====== ======================================================== ===============
0x000    CTRL             0      ``table_en``: the datapath owns the tables               0
                          1      ``fir_freeze``: FIR LMS holds                            0
                          2      ``table_freeze``: no table update is written             0
                          3      ``timing_freeze``: timing loop holds                     0
                          4      ``vga_freeze``: gain loop holds                          0
                          5      ``offset_freeze``: offset loop holds                     0
0x004    STATUS           0      ``slow_clock``, sticky, write 1 to clear                 0
                          1      ``skip_pending``, read only                              0
                          2      ``table_busy``: a table update is in flight, read only   0
0x008    TARGET           7:0    ``A``, unsigned                                          64
                          10:8   ``g0``, signed                                           1
                          14:12  ``g1``, signed                                           2
                          18:16  ``g2``, signed                                           1
0x00C    BIN_TH0          11:0   ``th0``, signed                                          -128
0x010    BIN_TH1          11:0   ``th1``, signed                                          0
0x014    BIN_TH2          11:0   ``th2``, signed                                          128
0x018    TABLE_MU         7:0    ``table_mu``, table step                                 4
0x01C    FIR_MU           2:0    ``fir_mu``, left shift of the LMS step                   0
0x020    FIR_MASK         T-1:0  ``fir_mask``, tap ``t`` adapts when bit ``t`` is set     all ones but
                                                                                          bits 1 and 2
0x024    TL_GAIN          7:0    ``tl_kp``, proportional gain                             64
                          15:8   ``tl_ki``, integral gain                                 4
0x028    GAIN_MU          7:0    ``vga_mu``                                               4
                          15:8   ``off_mu``                                               4
0x02C    PHASE            7:0    ``P``, signed, read: the phase; write: see below         0
0x030    VGA_CODE         7:0    read: ``afe_vga_code``; write: sets the code             128
0x034    OFFSET_CODE      5:0    read: ``afe_offset_code``; write: sets the code          0
0x100    FIR_COEF[t]      9:0    ``w[t]``, signed; ``t`` from 0 to ``T-1`` at             256 for t = 2,
+ 4t                             ``0x100 + 4t``                                           else 0
======== ================ ====== ======================================================== ===============

``T`` is ``FIR_TAPS``. ``FIR_COEF`` offsets from ``T`` up are unlisted. A write to
``PHASE`` clamps the value to -96 .. +63, clears the timing loop's integrator
and never sets ``slow_clock``. ``table_busy`` is 1 after edges ``c+6`` to ``c+9``
of every valid slot that owns the tables, and after ``c+10`` too when its update
is written.

Tables and ownership
--------------------

While ``table_en`` is 1 the datapath owns the tables, and a table transfer ends
with ERROR and changes nothing. While it is 0, a table transfer waits until no
table update is in flight (at most five ``clk`` cycles after ``table_en`` fell),
then performs a masked write of the addressed half or a read of it.

When two requests meet on one address or resource, the outcome is:

=============================================================== =====================================================
case                                                            outcome
=============================================================== =====================================================
host write to ``FIR_COEF[t]`` and an LMS step of tap ``t``      the host value is taken, the step is lost
on one edge
host write to ``PHASE``, ``VGA_CODE`` or ``OFFSET_CODE``        the host value is taken, the loop's step is lost
and a loop step on one edge                                     (for ``PHASE``, the integrator update too, and the
                                                                integrator is cleared)
host write of 1 to ``slow_clock`` and a new underflow on one    the bit stays set
edge
host table transfer with ``table_en`` at 1                      ERROR, nothing changes
host table transfer with ``table_en`` at 0, updates in flight   waits until they are written, then performs
``table_en`` falls with updates in flight                       they are written; the slots after it take no
                                                                correction and write nothing
read and write of one entry on one edge                         the read returns the old word
update of an entry still in flight when a slot reads it         forwarded as the specification's table rules give
two updates in a row to one entry and bin                       both count
``afe_valid`` low                                               a bubble: no history, loop or table changes, no
                                                                ``det_valid``
slip                                                            the next valid block is discarded, so one
                                                                ``det_valid`` is missing
slip in an ``afe_valid`` gap                                    the skip waits for the next valid block
phase below -96 after a loop step                               held at -96, ``slow_clock`` set
=============================================================== =====================================================

Saturations are part of the arithmetic: the interpolator output to 8 bits,
``y_lin`` to 12, the FIR error to 5, the FIR accumulators to 22, the table entries
to 16, the detector sample to 10, the loop step to 13, the integrator to 24, the
VGA accumulator to 20 bits unsigned and the offset accumulator to 18 bits signed.

Resets
------

================= =======================================================================
event             outcome
================= =======================================================================
``rst_n`` alone   At the third ``clk`` edge after ``rst_n`` falls, the pipeline, loops
                  and registers take their reset values: ``table_en`` 0, ``det_valid``
                  low, ``det_sample`` and ``det_bit`` 0, codes 128 and 0. Blocks are not
                  accepted. The tables keep their contents. While the ``hclk`` copy of
                  the reset is asserted, the slave ends every transfer, and a transfer
                  that waits for the core, with ERROR, and drops its request. A table
                  write cut this way may or may not take effect.
``hresetn`` alone The slave returns to idle with ``hreadyout`` high and ``hresp`` low,
                  and drops its request. The holding registers keep their values, so a
                  core access already started completes with them. A transfer cut this
                  way may or may not take effect, and nothing else changes. The slave
                  starts no new core access until the old one has finished.
both              both of the above
================= =======================================================================

*Minimum lengths.* ``rst_n`` must stay low for at least 32 ``clk`` cycles. This
covers its two-stage synchronizers in both clocks (eight ``hclk`` cycles), so the
slave has dropped any request before the core leaves reset. ``hresetn`` must stay
low for at least 2 ``hclk`` cycles.

*First cycles after a reset.* After ``rst_n`` rises, the first block accepted is
the one sampled at the third ``clk`` edge after it, and the first transfer
performed is one whose address phase is sampled at the third ``hclk`` edge after
it. Earlier transfers end with ERROR. After ``hresetn`` rises, a transfer whose
address phase is sampled at the first ``hclk`` edge with ``hresetn`` high is
performed normally.
