Run route_9: scan order by clock leaf and hold repair with delay cells
=====================================================================

Release 1.0.2 (run route_8) carried 3,236 hold buffers, nearly all on scan
links between flops that hang from different branches of the ``clk`` tree
(runs/hold_1.rst, runs/measure_1.rst). Two changes take them out. A new stage
after the tree, ``4_2_scan_order`` (``flow/scan_order.tcl``), stitches the
chains again in the order of the tree, so that most links join two flops of
one leaf net. The hold repair (``flow/hold.tcl``) first opens the kit's delay
cells and then finishes with buffers.

The changes were tried in two steps. Trial ``order_1`` ran the new stages by
hand on route_8's own tree (its ``4_1_cts.odb``) on 4 threads. Run
``route_9`` was a build of commit 4d3f925 from route_8's placement, with the
tree of run cts_1, variant 2, on 12 threads. It was stopped by hand during
detailed routing, once the tree of commit eb2d7cb was ready (run route_10),
so it has no routed or signed-off figure.

Scan order
----------

On route_8's tree the new order put 4,939 of the 5,499 links on one leaf net,
against 2,020 in route_8. The links between flop centres grew from 11.63 mm
to 18.16 mm, and to 17.31 mm once each subtree was taken by its nearest flop
and each leaf's run was shortened by 2-opt. The serpentine packs neighbours
tighter than a leaf cluster does, since the tree builder clusters up to 20
registers within 50 um. ``runs/scan_order_before.png`` and
``runs/scan_order_after.png`` show the chains of route_8 and of this trial
(``scripts/chain_picture.py``), and the ``_leaf`` pair marks each link that
joins two leaves in red.

The repair after the tree on route_8's tree, with the order of the first
trial:

============================================ ========= ========= ==========
figure after the tree                        route_8   order_1   order_1
                                                       buffers   delay cells
============================================ ========= ========= ==========
endpoints under the 10 ps margin             2,213     416       416
hold cells                                   2,967     709       487
of them delay cells (``HB4xp67``)            0         0         423
setup WNS after the repair (ps)              -19.5     -17.7     -17.7
============================================ ========= ========= ==========

With buffers only, 74 of the 709 hold buffers were on scan inputs, 30 of
them on the 144 links between different gates and none on the 4,939 links
within a leaf. The other 635 were on functional paths, 300 of them behind
input ports (96 on ``hwdata``, 72 on ``afe_sample``, 14 on ``haddr``, 12 on
the scan inputs and 105 behind other port buffers). An ``HB4xp67`` gives
about 34 ps at FF against 13 ps for a ``BUFx2``, in 1.4 times the area. A
first pass with the delay cells left 46 endpoints that it could not repair
(the AFE inputs among them, whose setup can't take a delay cell at SS), and a
second pass with ``BUFx2`` only repaired them with 64 buffers.

Route_9
-------

================================ ========== ==========
figure                           route_8    route_9
================================ ========== ==========
links within one leaf net        2,020      4,941
scan links (flop centres)        11.63 mm   17.20 mm
hold endpoints after the tree    2,213      422
hold cells after the tree        2,967      130 (87 delay cells, 43 buffers)
setup WNS after the tree         -21.4 ps   -3.6 ps
hold endpoints at global route   231        51
hold cells at global route       269        51 (50 delay cells, 1 buffer)
hold cells in all                3,236      181
setup WNS at global route        -51.6 ps   -53.7 ps
setup TNS at global route        -950 ps    -1,354 ps
design area at global route      13,987 um2 13,769 um2
global route overflow            0          0
================================ ========== ==========

.. code-block:: text

   [INFO RSZ-0046] Found 422 endpoints with hold violations.
       final |       0 |      87 |            0 |    +0.3% | -10.280 | -126.349 | u_afe_if.block[18]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 87 hold buffers.
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
       final |       0 |      43 |            0 |    +0.0% |  10.029 |   0.000 | g_lane[3].u_out.y_lin6[1]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 43 hold buffers.

The RSZ-0064 warning of the first pass is expected: the second pass takes the
endpoints that it leaves.

Not run or not met
------------------

- Route_9 was not routed in detail or signed off. Its setup at global route
  is 2 ps worse than route_8's and its TNS 40% worse, and we did not follow
  that further, because its tree was replaced.
- The figures of the two trials and of route_9 are the flow's own, on
  placement and global-route parasitics.
- The longer scan links load the flops' functional outputs a little more.
  Their effect on setup and power was not separated from the tree's.
