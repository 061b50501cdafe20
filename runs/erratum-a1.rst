Erratum A1 in the metal layers
==============================

Release 1.8 fixes erratum A1 (design review, A1) together with B1 and P1 in the metal
layers of both parts in production (plan, Errata B1, P1 and A1 in the metal layers). The
flag ``served_q`` of ``reg_file``, which loads a cube read's data one clk_core edge after
the read's acknowledge rises, has no reset (``eco/a1_rtl.patch``), and ``REVISION`` reads
3. make applies the patch after ``eco/b1_*`` and ``eco/p1_*`` to the same copy of the
sources, and both levels, ``grillet_eco2`` and ``grillet_small_eco1``, are laid out again
from their bases' final databases with all three changes. The layouts of
runs/erratum-p1.rst (release 1.7) are replaced.

a1-1: the fault in the bench
----------------------------

``cut_read`` (``eco/a1_tb.patch``) surveys a window with no pen, so that the cube is valid
and the engine idle, reads ``ID`` and then ``CUBE_I`` of a random entry, and starts a
62.5 ns core reset 0.4 ns after the core's acknowledge edge (the fifth clk_core edge after
R0) and then at 0.5 ns steps up to the next clk_core edge. R0 is placed so that a clk_reg
edge follows the acknowledge edge by 0.1 to 0.3 ns in every other read and comes 0.6 to
0.8 ns before the reset in the rest. One read a sweep is cut 0.6 to 0.8 ns before that
clk_reg edge and must be performed again after the reset and return 0. The run sweeps at
its own period (18 reads at 8.68 ns) and then at 13.02 ns, the sky130 reference's period
(27 reads), and checks itself that each reset lies in that clk_core cycle, after such a
clk_reg edge and before ``reg_ack`` rises. On release 1.7's sources every read cut after
the clk_reg edge returned the ``ID`` value, and both control reads returned 0::

    BENCH FAIL 274657.182 ns cut_read: CUBE_I[221] cut 0.40 ns after the core's acknowledge edge and 0.11 ns after the clk_reg edge that followed it returned 47524c54 in clk_reg cycle 3 of the reset, expected fffffb63
    BENCH FAIL 2371988.222 ns cut_read: 17 of 18 cube reads cut at clk_core 8.680 ns were wrong, the first above and the others noted
    BENCH FAIL 7592069.542 ns cut_read: 26 of 27 cube reads cut at clk_core 13.020 ns were wrong, the first above and the others noted

With the patch every read cut after the clk_reg edge was acknowledged in the third
clk_reg cycle of the reset with its entry, and each control read was performed again and
returned 0, at both periods. ``core_reset``, ``held_request``, ``revision`` and
``cube_read`` pass with the patch, and the two mutants of ``make a1-bench-mutants`` (the
reset put back on ``served_q``, and ``REVISION`` at 2) each fail their run. The run takes
5 to 8 s of the simulator's time for both sweeps.

a1-2: the patch finder
----------------------

Synthesis maps ``served_q`` without a reset to another flop name
(``served_q$_DFF_P_`` for ``served_q$_DFF_PP0_``), and the first ``make eco2-patch``
stopped::

    eco patch: FAIL 1 registers of the changed netlist are not in the base, such as u_regs.served_q$_DFF_P_

Past that, the finder had no way to mend a register whose reset differs. It now matches
such a register to the base's by the stem of its name, so that both draw the same values,
and moves its reset pin to the nearest tie-high net of the base. It checks every
register's reset on the patched base as well as its next state. The next run found the
patch, but the layout stage stopped on it::

    [ERROR FLW-0902] spare ECO: net reg_req has no driver

The request's new nand2 had taken the ``reg_req`` port net ahead of its input buffer,
since a net with no placed driver counted as at distance 0. An input port's own net is no
longer a divisor, and its buffer's output (``net8721``, ``net8852``) stands in. Since
``REVISION`` goes from release 1.3's 1 to 3, ``read_data[0]`` no longer differs, and the
patch of ``read_data[1]`` and of ``request`` came out other than release 1.7's, because
the changed netlist is synthesized again:

=======================  ================================  ================================
Figure                   ``eco2`` (release 1.3)            ``small_eco1`` (release 1.6)
=======================  ================================  ================================
registers that differ    51, and ``served_q`` in its       51, and ``served_q`` in its
                         reset                             reset
