Synthesis with ABC's delay mapping
==================================

After the first routed run (``route_1``) the worst paths were adders: the
FIR LMS accumulators, the gain loop's offset accumulator and the table
updates each ran through a chain of 10 to 25 MAJ cells, one per bit. Every
adder had come out of synthesis as a ripple-carry chain, although the
platform maps ``$lcu`` to a Kogge-Stone tree. With the ORFS speed script
(``ABC_AREA = 0``) ABC rebuilt the carries as majority gates.

We timed both synthesized netlists in OpenSTA at SS with ideal clocks and no
wire load, every RVT cell swapped to its LVT twin, as the placement stage
would:

=========================== ==================== =====================
figure                      speed script         area script
=========================== ==================== =====================
cells after synthesis       62,255               68,461
WNS at SS, all LVT          -118.3 ps            +20.2 ps
TNS at SS, all LVT          -15.1 ns             0
failing endpoints           370                  0
=========================== ==================== =====================

The area script (``strash; dch; map -B 0.9``) maps for delay with ABC's
``map``, and then recovers area off the critical paths. ``flow/config.mk``
now sets ``ABC_AREA = 1``.

Run ``place_6`` took this netlist through placement (branch run on commit
6cf622b, the same flow as ``place_5`` otherwise; 6 threads):

=========================== ============ ============
figure                      place_5      place_6
=========================== ============ ============
core (um)                   194.5 x 121.5 198.2 x 123.9
cells placed                78,516       82,497
utilization                 55.0%        54.1%
cells to SLVT at placement  14,134       5,195
SLVT share                  18.0%        6.3%
WNS at SS                   -1.6 ps      -3.8 ps
TNS at SS                   -2.1 ps      -9.6 ps
=========================== ============ ============

The floorplan check passed. The placement WNS is no better, because the
repair stops once paths meet, but it gets there with a third of the SLVT
swaps, which leaves 19 points of the 25% limit for the repairs after the
clock tree. CI on commit 797b2d0 gave the same placement (82,503 cells,
WNS -3.8 ps; the six extra cells buffer test_mode).
