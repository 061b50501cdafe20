Release 1.3
===========

Release 1.3 of ``grillet`` is commit e1167b4. It is release 1.2's layout (commit 7a0f156, the layout of whole-7)
changed in its metal layers alone: ``FRAMING_ERRORS`` stops at 0xFFFF and a write clears
it, and ``REVISION`` at 0x0005 reads 1 (interface, Revisions). Release 1.2's RTL and bench
stay as they were, and the change is the patches in ``eco/`` and the stage ``make eco1``
(plan, Metal change of release 1.3; runs/metal-eco.rst for the runs that shaped it).

The change
----------

No cell of release 1.2 was added, removed, moved or resized, and the fill is as it was.
43 spare cells were connected and 21 pins of release 1.2's cells moved to new nets; two
xnor2 gates of the counter (``_05722_``, ``_05744_``) lost their only load to the spare
that replaced them, and stay placed with their outputs open.

The stage's assignment table (``build/eco1/pnr/reports/spare_assignment.txt``, written
by the stage; ``away_um`` is the distance from the gate's target point)::

    gate            type     spare                     x_um   y_um away_um  inputs -> output
    eco_dec_45      nor2_1   spare_r01c14_nor2_1_1   2224.8  266.5   99.8  A=u_front.hold_address[4] B=u_front.hold_address[5] -> eco_bits_5_4_clear
    eco_dec_47      nand2_1  spare_r01c12_nand2_1_0  1916.6  262.7   78.2  A=eco_bits_5_4_clear B=_02927_ -> eco_bits_7_4_set
    eco_dec_up      nor2_1   spare_r01c11_nor2_1_0   1768.3  266.5   63.0  A=eco_bits_7_4_set B=_02923_ -> eco_upper_clear
    eco_clr_w       nand2_1  spare_r02c10_nand2_1_0  1621.9  406.4  103.7  A=eco_upper_clear B=_05558_ -> eco_clear_n1
    eco_clr         nor2_1   spare_r03c10_nor2_1_1   1563.4  557.5   84.6  A=eco_clear_n1 B=_02964_ -> eco_framing_clear
    eco_clr_root    buf_2    spare_r03c10_buf_2_0    1568.9  550.0   13.1  A=eco_framing_clear -> eco_clear_root
    eco_rev_r       nor2_1   spare_r02c11_nor2_1_1   1779.4  398.8  118.9  A=_01980_ B=u_front.hold_write -> eco_read_performed
    eco_rev_n       nand2_1  spare_r02c11_nand2_1_1  1770.2  398.8   69.7  A=eco_upper_clear B=eco_read_performed -> eco_revision_n1
    eco_rev         nor2_1   spare_r02c10_nor2_1_1   1621.9  410.1   62.2  A=eco_revision_n1 B=_03009_ -> eco_revision_read
    eco_rev_mux     mux2_1   spare_r02c14_mux2_1_0   2232.5  402.6  101.5  S=eco_revision_read A0=_03166_ A1=eco_revision_read -> eco_read_next
    eco_clr_count_1 buf_2    spare_r03c09_buf_2_0    1458.5  553.8  117.4  A=eco_clear_root -> eco_clear_count_1
    eco_clr_count_2 buf_2    spare_r02c10_buf_2_0    1617.4  402.6   98.7  A=eco_clear_root -> eco_clear_count_2
    eco_clr_count_3 buf_2    spare_r02c09_buf_2_0    1459.0  406.4  191.8  A=eco_clear_root -> eco_clear_count_3
    eco_top_n       inv_2    spare_r03c10_inv_2_0    1571.0  550.0   49.9  A=u_fill.framing_errors[15] -> eco_top_count_n
    eco_count_on    o21ai_1  spare_r03c10_o21ai_1_0  1570.3  546.2   58.1  A1=eco_top_count_n A2=_05751_ B1=net13028 -> eco_count_hold
    eco_clr_n       inv_2    spare_r03c09_inv_2_0    1464.5  553.8    6.0  A=eco_clear_count_1 -> eco_clear_count_n
    eco_count_en    nand2_1  spare_r03c10_nand2_1_0  1569.6  557.5   73.3  A=eco_count_hold B=eco_clear_count_n -> eco_count_enable
    eco_bit_0       mux2_1   spare_r03c10_mux2_1_0   1559.0  550.0   29.6  S=eco_clear_count_1 A0=_05721_ A1=net13028 -> eco_count_next_0
    eco_clr_west_1  buf_2    spare_r03c07_buf_2_0    1156.1  553.8   49.3  A=eco_clear_root -> eco_clear_west_1
    eco_clr_west_2  buf_2    spare_r03c04_buf_2_0     712.1  516.0  100.1  A=eco_clear_west_1 -> eco_clear_west_2
    eco_clr_west_3  buf_2    spare_r03c02_buf_2_0     417.4  508.4    8.1  A=eco_clear_west_2 -> eco_clear_west_3
    eco_fill_on     nor2_1   spare_r03c01_nor2_1_1    271.2  516.0   67.3  A=u_fill.write_q B=eco_clear_west_3 -> eco_fill_write_or_clear
    eco_bit_1_n     xor2_1   spare_r03c10_xor2_1_0   1573.4  538.6   29.2  A=u_fill.framing_errors[1] B=_05721_ -> eco_count_next_n_1
    eco_bit_1       nor2_1   spare_r03c10_nor2_1_0   1571.5  553.8   53.2  A=eco_count_next_n_1 B=eco_clear_count_1 -> eco_count_next_1
    eco_bit_2       mux2_1   spare_r03c09_mux2_1_0   1479.4  561.3   38.0  S=eco_clear_count_1 A0=_05724_ -> eco_count_next_2
    eco_bit_3_n     inv_2    spare_r03c10_inv_2_1    1561.4  557.5   34.7  A=_05726_ -> eco_count_next_n_3
    eco_bit_3       nor2_1   spare_r03c09_nor2_1_1   1474.1  557.5   56.6  A=eco_count_next_n_3 B=eco_clear_count_1 -> eco_count_next_3
    eco_bit_4       mux2_1   spare_r02c09_mux2_1_0   1476.5  410.1  167.0  S=eco_clear_count_1 A0=_05728_ -> eco_count_next_4
    eco_bit_5       mux2_1   spare_r04c10_mux2_1_0   1569.1  701.2  215.2  S=eco_clear_count_1 A0=_05730_ -> eco_count_next_5
    eco_bit_6       mux2_1   spare_r02c10_mux2_1_0   1628.2  410.1   88.6  S=eco_clear_count_2 A0=_05732_ -> eco_count_next_6
    eco_bit_7_n     inv_2    spare_r02c10_inv_2_0    1611.4  402.6   97.3  A=_05736_ -> eco_count_next_n_7
    eco_bit_7       nor2_1   spare_r02c10_nor2_1_0   1623.8  406.4   34.8  A=eco_count_next_n_7 B=eco_clear_count_2 -> eco_count_next_7
    eco_bit_8_n     inv_2    spare_r02c10_inv_2_1    1613.3  402.6   94.2  A=_05737_ -> eco_count_next_n_8
    eco_bit_8       nor2_1   spare_r02c09_nor2_1_1   1471.7  406.4  145.2  A=eco_count_next_n_8 B=eco_clear_count_2 -> eco_count_next_8
    eco_bit_9_n     inv_2    spare_r02c09_inv_2_0    1456.8  406.4  151.3  A=_05741_ -> eco_count_next_n_9
    eco_bit_9       nor2_1   spare_r02c09_nor2_1_0   1468.3  406.4   87.7  A=eco_count_next_n_9 B=eco_clear_count_2 -> eco_count_next_9
    eco_bit_10      mux2_1   spare_r02c11_mux2_1_0   1775.0  410.1  212.6  S=eco_clear_count_2 A0=_05742_ -> eco_count_next_10
    eco_bit_11_n    xor2_1   spare_r02c10_xor2_1_0   1626.7  406.4  136.1  A=u_fill.framing_errors[11] B=_05743_ -> eco_count_next_n_11
    eco_bit_11      nor2_1   spare_r03c09_nor2_1_0   1472.2  557.5  202.5  A=eco_count_next_n_11 B=eco_clear_count_3 -> eco_count_next_11
    eco_bit_12      mux2_1   spare_r01c09_mux2_1_0   1479.4  258.9  257.6  S=eco_clear_count_3 A0=_05746_ -> eco_count_next_12
    eco_bit_13      mux2_1   spare_r02c08_mux2_1_0   1328.2  406.4  251.7  S=eco_clear_count_3 A0=_05749_ -> eco_count_next_13
    eco_bit_14      mux2_1   spare_r03c08_mux2_1_0   1331.0  553.8  280.1  S=eco_clear_count_3 A0=_05750_ -> eco_count_next_14
    eco_bit_15      mux2_1   spare_r03c11_mux2_1_0   1776.5  512.2  287.5  S=eco_clear_count_3 A0=_05752_ -> eco_count_next_15

