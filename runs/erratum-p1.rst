Erratum P1 in the metal layers
==============================

Release 1.7 fixes erratum P1 (design review, P1) together with B1 in the metal layers of
both parts in production (plan of release 1.7, Errata B1 and P1 in the metal layers of release 1.7). The
port's request to the core falls at the edge at which ``reg_ack`` rises
(``eco/p1_rtl.patch``), so an access acknowledged before a core reset is not performed
again after it. make applies the patch after ``eco/b1_*`` to the same copy of the
sources, and both levels, ``grillet_eco2`` and ``grillet_small_eco1``, are laid out again
from their bases' final databases with both changes. The layouts of runs/erratum-b1.rst
are replaced.

p1-1: the fault in the bench
----------------------------

``held_request`` (``eco/p1_tb.patch``) holds ``reg_req`` after ``reg_ack`` across core
resets of 62.5 to 160 ns, drops it after each clk_reg edge from inside the reset to the
tenth after the release, and raises a read of ``BIN3`` or ``THRESHOLD`` with
``reg_wdata`` = 0x26EE_B32A as soon as ``reg_ack`` is low: 936 trials. On release 1.7's
sources without ``eco/p1_rtl.patch`` it fails in all three ways, at 8.68 ns::

    BENCH FAIL 184942.372 ns held_request: read of BIN3 returned 47524c54, expected 00000000
    BENCH FAIL 186150.512 ns held_request: read of THRESHOLD returned a4018e07, expected 00000000
    held_request: read of BIN3 returned 0000002a, expected 00000000

The first is a read acknowledged with the held ``ID`` read's data, the second a write
that stood after the reset, the third a read that wrote its data bus. With the bench's
cap of 20 errors lifted, in a copy outside the project, the failing trials of 936 were:

=========  ======  ============  ==========  ========
Period     failed  write stood   read wrote  held ID
=========  ======  ============  ==========  ========
8.68 ns    484     462           15          33
8.0 ns     487     471           7           30
13.02 ns   466     411           30          76
=========  ======  ============  ==========  ========

With the mend the run passes at all three periods, and the twelve entries pass at 8.68
ns. The three mutants of the mended line (``make p1-bench-mutants``: the line removed,
which is the design before the mend, and the request kept for writes or for reads only)
each fail ``held_request``. Release 1.3's bench on the mended RTL still fails only on
its two ``REVISION`` reads (``make released-bench``).

p1-2: the patch finder
----------------------

