Routed ECO stage
================

The flow's last repair works on estimated wires at the tree stage, and on route-12's
layout that estimate and sign-off differed by 0.9 ns of setup and 70 ps of hold. The
routed ECO stage (``make eco``, between detailed routing and the final report) extracts
the routed database as sign-off does, with the kit's rules and cut resistances and the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, times both modes
at both corners in a session each, and repairs what misses or lies within the flow's
margins (0.2 ns setup, 0.1 ns hold). The changed cells are legalized with every other cell
locked, their nets are routed again incrementally, and fill and supplies are restored.

First run, on route-12's layout
-------------------------------

Route-12's layout met every limit at sign-off, but hold at the fast corner lay within the
margin at 62 ends, all scan data inputs and register port captures::

    routed ECO: hold_within_margin at fast/func 62, fast/shift 62
    routed ECO before repair: setup 0.654 ns, hold 0.029 ns, slew 0, capacitance 0, fanout 0
    routed ECO after repair: setup 0.654 ns, hold 0.135 ns, slew 0, capacitance 0, fanout 0
    routed ECO: 201 cells added, 49 resized or moved, 0 removed
    routed ECO: 438 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Worst slack in ns, the stage's own timing against sign-off's slack check (``--only
slack,electrical``, runs eco-0 before and eco-2 after):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup before, stage / sign-off
     - Hold before, stage / sign-off
     - Setup after, stage / sign-off
     - Hold after, stage / sign-off
   * - slow, func
     - 0.6544 / 0.6549
     - 0.2043 / 0.2081
     - 0.6544 / 0.6550
     - 0.4056 / 0.4055
   * - slow, shift
     - 0.6545 / 0.6550
     - 0.2043 / 0.2081
     - 0.6545 / 0.6551
     - 0.4056 / 0.4055
   * - fast, func
     - 3.3942 / 3.3926
     - 0.0282 / 0.0296
     - 3.3939 / 3.3923
     - 0.1339 / 0.1339
   * - fast, shift
     - 5.8672 / 5.8670
     - 0.0282 / 0.0296
     - 5.8672 / 5.8670
     - 0.1339 / 0.1339

The stage agrees with sign-off within 4 ps before the repair and within 2 ps after it.
The stock final report of the flow does not: it loads both corners in one session with
the platform's RC and no cut resistances or corner scale, and read 1.09 ns of setup and
0.06 ns of hold where sign-off read 0.655 and 0.030 ns. Its figures are kept in the logs
but are not used to judge the layout.

A first version took the router's own extraction. Its slow setup read 0.692 ns, 37 ps
more than sign-off, and single nets differed from sign-off's extraction by -7% to +6%,
while the router's timer on sign-off's SPEF gave 0.6544 ns. The stage therefore extracts
with the open tool from a DEF of the routed database, and times in the router.

Run on its own output, the stage reports that nothing needs repair::

    routed ECO: nothing to repair; every corner and mode meets setup by 0.2 ns and hold by 0.1 ns, with no slew, capacitance or fanout violation

Limits of the stage: repair runs in the functional mode alone, which also times the scan
data pins, and the shift mode is only timed again after it; a miss found in shift mode
alone would be reported but not repaired. The stage takes the place of the flow's density
fill step, which only copies the database while fill is off. It takes about 4 minutes,
most of it in the four extractions.

Closed layout
-------------

On the closed layout (int-4, commit 28aeb33) two ends lay within the hold margin at the
fast corner, and the stage added 95 cells and routed 179 nets again::

    routed ECO: hold_within_margin at fast/func 2, fast/shift 2
    routed ECO before repair: setup 1.088 ns, hold 0.046 ns, slew 0, capacitance 0, fanout 0
    routed ECO after repair: setup 1.088 ns, hold 0.134 ns, slew 0, capacitance 0, fanout 0

Worst slack in ns after the stage, its own timing against whole-3 (sign-off on the same
database). Sign-off was not run on the database before the stage.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup, stage / sign-off
     - Hold, stage / sign-off
   * - slow, func
     - 1.0882 / 1.0892
     - 0.3833 / 0.3836
   * - slow, shift
     - 0.9163 / 0.9156
     - 0.3831 / 0.3835
   * - fast, func
     - 3.2238 / 3.2223
     - 0.1249 / 0.1339
   * - fast, shift
     - 5.5910 / 5.5916
     - 0.1249 / 0.1339

Setup agrees within 2 ps. Fast hold reads 9 ps lower in the stage than in sign-off, within
the 25 ps asked for; the stage repairs to its own figure, so the difference falls on the
safe side.