Spares used and left, by kind and by region, from the stage's log (the frame buffer column
lies below x 794.6 um and the cube column above x 1,698.7 um; tie cells are not counted):

=========  ==============  ==============  ==============  ========
Kind       Frame buffer    Middle          Cube            Left
           used / left     used / left     used / left
=========  ==============  ==============  ==============  ========
inv_2      0 / 60          6 / 98          0 / 60          218
buf_2      2 / 28          5 / 47          0 / 30          105
nand2_1    0 / 60          2 / 102         2 / 58          220
nor2_1     1 / 59          8 / 96          3 / 57          212
a21oi_1    0 / 30          0 / 52          0 / 30          112
o21ai_1    0 / 30          1 / 51          0 / 30          111
mux2_1     0 / 30          8 / 44          3 / 27          101
xor2_1     0 / 30          2 / 50          0 / 30          110
sdfrbpq_1  0 / 30          0 / 52          0 / 30          112
=========  ==============  ==============  ==============  ========

The stage touched 106 nets (``nets_touched.txt``). Sign-off's ``frozen`` check, which
compares every wire, counts 115 rerouted: the detailed router also took up nine nets
next to the change, two clock nets among them (design review E1), which moved the
clk_core tree's spread by 3 ps. ``make eco1-layout eco1-timing`` takes 3 min 9 s at
eight threads.

