Timing ECO stage on the routed database of route_3
==================================================

Run ``eco_1`` tries the new stage ``5_3_eco`` (``flow/eco.tcl`` and
``flow/eco_timing.tcl``) on a copy of route_3's ``5_2_route.odb``, on 4
threads. The scripts were started by hand, in the order that
``flow/stages.py`` gives them, because ``make`` would have redone the flow
from the power grid onwards. Each mode is extracted and timed in a session of
its own, and the repair session reads the extracted SPEF instead of
extracting, because extraction in the session that routes again lost the
router's patches in an earlier trial.

Database as routed
------------------

Nothing is below the stage's margins (setup 0 ps at SS, hold 5 ps at FF), so
``5_3_eco.odb`` is a byte-for-byte copy of ``5_2_route.odb`` (checked with
``cmp``). The decision takes 30 s after the two timing sessions of about 5
minutes each.

::

    eco: func setup 4.2 ps at SS, hold 8.1 ps at FF
    eco: shift setup 695.3 ps at SS, hold 11.6 ps at FF
    eco: nothing below the margins, 5_2_route is passed on unchanged

===== ============== ============= ===================================
mode  setup at SS    hold at FF    signoff_3 (setup SS, hold FF)
===== ============== ============= ===================================
func  +4.2 ps        +8.1 ps       +4.2 ps, +8.1 ps
shift +695.3 ps      +8.1 ps       +695.3 ps, +8.1 ps
===== ============== ============= ===================================

The shift session first read hold +11.6 ps. With test_mode held at 1 the
clock gates pass no clock edge in OpenSTA, so the gated registers were not
timed. With test_mode left free the same session reads +8.1 ps on the same
path as signoff_3 (``g_lane[2].g_lag[1].u_vtable.field7[8]$_DFF_P_/SI``), and
``flow/eco_timing.tcl`` now leaves it free in shift. That figure comes from a
separate session with the same commands. The shift timing session of the
committed script has not been run again on this database.

Planted violation
-----------------

The margins were raised to 8 ps for setup and 10 ps for hold
(``ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=10``), so that both repairs run.

::

    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    [INFO RSZ-0051] Resized 11 instances: 5 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 4 cells added, 8 resized, 27 nets to route again

The resizer's own estimate went from +4.2 to +8.9 ps for setup and from
+8.1 to +11.0 ps for hold. Legalization moved 12 cells, at most 8.7 um, with
every other cell locked. The repair and legalization took about 6 minutes.

Detailed routing did not finish. Pin access runs over the whole block again
(17.7 minutes on 4 threads, against 3.6 on 12 in route_3), and the first
iteration visits every region. At 30% of that iteration the router stopped:

::

    [ERROR DRT-1231] Pin g_lane\[0\].g_lag\[2\].u_vtable.update12\[1\]$_DFF_P_/SE does not have access point

The pin is on ``net23282``, a 49-pin leaf of the scan-enable tree that the
repair did not touch. Its stored access point in ``5_2_route.odb`` is
present, and its neighbours in the row are unchanged. A second try that also
destroyed the wires of every signal net on cells within a row of a changed
cell (243 nets) stopped on the same pin, so that step was taken out again.
The stage now reads the pin from the log, destroys that net's wires and runs
the router again. In the second try it did so, and the router passed that
pin. Pin access ran over the whole block again (about 19 minutes), and the
first iteration began with the 1,019 markers of the stopped attempt and ended
with 3,729 (route_3 had 21,531 after its first iteration). The run was stopped
at the start of the second iteration, 1 h 15 min after it began, for lack of
time.

::

    eco: no access point on g_lane\[0\].g_lag\[2\].u_vtable.update12\[1\]$_DFF_P_/SE, net net23282 routed again
        Completing 100% with 3579 violations.
    [INFO DRT-0199]   Number of violations = 3729.

What is open
------------

- A clean detailed route of an edited database, and the fresh-session timing
  after it, have not been seen. At 4 threads each restart costs a pin access
  of the whole block (18 to 19 minutes) and a first iteration of about 15.
- The cause of DRT-1231 on an untouched pin is not known.
- Repair runs in the functional mode with scan_en free, as the earlier stages
  do. A hold miss seen only in shift would be found but not repaired.
- The stage has not been run through ``make``.