The first ``make eco2-patch`` with both changes stopped::

    eco patch: 52 of 5922 registers differ
    eco patch: differs u_front.request$_DFFE_PP0P_
    eco patch: _41091_ serves patched and other registers
    eco patch: FAIL no patch found for ['u_front.hold_address\\[0\\]$_DFFE_PP_', ...

The held registers' enable ``idle && reg_req`` (``_04146_`` and its copies) also feeds
``request``'s next state, so every point in its cones had ``request`` among its
registers, and forcing one net could not give both changes. The finder now lets a point
mend the registers that it can and leaves the others to a point of their own. The next
run found no realization for the held registers: their need was exactly the old enable
and the port's reset net ``_05536_``, but the changed synthesis had folded the reset mux
into other gates, so that net was in no cone of either netlist. The registers' reset nets
are now divisors. The third run took a nor2 of a tie-low net and a decode net as an
inverter for ``request``, and failed on the tie net's ninth load::

    eco patch: point _05537_ for 1 registers (u_front.request$_DFFE_PP0P_ ...), not and(_05537_, not or(spare_r01c15_low_2, _02830_)), 1 loads
    eco patch: FAIL net spare_r01c15_low_2 drives 9 loads with the patch, more than 8

A gate with a constant input is a net or an inverter, which the search tries as such, so
such gates are no longer tried. The fourth run passed on both parts::

    eco patch: point _05537_ for 1 registers (u_front.request$_DFFE_PP0P_ ...), not and(_05537_, not and(_02830_, u_front.u_acknowledge_sync.q)), 1 loads
    eco patch: with the patch applied every one of 5922 registers agrees over 2 fresh draws of 16384 values
    eco patch: 10 gates, 26 pins moved, 4 patch points

    eco patch: 9 gates, 16 pins moved, 4 patch points

On release 1.3 the held registers, ``read_data[0]`` and ``read_data[1]`` take the same
patch as in b1-4. On release 1.6 ``read_data[0]`` now takes a net of the base (``_02864_``)
at another point of its cone, in place of b1-4's nor2 and inverter. Both proofs judge
the result.

p1-3: the signed-off layouts
----------------------------

Both stages routed with no detailed routing violation and no antenna, and both changed
netlists proved EQUIVALENT to the patched RTL (``make eco2-eq-final``, ``make
small_eco1-eq-final``). ``make eco2-signoff`` and ``make small_eco1-signoff`` at commit
2f56ded, in the project's checkout, gave::

    SIGNOFF PASS grillet_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS grillet_small_eco1: 31 passed; not applicable: rebuilt, levels, faults

on the record rows of e2-rec2 and se1-rec, whose figures the new layouts keep within 2%.
Both make targets ended with no failing step: the equivalence proof, the own checks with
their planted faults, the SRAM clock advance, the clock tree, the power breakdown, the
reset windows, the clock-detour rule, the masks, the released bench mutants, those of B1
and of P1, and the hand-off views with their checks, each bad case failing as it must
(31 lines ``fails as expected`` in each log); on release 1.3 also ``make eco-patch-case``
and ``make released-bench`` with its bad case. The frozen check found no cell added,
removed, resized or moved, and 27 and 23 nets rerouted, which are the nets that the
stage lists as touched.

Spares used by kind and region (``build/*/pnr/reports/spares.txt``; none of another kind
or region):

========  =========  ==============  ====  =====  ====
Part      kind       region          used  taken  left
========  =========  ==============  ====  =====  ====
1.3       nand2_1    cube            6     2      52
1.3       inv_2      cube            3     0      57
1.3       xor2_1     cube            1     0      29
1.6       nand2_1    middle          2     0      94
1.6       nand2_1    cube            4     0      36
1.6       inv_2      middle          1     0      95
1.6       inv_2      cube            2     0      38
========  =========  ==============  ====  =====  ====

Slack of each new path, worst over the paths through the gate's output (``make eco2`` and
``make small_eco1``, ``*_paths_*.rpt``, open tool's extraction, func mode)::

    release 1.3                        slow setup  slow hold  fast setup  fast hold
    enable nand2 and inv (6 gates)     +7.208      +0.967     +8.826      +0.348
    bit 1 xor2                         +1.192      +2.150     +6.101      +0.775
    bit 0, D onto _03166_              +2.026      +0.945     +6.264      +0.331
    request nand2, nand2 and inv       +8.290      +0.932     +9.246      +0.314
    release 1.6
    enable nand2 and inv (3 gates)     +6.928      +0.731     +8.616      +0.257
    bit 0, two pins onto _02864_       +5.385      +1.816     +7.450      +0.637
    bit 1 nand2, nand2 and inv         +2.853      +2.002     +6.549      +0.702
    request nand2, nand2 and inv       +8.187      +0.953     +9.209      +0.317

Against the B1 layouts of b1-4:

=============================  ====================  ====================
Figure                         release 1.3, b1-4     release 1.6, b1-4
                               and now               and now
=============================  ====================  ====================
spares                         7, 10                 8, 9
nets rerouted                  20, 27                18, 23
setup func slow (sign-off)     +0.542, +0.542 ns     +0.824, +0.825 ns
hold fast (sign-off)           +0.135, +0.135 ns     +0.109, +0.109 ns
new paths, worst setup         +1.101, +1.192 ns     +2.840, +2.853 ns
new paths, worst hold          +0.325, +0.314 ns     +0.257, +0.257 ns
clock skew (sign-off)          0.254, 0.254 ns       0.275, 0.271 ns
own skew slow / fast           0.256 / 0.131,        0.280 / 0.131,
                               0.256 / 0.131 ns      0.276 / 0.131 ns
SRAM advance slow / fast       1.289 / 0.505,        1.337 / 0.542,
                               1.289 / 0.508 ns      1.336 / 0.542 ns
power                          18.413, 18.415 mW     18.250, 18.251 mW
IR drop                        0.043%, 0.043%        0.088%, 0.088%
control mutants                17, 18 of 20          17, 18 of 20
=============================  ====================  ====================

The reset windows at the pins are unchanged, 1.2 to 8.6 ns and 0.2 to 20.8 ns on
release 1.3, and 1.0 to 8.6 ns and 0.3 to 20.8 ns on release 1.6. The masks that differ
from the base are Metal2 to Metal5 and Via1 to Via4 on both parts (``make eco2-masks``,
``make small_eco1-masks``); Metal1 and every base layer are the base's. The worst
hand-off Liberty arc against the block is +2.0 ps on release 1.3 and +2.2 ps on release
1.6. ``held_request`` catches one control mutant more than the bench of b1-4 (18 of 20).

Weaknesses of the test, found in writing it: the check that no acknowledge comes before
the core can have performed the next access never fired on the design before the mend,
where the data check caught every case, so an early acknowledge that carried the right
value would pass. Held reads hit the window in only 7 to 25 of 312 trials. The next
access's R0 is taken as unknown, which allows nine clk_reg cycles for its acknowledge.
Held cube reads, ``COMMIT`` and ``FRAMING_ERRORS``, a register port reset at the same
time, test mode, and a reset that starts before ``reg_ack`` rises (which the interface
lets the core perform again) are not covered. ``cut_crossing`` fails its own self-checks
at 13.02 ns, on the bench of b1-4 as well; the bench runs at 8.68 ns and the grade's at
8.0 ns, so no sign-off run meets it.