New paths
---------

Worst slack into each endpoint that the change touches, in func mode on the open tool's
extraction in the stage's timing sessions (``make eco1-timing``, and one session a corner
for the endpoints), against sign-off's worst of +0.542 ns setup and +0.135 ns hold:

=============================================  ==============  ===========================
Endpoint                                       Setup (slow)    Hold (fast)
=============================================  ==============  ===========================
fill gate copy, clear from the register file   +0.54 ns        +0.92 ns (from ``write_q``)
fill gate copy, clear from the held address    +0.96 ns        .
the counter's three clock gates                +0.95 ns        +0.44 ns
counter bits, worst                            +1.37 ns        +0.38 ns
``read_data[0]``                               +1.29 ns        +0.41 ns
=============================================  ==============  ===========================

The fill gate copy's worst setup is +0.542 ns from ``smp_valid``, as in release 1.2
(+0.544 ns), and the clear's own path into it is +0.54 ns.

In shift mode the clear from the held address into the fill gate copy is the worst path,
+0.967 ns, against +1.775 ns in release 1.2, since the crossing bound holds in both modes.

Masks
-----

``make eco1-masks`` compares release 1.2's GDS with release 1.3's, layer by layer,
flattened from the top cell::

    Metal2            10/0          4669778       4670104      336.681  changed
    Via1              19/0          3227052       3227093        3.041  changed
    Via2              29/0          1589216       1589374       14.820  changed
    Metal3            30/0          1947733       1948403      959.298  changed
    Via3              49/0           814302        814491        8.628  changed
    Metal4            50/0           250298        250855      790.263  changed
    Via4              66/0           447023        447164        8.483  changed
    Metal5            67/0           103158        103394     1581.171  changed
    mask_changes: 8 layers changed: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

Every other layer, Metal1 and the base layers included, is the same. A metal-only
tape-out of release 1.3 orders those eight masks.

Sign-off
--------

eco1-whole-2, the whole sign-off run of the change on the layout of e1167b4 (with
``--record``, which wrote the same figures as eco-rec)::

    PASS  frozen       9 of 9 items passed, 650 s
    PASS  drc          3 of 3 items passed, 5382 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grillet_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

    goals nets_rerouted pass 115 (at most 130)
    frozen base_layers pass 0 changes
    frozen clock_tree pass 0 changes
    ir drop/VDD pass 0.0425 % (at most 3), 0.51 mV at clkbuf_leaf_7_clock_channel_4
    coverage lines pass 98.477 % (at least 90), 905 of 919 covered

