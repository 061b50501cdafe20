Scan enable and capture in shift
================================

Up to release 1.1 the shift mode held ``scan_en`` at 1 by case analysis, so its tree of
6,855 pins (5,922 flop scan enables and 933 clock gate test enables) was timed in no mode,
and nor was a capture cycle. These runs make ``scan_en`` an input of the shift mode with
the scan budget (8 ns each way at 40 ns) and time capture at the tester clock.

se-1: scan_en against both clocks
---------------------------------

``signoff run --only timing`` on the layout of whole-4, with ``scan_en`` given against the
mean arrival of clk_core and, by ``-add_delay``, of clk_reg::

    fail hold/shift/slow_1p08V_125C: -0.79783 ns (at least 0), scan_en to u_peak.magnitude[92]$_DFFE_PP_/SCE;
         2538 of 20805 endpoints miss, by 841.1 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.4224 ns (at least 0), scan_en to u_peak.magnitude[92]$_DFFE_PP_/SCE;
         4449 of 20805 endpoints miss, by 743.8 ns in all

Every failing path starts at the clk_reg reference (0.567 ns at the slow corner) and ends
at a clk_core flop clocked at up to 2.87 ns, behind a unit gate and a bank gate. A change
given against clk_reg counts as reaching the clk_core flops about 2 ns before their own
edge, which no input timing at the port can meet, and hold repair on 2,500 ends would only
delay the tree. The tree itself was also degraded: the functional repairs, which see
``scan_en`` as a constant, had left a ``buf_1`` driving 0.22 pF at 1.40 ns of slew.

Fix: ``scan_en`` is given against clk_core alone. The 87 clk_reg flops of chain 7 are then
reached on a path from clk_core to clk_reg at the same period, and their hold is met by
the difference of the trees. The flow times both modes from the clock tree stage on
(flow/ihp/both_modes.tcl), so the tree is repaired against the shift checks too.

se-2: scan_en against clk_core, crossings in capture
----------------------------------------------------

The same check on the same layout, with ``scan_en`` against clk_core and the two crossings
from clk_core to clk_reg (acknowledge level, read data) keeping their hold checks in shift,
since a capture edge reaches their clk_reg ends about 2 ns before it launches anything in
clk_core::

    PASS  slack        39 of 39 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    figures: setup_slack_ns=0.61973 hold_slack_ns=0.13428 excepted_endpoints=3179

The excepted ends fell from 3,212 to 3,179, the 33 clk_reg ends of those two crossings. The
request and held access crossings keep their bound and no hold check in shift, and their
349 clk_core ends are listed as unknown after a capture in doc/integration.rst (Scan).

whole-5: the first layout with both
-----------------------------------

The flow of commit c8c7854 (spare cells, leaves of seven pins, both-mode repair) repaired
both modes at the clock tree stage::

    clock tree, after repair scene slow: setup 1.015 hold 0.282
    clock tree, after repair scene fast: setup 3.335 hold 0.101
    clock tree, after repair scene shift_slow: setup 2.279 hold 0.282
    clock tree, after repair scene shift_fast: setup 5.899 hold 0.101

and sign-off's crossing check then failed in shift alone::

    fail unlisted/shift: 836 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
         u_report.tag_valid[2] (clk_core), rst_reg_n (asynchronous) to u_reg_reset.stage (clk_reg)

With ``scan_en`` free, the check searches shift in capture, where the test bypass takes each
raw reset past its synchronizer to every flop of its domain. The reset entries cover func
only, as they must, since the bypass fails the reset scheme. Fix: a shift-only entry of
scheme ``other`` for both resets, with its reason (the tester holds them inactive while it
clocks the block). Every other check of whole-5 passed.

Scan enable paths of whole-5, from sign-off's extraction (runs/worst-paths.rst, Scan
enable):

=====================================  ====================  ====================
Ends                                   setup, slow           hold, fast
=====================================  ====================  ====================
5,835 clk_core flop scan enables       +23.804 ns            +0.587 ns
87 clk_reg flop scan enables           +24.582 ns            +1.778 ns
933 clock gate test enables            +24.448 ns            +0.734 ns
=====================================  ====================  ====================