gates                    12: eight nand2, four inv         9: four nand2, two nor2, three
                                                           inv
pins moved               26, ``served_q``'s RESET_B onto   15, ``served_q``'s RESET_B onto
                         ``net7454`` (42 um)               ``net6221`` (51 um)
nets touched             31                                24
=======================  ================================  ================================

a1-3: the layouts and sign-off
------------------------------

``make eco2 small_eco1`` took three minutes a part for the stage, with no routing
violation and no antenna. The proof of each final netlist against the patched RTL
(``make eco2-eq-final``, ``make small_eco1-eq-final``) gave EQUIVALENT. The first whole
sign-off runs (``make eco2-signoff``, ``make small_eco1-signoff``) passed 30 checks each
and failed ``record`` alone::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 3359, recorded as 3361 (within 0.02)

and 3343 against 3345 on the derivative. ``served_q``'s reset pin was an end of the core
reset's bounded paths, with its recovery and removal checks, and on a tie net it is no
longer timed. The figures were recorded again with ``--record`` in a whole run of each
level (below).

The whole runs that recorded them (a1-rec, ``signoff run signoff/grillet_eco2.toml
--record`` and the same for ``grillet_small_eco1``, on the sources of f818654) ended::

    SIGNOFF PASS grillet_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS grillet_small_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The same levels were then run with ``--release`` in the same checkout, at b986974, which
adds the record to f818654 (a1-release)::

    SIGNOFF PASS grillet_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS grillet_small_eco1: 31 passed; not applicable: rebuilt, levels, faults

These are the project's checkout, not clean checkouts of the release commit.

The first runs took the bench patch with two lines of its README's timing note older than
f818654's, which no check reads. Against release 1.7 (p1-3), on the same bases:

=============================  ====================  ====================
Figure                         Release 1.7           Release 1.8
                               (eco2, small_eco1)    (eco2, small_eco1)
=============================  ====================  ====================
spares taken                   10, 9                 12, 9
nets rerouted                  27, 23                31, 25
setup func slow                +0.542, +0.825 ns     +0.542, +0.825 ns
setup shift slow               +0.972, +1.066 ns     +0.951, +1.066 ns
hold, fast                     +0.135, +0.109 ns     +0.135, +0.109 ns
new paths, worst setup         +1.192, +2.853 ns     +2.396, +2.573 ns
new paths, worst hold          +0.314, +0.257 ns     +0.270, +0.244 ns
clock skew, own slow           0.256, 0.276 ns       0.257, 0.280 ns
SRAM clock advance, slow       1.289, 1.336 ns       1.289, 1.337 ns
power                          18.415, 18.251 mW     18.415, 18.250 mW
IR drop                        0.043%, 0.088%        0.043%, 0.088%
excepted endpoints             3361, 3345            3359, 3343
coverage, lines and branches   98.48%, 97.46%        98.47%, 97.45%
mutants                        27 of 30, 18 of 20    27 of 30, 18 of 20
final DEF (md5, first 8)       c29b380b, 4a0eaf89    b56aa165, 8a65936f
=============================  ====================  ====================

The new paths are the layout stage's own figures on the open tool's extraction. The read
gates of ``read_data[1]`` replace release 1.7's xor2 and keep more slack on release 1.3.
The reset windows at the pins are unchanged, 1.2 to 8.6 ns and 0.2 to 20.8 ns on release
1.3, and 1.0 to 8.6 ns and 0.3 to 20.8 ns on release 1.6. The masks that differ from the
base are Metal2 to Metal5 and Via1 to Via4 on both parts (``make eco2-masks``, ``make
small_eco1-masks``). The worst hand-off Liberty arcs against the block are +2.0 ps
(clock-to-output) and +2.8 ps (setup at ``reg_req``) on release 1.3, and +2.2 ps and
+0.0 ps on release 1.6. The released bench fails only on its two ``REVISION`` reads, now
reading 3, and the planted case of the patch finder is found as before. Sign-off's
gate-level runs of the bench passed ``cut_read`` on the synthesized and final netlists at
both periods. The B1, P1 and A1 bench mutants each fail their run.

Not run: ``make signoff`` in one pass and the release runs from clean checkouts of the
release commit. The grade of release 1.4 was not changed and keeps B1, P1 and A1. The
coverage of ``cut_read`` has the gaps that the README lists (Closed and open).
