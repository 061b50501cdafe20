Metal change of release 1.3
===========================

The change of release 1.3 (plan, Metal change of release 1.3) is made by ``make eco1`` on
release 1.2's final database (the layout of whole-7, commit 7a0f156), with spare cells
and routing alone. These runs brought the stage to the layout that is signed off.

Cones
-----

``make eco1-cones`` compares release 1.2's final netlist with the patched RTL. The
checker stops at the first output that differs and names the registers behind it::

    Found difference for PO: reg_rdata[0] (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (18)
    u_fill.copy_start, u_fill.framing_error, u_fill.framing_errors[0] ... [15]
    Verdict: NOT-EQUIVALENT (exit 1)

eco-a: first whole stage
------------------------

The first stage that ran through connected 44 spares, moved 21 pins and routed 109 nets
again, with no detailed routing violation, in about a minute. Timing on the open tool's
extraction failed at the slow corner::

    routed timing: corner slow mode func setup_ns -0.0583 ... fanout_violations 1
    u_fill_gate.u_cell_side_1/GATE (sg13g2_slgcp_1)    9.47    9.53   -0.06 (VIOLATED)

The clear into the fill gate's copy came through a spare nor2_1 that drove both the
counter's clear buffer and the first repeater west, 0.09 pF and 1.16 ns, and that gate's
clock arrives 1.0 ns before the register file's. The counter's clear buffer drove 17
pins, above the library's fanout limit of eight. The saturation gates had gone to the
mean of their inputs, 380 um west of the counter, because ``count_error`` is driven from
the fill unit.

Fix: a root buffer beside the decode, three clear buffers of at most seven pins over the
counter, and the counter's own gates placed at the counter.

eco-b and eco-c: load on the register file's flags
--------------------------------------------------

eco-b met every corner and mode (slow func +0.461 ns), but the worst path was now an
old one, ``u_regs.state[1]`` to ``read_data[9]`` at +0.46 ns: the ``REVISION`` decode
took ``!perform`` 420 um east to its spare, and the nand2 that drives it went from
0.04 pF to 0.10 pF. eco-c placed that gate beside the flag's driver, and slow func setup
came back to +0.543 ns, against +0.545 ns on release 1.2's layout in the same stage.

eco-d: the REVISION mux at its load
-----------------------------------

A review of the change (doc/design_review.rst, E1 to E4) found the ``REVISION`` mux
about 400 um from ``read_data[0]`` on the old read path, which took 0.70 ns more on every
read of bit 0. eco-d places a gate on an existing path beside its load. Its figures, on
the open tool's extraction in the stage's timing sessions:

=================  ===========  ===========  ===========  ===========
Run                Slow func    Slow shift   Fast func    Fast shift
=================  ===========  ===========  ===========  ===========
release 1.2 (eco)  +0.545 ns    .            .            .
eco-a              -0.058 ns    +0.473 ns    +3.155 ns    +5.747 ns
eco-b              +0.461 ns    +0.521 ns    +3.156 ns    +5.744 ns
eco-c              +0.543 ns    +0.817 ns    +3.156 ns    +5.865 ns
eco-d              +0.543 ns    +0.965 ns    +3.156 ns    +5.873 ns
=================  ===========  ===========  ===========  ===========

Hold stayed at +0.386 ns (slow) and +0.135 ns (fast) in every run. The new endpoints keep
at least +0.38 ns of hold at the fast corner. ``make eco1-layout eco1-timing`` took 3 min
9 s at eight threads, the stage itself about a minute of it.

Global route
------------

The stage's incremental global route reports the same 9 gcell edges over the router's
adjusted capacity, by 11 tracks in all, as release 1.2's routed ECO stage, at the same
places and capacities, and no net of the change is on any of them.

eco1-whole-1: frozen layers
---------------------------

The first whole sign-off run of the change (``eco1-whole-1``) failed ``frozen`` on every
signal layer::

    FAIL  frozen       5 of 14 items passed, 474 s
            fail layer/Metal2: 114 changes: _01980_ (Via2_YX new at 1778.88 395.64), ...

The configuration listed Metal1 to Metal5 and their vias under ``[frozen] layers``, which
names the layers that must stay as they were, not the ones that may change. The layers
held are now the grid's top metals and their vias (TopVia1, TopMetal1, TopVia2,
TopMetal2), while ``base_layers`` holds every cell, place and fill. The check then
passed::

    PASS  frozen       9 of 9 items passed, 112 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 115
