Floorplan and power grid, first build
=====================================

Run: ``make floorplan`` on the second synthesis (``FIR_TAPS`` = 6, 60,561 cells,
5,205 flops). The floorplan stage sized the core from the synthesized area:

.. code-block:: text

   cell area 7427.6 um2, scan growth 379.4 um2, macro area 3745.3 um2
   core 192.294 x 120.150 um, die 196.614 x 124.470 um
   starting utilization 50.0%

The first macro stage stopped on its own check, ``... leaves the core``, when
track snapping lifted the north row 10 nm past the core edge. The macro rows,
pins and taps then went in as planned (928 taps and 3,010 endcaps,
rows cut 1 um beside each macro and 0.54 um above and below it). ``place_macro``
rounds a macro up to put its M4 pins on the tracks, so the north row asks for a
position one M4 track (48 nm) low and ends 38 nm short of the core edge.

The power grid failed twice before it closed.

M6 straps stopped the M2 to M7 stacks
-------------------------------------

The first grid had 0.288 um straps on M6 and M7 and stacks from the M2 rails to
every M7 strap. pdngen stopped with:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 3.5010) - (46.5480, 4.8690) on M2 for nets: VDD, VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

M6 runs parallel to the rails. A wide M6 strap keeps the M6 landing pads of the
stacks 0.072 um away, so the rails under and beside each strap got no via along
their whole length. Centring each M6 strap on a rail of its own net cleared the
neighbours, but the rail under the strap still had none: pdngen does not stack
through a strap of the same net, and a parallel M2 to M6 connection was refused
as obstructed in half of the channels.

One try connected the rail under each strap to it directly (M2 to M6 with split
cuts). pdngen finished, but the grid check then stopped the flow on the rails it
had left out:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (122.418um, 6.201um) - (136.350um, 6.219um), layer: M2.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The fix keeps the plan's stacks at every M7 crossing and builds each M6 strap as
a bundle of four minimum-width (32 nm) wires on row centres, which clear every
rail. VDD and VSS bundles alternate every 15 rows (4.05 um). pdngen then closed
and both nets checked whole:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

========================== ================= ==================
grid                       first build       as built
========================== ================= ==================
M7 straps                  0.288 um, 8.18 um 0.288 um, 8.18 um
                           per net           per net
M6 straps                  0.288 um, 8.1 um  4 x 0.032 um,
                           per net           8.1 um per net
pdngen                     PDN-0179          clean
M6 tracks under straps     not reached       10.2%
M7 tracks under straps     not reached       8.2%
========================== ================= ==================

Track shares are from ``scripts/check_floorplan.py`` (a track counts over the
length where a strap covers it or keeps it clear by the minimum spacing).

Not checked yet
---------------

The bundles carry about half the copper of a 0.288 um strap, so M6 does less of
the lateral spreading between M7 straps. The static drop has not been run. It
depends on the feed-point array that sign-off is given, and feeding every M7
strap keeps the M6 share of the current small. The M6 bundles sit off the M6
track grid, like the stock ASAP7 grid's M6 straps, and the routing check and the
DRC deck have not seen them yet.
