Clock tree of the layout with spare cells
=========================================

The first layouts with spare cells (whole-5) met timing in both modes, but their
clk_core register tree missed the plan's skew budget (0.30 ns slow, 0.15 ns fast) and
drew more power than release 1.1's. ``make check-clock-tree`` on sign-off's extraction of
each layout, and ``signoff run --only timing,power`` where power is given:

===================================================  ==============  ==============  ==========
Layout                                               skew slow (ns)  skew fast (ns)  power (mW)
===================================================  ==============  ==============  ==========
whole-4, release 1.1 (no spares)                     0.244           0.126           18.946
whole-5: spares, tree of buffers and inverters       not run         not run         19.294
no spares, same flow otherwise (trial)               0.370           0.153           not run
pw-3: buffers alone (``-no_inverters``)              0.472           0.248           19.258
tree evened out before the memory pins join (trial)  0.344           0.170           not run
whole-6: evened out, strongest driver on detours     0.323           0.170           19.026    
gate copies for the two detoured flops (trial)       0.385           0.162           not run
===================================================  ==============  ==============  ==========

Sign-off's own skew figure for whole-5 was 0.539 ns, against 0.242 ns for whole-4.

Cause
-----

The tree builder is given no skew on purpose (``-max_skew 0``), and with the spare cells
and the new leaves of the scan enable tree in the placement it built a different tree from
the same RTL: 2,246 inverters and 584 buffers in whole-5 where whole-4 had 1,457 buffers.
The trial without spares, otherwise the same flow, also came out over budget, so the spares
are not the cause by themselves: the tree's result moves with small changes of the
placement, and whole-4 lay near the good end. In each layout the spread is set by a few
gated branches at either end, the latest of them two ``u_fill`` flops (``u_fill.beat[0]``,
``u_fill.data_q[0]``) that placement put across a frame buffer macro from the rest of their
banks. No net of their gate's branch runs on their side, so their clock wires go 1,150 um
round the macro (the flow's warning FLW-961), and they arrive about 0.3 ns after the
register mean. Without those two flops the last layout's spread would be 0.287 ns slow.

Attempts
--------

1. Buffers alone (``CTS_ARGS`` with ``-no_inverters``): 1,468 tree cells instead of 2,830,
   and 0.04 mW less power, but the skew rose to 0.472/0.248 ns.
2. The register tree evened out by the tree repair (``repair_clock_tree -no_timing -judge_by
   skew``), after the macro detour moves and before the memory pins join the tree, so that
   their advance is not taken for skew: the estimate fell from 237 to 168 ps, and the
   extracted skew to 0.344/0.170 ns.
3. The drivers of the wires that stay round a macro set to ``sg13g2_buf_16``: 0.323/0.170 ns,
   the best result, kept in the flow.
4. A trial that gave each of the two detoured flops a copy of its bank gate on its own side
   brought them to the early end (2.725 ns), and the tree as a whole moved 0.15 ns later
   with another bank at the late end: 0.385/0.162 ns. It was not kept.

The budget stays open (signoff/pending, ``clock-tree-skew``) with the best figure, and the
hold it protects is met at both corners in sign-off (+0.130 ns in whole-6). What limits it is the
placement of single flops of a bank across a macro from their gate; a placement that keeps
each bank on one side of the frame buffer column, or a gate copy whose tap is chosen by the
flop's planned arrival rather than the gate's, would be the next step.

Power
-----

whole-6 draws 19.026 mW against 18.946 mW for release 1.1, of which the spare cells take
0.0002 mW (leakage alone, ``make power-breakdown``). The breakdown puts the difference in
the register tree (3.761 mW against 3.668 mW), whose wire and buffers changed with the
attempts above. The limit of release 1.1's power plus that of the spares is missed by
0.080 mW (0.4%) and stays open (``power-release-1.1``).

Closed later
------------

Both items were closed by the clock tree by side of the macro columns (``clock-sides.rst``):
its layout, cs-6, measured 0.253 ns slow and 0.133 ns fast over all clk_core registers and
drew 18.409 mW in sign-off's power check, and the two rows left signoff/pending.
