125 MHz grade of release 1.4
============================

The grade (plan, The 125 MHz grade of release 1.4) builds release 1.3's patched sources
from synthesis to GDS with the functional core period at 8.0 ns (``make fast-final``).
Six runs brought it to the layout that is signed off. Each was judged on the routed ECO
stage's timing (the open tool's extraction, slow corner, ``func``), on
``make fast-check-clock-tree`` and, for fast-1 and fast-6, on sign-off's timing, power
and electrical checks (``--only``).

fast-1: the core period alone
-----------------------------

Synthesis at 8.0 ns gave 44,335 cells against release 1.3's 43,935 at 8.68 ns (+0.9%),
and met the period by its own estimate with 0.07 ns to spare. The pins were fixed at
release 1.2's places. Placed timing with ideal clocks was -0.024 ns on one end (cube
address from a report tag), within 5% of the period, so the tree and routing followed.

Sign-off's timing passed at 8.0 ns (+0.303 ns setup, +0.137 ns hold). The sample stream's
path into the fill gate copy, which the plan had worked out at -0.138 ns on release 1.3's
layout, came to +0.303 ns: timing-driven placement at the new target put the port buffer
of ``smp_valid`` at (96, 1,036) um beside its pin, where release 1.3 had it across the
frame buffer column. The peak search's magnitude compare, +0.103 ns by the plan's
arithmetic, came to +1.162 ns after synthesis at the new target.

Two checks failed:

* Electrical: ``rpt_ready`` met two gates with no buffer. Timing-driven placement had taken
  its port buffer off. Fix: a buffer back beside the pin of every data input left without
  one, before detailed placement (``flow/ihp/port_buffers.tcl``).
* The plan's clock targets: 0.315 ns slow and 0.194 ns fast. The latest registers were the
  cancellation's channel A bank gates (``clockgate$_510`` to ``_519``, 2.691 ns against a
  mean of 2.505 ns), on a leaf that the tree builder hung below a channel B buffer of the
  cancellation's branch, so its wire ran round the frame buffer column through a repeater
  at x = 816 um::

    clock tree: clkbuf_leaf_2__00645_/A lies 936 um round a macro from its driver on
    clknet_3_0__f__00645_, and no net of its branch on its side can take it within 0.10 ns
    of its arrival

  In release 1.2 the cancellation's gate sat in channel B and its channel A loads got a
  gate copy (plan, Clock tree). In the grade it sat in the middle region, from which
  channel A is reached without a detour, so no copy was made.

fast-2 to fast-5: the tree
--------------------------

=======  ===============================================  ===========  ===========  ==========
Run      Change                                           Skew slow    Skew fast    Setup
=======  ===============================================  ===========  ===========  ==========
fast-1   core period alone                                0.315 ns     0.194 ns     +0.319 ns
fast-2   a channel tap on every unit gate's branch, in    0.305 ns     0.204 ns     +0.496 ns
         each channel that holds its loads (14 taps)
fast-3   taps only where a unit gate's loads lie in two   0.343 ns     0.166 ns     +0.316 ns
         channels of one column (2 taps)
fast-4   no gated taps, port buffers                      0.322 ns     0.191 ns     +0.224 ns
fast-5   fast-4 and the register tree evened out on the   0.301 ns     0.186 ns     +0.209 ns
         routed wires before the routed ECO stage
fast-6   fast-5 and a gate copy for the cancellation's    0.208 ns     0.094 ns     +0.320 ns
         channel A loads
=======  ===============================================  ===========  ===========  ==========

Setup is the routed ECO stage's after repair; hold stayed between +0.133 and +0.139 ns.
The taps of fast-2 moved seven gated branches and spread the tree further. Those of fast-3
went to the cancellation alone, but the builder still balanced the tapped branch against
the rest coarsely. Both were taken out again. The routed evening of fast-5 was tried first
on fast-3's layout, where it took the tree from 0.343 to 0.250 ns slow and from 0.166 to
0.128 ns fast. On fast-4's layout it gained only 0.021 ns, because the late cancellation
leaf stayed where it was.

fast-6 acts at the cause. A unit gate whose own loads lie in two channels of one macro
column leaves the loads outside its largest channel to a copy, as if they lay across a
macro from it. The cancellation's seven channel A loads went to
``u_cancel_gate.u_cell_side_1``, as in release 1.2::

    clock gate sides: 7 loads of u_cancel_gate.u_cell in another channel of its column
    clock gate sides: u_cancel_gate.u_cell_side_1 takes 7 loads of u_cancel_gate.u_cell across a macro

The registers then spread over 2.326 to 2.534 ns slow and 1.022 to 1.116 ns fast.

fast-6 against release 1.3
--------------------------

Worst setup slack by class at the slow corner in ``func``, from sign-off's timing
(release 1.3: eco1-whole-2 at 8.68 ns; the grade: fast-6 at 8.0 ns).

=====================================  ===========  ======  ==============================================
Class                                  Release 1.3  Grade   Worst end of the grade
=====================================  ===========  ======  ==============================================
sample stream into clock gate enables  +0.542       +0.313  ``smp_valid`` to ``u_fill_gate.u_cell_side_1``
register to register, cancellation     +0.890       +0.664  cosine value to ``high_i``
register to register, despreader       +1.307       +0.775  chip tag to ``sum_q``
clock gate enables from registers      +1.408       +0.813  stage flag to the cancellation gate copy
register to register, frame buffer     +1.382       +0.996  ``write_q`` to write data
register to register, cube wrapper     +1.321       +1.029  ``writing`` to address
register to register, integrator       +1.360       +1.087  product to group sum
register to register, peak search      +0.783       +1.134  cube read data to ``magnitude``
register to register, mixers           +1.299       +1.177  lane phase to cosine
held access into clk_core (bound)      +1.496       +1.271  ``hold_address`` to cube address
``rpt_ready`` in                       +1.221       +1.289  a report bank gate
register to register, register file    +1.053       +1.537  state to ``read_data``
SRAM read, with the clock advance      +1.900       +1.809  cube bank 2 ``A_DOUT``
``smp_ready`` out                      +2.646       +2.063  ``smp_ready``
report stream out                      +2.976       +2.222  ``rpt_data``
SRAM input setup                       +5.282       +4.512  frame buffer bank 0 ``A_WEN``
read data into clk_reg (bound)         +6.817       +6.078  ``read_data`` to ``reg_rdata``
hold, fast corner                      +0.135       +0.133  .
=====================================  ===========  ======  ==============================================

The sample stream's path, the one class that the plan found short on release 1.3's
layout, keeps +0.313 ns because placement at the new target put ``smp_valid``'s port
buffer and the enable logic beside the pin; no fix of the plan's list was needed for it.
fast-6 also gave, from sign-off's checks: 19.773 mW on the workload (release 1.3:
18.413 mW at 8.68 ns), static IR drop 0.068%, sign-off's clock skew 0.214 ns, port skew
0.126 ns, clock latency 2.440 ns, 54,985 placed cells (release 1.3: 54,797) and a
utilization of 59.0%. The SRAM clock advance is 1.364 ns slow and 0.570 ns fast, the
placed netlist is equivalent to the patched RTL, and the drop-in check passes against
release 1.3.

What was not run on these layouts: DRC, LVS and the function, equivalence and crossing
checks, which the whole sign-off run of the release makes.