Setup is +0.542 ns (func, slow, ``smp_valid`` into the fill gate copy, as in release 1.2)
and +0.967 ns in shift, hold +0.135 ns at the fast corner, power 18.413 mW on the
workload against release 1.2's 18.409 mW, and the clk_core tree's skew 0.254 ns at
sign-off. ``make power-breakdown`` on this run's activity gives 18.291 mW, with the
register tree at 3.431 mW, the clock gates at 1.083 mW and the spares, the 43 in use
included, at under 0.001 mW.

Function
--------

* The released bench, unpatched, on the patched RTL: 15 of 16 runs pass. ``limits`` fails
  where the change acts: it reads 0x0005 as an unmapped address and now gets 1::

      BENCH FAIL 1262624.082 ns limits: read of unmapped 0x0005 returned 00000001, expected 00000000

* The patched bench on release 1.2's RTL fails 2 of 16 runs (the framing run at its
  first clear, ``limits`` at ``REVISION``), so it sees the change.
* The patched bench on the patched RTL passes 16 of 16, with ``error_count`` and
  ``error_clear`` in the framing run.
* Mutants: sign-off's draw caught 27 of 30 and 17 of 20, and drew none in the changed
  lines. Three other draws (``--seed 1`` to ``3``) drew three mutants in the changed
  lines (the clear's ``perform`` inverted, ``accept`` stuck at 0 in the fill gate
  enable, the framing flag stuck at 1), and caught all three. A fourth draw
  (``--seed 4``) caught 24 of 30, under the bar of 85%: its survivors are six mutants of
  release 1.2's RTL (three registers that are never reset, a sweep start, a pair flag and
  a cancellation flag), none in the change. They are listed as open.
* ``make eco1-eq-final``: the changed final netlist is EQUIVALENT to the patched RTL.
* Own checks on the changed netlist and layout: scan through all eight chains, four-state
  after reset, one source, port equivalence (134 report beats, 52,571 search cycles each,
  bit-identical with the sky130 reference), SRAM clock advance 1.289 ns slow and 0.506 ns
  fast, clock tree 0.256 ns slow and 0.131 ns fast over 5,835 registers, no clk_core load
  across a macro, each with its bad case failing.

Release runs
------------

Checkout F is a clean clone of e1167b4 with an empty build folder, eight layout threads.
``make final eco1-layout eco1-synth ref`` rebuilt release 1.2's layout and the change
(both final DEFs equal to those of the runs above, but for the tool's header line), then
three steps ran side by side:

* ``signoff run signoff/grillet_eco1.toml --release``, in 41 min 39 s::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  frozen       9 of 9 items passed, 866 s
      PASS  drc          3 of 3 items passed, 2487 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  record       16 of 16 items passed, 0 s
      SIGNOFF PASS grillet_eco1: 31 passed; not applicable: rebuilt, levels, faults

* ``make eco1-handoff``: every view of the changed block written, and the LEF pins
  (242), Liberty arcs of each corner and the SDC of each mode checked against the layout,
  each check passing and each bad case failing as it must.
* ``make signoff``, in 93 min 39 s, exit 0: both whole sign-off runs side by side, then
  each one's project checks::

      SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS grillet_eco1: 31 passed; not applicable: rebuilt, levels, faults

  ``eq-final`` and ``eco1-eq-final`` EQUIVALENT; scan, four-state, one source and port
  equivalence (134 beats bit-identical) on both final netlists, with 22 bad cases failing
  as they must; SRAM clock advance 1.285/0.504 ns (release 1.2) and 1.289/0.506 ns
  (release 1.3); the clock tree report passing on both layouts and failing on the placed
  one; all six mutant proofs passing, and each bad mutant failing; the power breakdown
  18.287 and 18.291 mW; the eight changed masks as above.

An earlier clean checkout (E, of a9c66c2) was stopped: a hand-off started there at four
threads rebuilt release 1.2's routing under a new stamp, and it was set aside rather than
signed off on a mixed build folder.
