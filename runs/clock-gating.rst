Register bank clock gating
==========================

Release 1.0 spent 10.8 of its 25.9 mW at the register clock pins (``power-breakdown.rst``).
5,830 of its 5,922 registers held their value through a multiplexer, behind only the eight
unit gates of the RTL, and 1,457 registers of the memory wrappers, the sequencer and the
register file ran on the free clock. These runs put a clock gate on every bank of four
register bits or more that share an enable, on both kits, with the RTL unchanged.

syn-gate-1: no gate inferred
----------------------------

The first synthesis with gating turned on (gate cell sg13g2_slgcp_1, banks of four bits and
more) gated 19 bits and left the rest::

    4 clock gates for 19 bits, of which 19 keep a multiplexer;
    no gate for 103 bits in small sets and 472 with a late or untimed enable

Synthesis gives no gate to an enable that depends on a register whose reset is untimed or
under a path exception. Every register here is reset through the ``test_mode`` bypass mux
of a reset synchronizer, ``test_mode`` has no input delay, and the reset ports carry the
delay limit of the mode constraints. Trials on the same RTL showed it: with input delays on
the resets and test inputs and without the reset exceptions, 5,246 to 5,357 bits were gated,
and with either one left as it was, at most 49.

Fix: ``constraints/synthesis.sdc``, read by synthesis after the mode constraints, removes
the reset exceptions and times the resets and test inputs as inputs of their clocks. Layout
and sign-off read the mode constraints alone.

==========================  ===============  ===============
Synthesis                   release 1.0      gated
==========================  ===============  ===============
cells                       54,504           43,818
registers                   5,922            5,922
inferred gates, bits        none             925, 5,357
standard-cell area          742,171 um2      670,211 um2
sky130 reference cells      28,408           27,604 (696 gates, 5,357 bits)
==========================  ===============  ===============

Of the 925 gates, 758 drive six registers, 141 drive five and 26 drive four. A gate
(30.8 um2) takes the place of its bank's hold multiplexers (10.8 um2 a bit) and draws
about the clock power of one register, so four bits is the smallest bank that pays in area
and, once the bank holds for a quarter of the time, in power. The synthesized netlist
ties each inferred gate's test enable low. The scan swap moves all 925 onto ``scan_en``
beside the eight unit gates, and the scan enable tree then has 6,855 pins.

gate-1: skew over budget
------------------------

The first gated layout (``make final``, commit 82de1b5 with the scan swap change) routed
with no overflow and met timing, but the clock tree report failed::

    slow  FAIL clk_core  all registers   5835   2.536   2.707   2.928   0.392
    fast  FAIL clk_core  all registers   5835   1.112   1.183   1.302   0.190

against 0.30 and 0.15 ns. Gated and free branches were not the cause: the 236 gates on the
free clock alone spread from 2.538 to 2.833 ns, and nested gates (a unit gate, then a bank
gate) sat within the same range. The tree builder had estimated 151 ps. With no skew limit
given, the builder and the timing repair after it spend skew on purpose, and the tree keeps
the skew that they chose. ``signoff run --only`` on this layout gave 18.856 mW, setup
+1.294 ns and hold +0.125 ns.

skew-1: a loose limit
---------------------

``-max_skew 0.08`` was read as a bound with skew on purpose still allowed (CTS-0911: 119 ps
kept back for it) and made it worse: 0.419 ns slow, 0.294 ns fast, setup +0.885 ns.

skew-2: no skew on purpose
--------------------------

``-max_skew 0`` asks for no skew on purpose and keeps the tree through the repair. The
routed layout read 0.244 ns slow and 0.126 ns fast over all 5,835 clk_core registers, with
every gate branch inside its group (``make check-clock-tree``). Setup in the flow fell to
+0.616 ns (func, slow), since the repair no longer borrows from the clock; the routed ECO
stage then left hold at +0.134 ns. The tree builder's own tree is shorter than release
1.0's (1.74 to 1.92 ns estimated, against 2.01 to 2.15 ns), so the SRAM clock hook put
nine buffers into the delay chain where release 1.0 had five to keep the SRAM advance. The
register tree's insertion delay is 2.72 ns at the slow corner and 1.19 ns at the fast one
(mean over the clk_core registers).

=============================  ===========  ===========  ===========  ===========
Figure                         release 1.0  gate-1       skew-1       skew-2
=============================  ===========  ===========  ===========  ===========
skew, slow / fast (ns)         0.270/0.103  0.392/0.190  0.419/0.294  0.244/0.126
setup, flow (ns)               +1.09        +1.293       +0.885       +0.616
hold, flow (ns)                +0.134       +0.125       +0.089       +0.134
power, sign-off (mW)           25.87        18.86        not run      18.95
placed cells                   62,416       not read     not read     52,744
=============================  ===========  ===========  ===========  ===========

skew-2 is the layout of commit e16d781, which whole-4 signed off (``signoff.rst``).

What was left as it was
-----------------------

The SRAM clock tree draws 0.99 mW (5.3%) and the delay chain 0.19 mW (1.0%) on the gated
layout (``power-breakdown.rst``). A gate on an SRAM clock pin would sit inside the advanced
SRAM clock, whose fast-corner advance is 0.508 ns against its 0.35 ns floor, and it could
save at most part of that 0.99 mW. Neither was touched, since the aim of 15% was met with
the bank gates alone.
