Run route_13: clean build of route_12
=====================================

Run ``route_13`` is the release build. A fresh clone of commit d8cf2a3 was
built into an empty build folder on 12 threads with ``make final views
own-checks pin-order NUM_CORES=12``, and ``make signoff NUM_CORES=12
SIGNOFF_FLAGS=--record`` then ran at commit 707fb1f, whose flow inputs are the
same. It ended in SIGNOFF PASS, 29 passed, with ``rebuilt`` equal
(``runs/signoff_13.txt``), and ``runs/signoff.csv`` came out unchanged.

Stage times on 12 threads: synthesis 1.6 min, floorplan to grid 1.9, global
placement 12.8, scan chains, repair and detailed placement 2.9, tree 2.5, scan
order 0.2, repair after the tree 2.0, global route 7.4, detailed route 16.9,
ECO 5.6, fill, final and GDS 1.3, views 4.2. About 61 minutes in all, and
the make signoff about 12 more.

Against route_12
----------------

=================================== =========================================
item                                route_13 against route_12
=================================== =========================================
``3_4_detail_place.odb``            equal byte for byte
placement report                    equal (-1.2 ps at SS, hold +6.8 ps)
ECO                                 the same single swap (``place22189`` to
                                    LVT), setup +4.6 ps, hold +8.0 ps before
                                    and after
``6_final.def``, ``6_final.v``      equal byte for byte
LEF, six timing models, pin order   equal to the committed ones
sign-off figures (15 recorded)      equal
=================================== =========================================

The databases from the tree on were not compared byte for byte, since
route_7 showed that their bytes can differ while their content agrees.
