Erratum B1 in the metal layers
==============================

Release 1.7 fixes erratum B1 on release 1.3's final database (level ``grillet_eco2``) and
on the derivative's of release 1.6 (``grillet_small_eco1``) with spare cells and routing
alone (plan of release 1.7, Errata B1 and P1 in the metal layers of release 1.7). Both parts take the sources
of ``build/eco2``: release 1.3's patches and then ``eco/b1_*.patch``, synthesized at
8.68 ns (43,867 cells). These runs brought the patch finder and the stage to the layouts
that are signed off.

Bench
-----

The patched bench passes every run of its list on the changed RTL. Its B1 run fails on
release 1.3's RTL, where the held registers still load in reset::

    BENCH FAIL 1117.622 ns cut_request: read of CODE5 returned 0000bad5, expected 00005a5a
    BENCH FAIL 1325.922 ns cut_request: read of THRESHOLD returned 00007777, expected 11112223

The mutant ``b1_reset_term`` restores release 1.3's line exactly, so ``make
b1-bench-mutants`` repeats that failure in every sign-off of the change. Its other two
mutants (the load taken in reset with no request, and ``REVISION`` back to 1) fail
``cut_crossing`` and ``revision``. Two further mutants of the changed line were tried and
dropped, since no run can tell them apart at the ports: the ``idle`` term dropped, and
the ``reg_req`` term dropped.

Release 1.3's bench, unpatched, on the changed RTL (``make released-bench``) passes ten
of its twelve runs. The other two fail only on the ``REVISION`` read, which the change
moves from 1 to 2::

    released-bench: +test=framing,error_count,error_clear fails only where the change acts: error_clear: read of REVISION returned 00000002, expected 00000001
    released-bench: +test=limits fails only where the change acts: limits: read of REVISION returned 00000002, expected 00000001

That bench never raises a request during a reset, so no other run can move. With no
failure allowed, the same check fails on those two runs (``make released-bench-case``).

b1-1: one gate a function
-------------------------

The first patch of release 1.3 took three spares: a nand2 of the old load enable and the
port's reset net, an inverter for the true polarity, and a nand2 for ``read_data[1]``.
The stage routed it clean in about a minute, but the routed timing counted two fanout
violations, where release 1.3 had none::

    routed timing: corner slow mode func setup_ns 0.5433 hold_ns 0.3861 ... fanout_violations 2

The nand2 drove 13 pins and the inverter 10, since the old enable had four drivers (an
and2 and three nand2 from synthesis and repair) and the patch hung all their loads on one
net. Fix: each driver of the old function gets its own gate, and no new or reused net
drives more than eight pins. Release 1.3 then took seven spares and release 1.6 five, with
no fanout violation.

b1-2: false matches
-------------------

The equivalence proof of both changed netlists failed at the same register::

    Found difference for PO: reg_rdata[1] (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (1): _3117_[1]:data
    Verdict: NOT-EQUIVALENT (exit 1)

and sign-off's own proof (runs e2-1 and se1-1) agreed::

    fail registers: 1 of 5922 registers' next states differ from the synthesised netlist: u_regs.read_data[1]

Each patch of ``read_data[1]`` had taken a gate of two nets that matched the need only
where the first draw of 4,096 values reached it: release 1.3 lost bit 1 of
``ACTIVE_THRESHOLD`` and ``ACTIVE_PEN_LIMIT`` (addresses 0x0040 and 0x0041), and release
1.6 bit 1 of ``CODE0``, which sign-off's gate-level bench read back wrong::

    BENCH FAIL 6366.782 ns workload: read of CODE0 returned 00006664, expected 00006666

Release 1.6's first patch had also tied two pins of ``read_data[0]``'s decode to
``scan_en``, which is low in every draw of the functional mode. Before that, its stage had
stopped on a spare's tie net, which is ``dont_touch``, since the script cleared the flag
only after connecting.

Fixes: every realization is judged on further draws before it is taken; divisors
come from the cones of every differing register in both netlists; a constant comes only
from a tie cell; the search goes on to a gate of the point's old function and a gate of
two nets; and the tie net's flag is cleared before the pin is connected. Both proofs then
passed.

b1-3: bits above 64
-------------------

The review (design review H1) showed that the finder drew every bus from 64-bit words, so
bits 64 to 127 of ``staging_codes`` and ``active_codes`` were 0 in every draw. A bad case
that ties one read-back input of ``CODE5`` bit 0 low (``make eco-patch-case``) still went
unseen once the words were widened, because every bus took the same order of draw modes:
the draws in which the address was small were also those in which the codes were small,
and none of the 13 values at address 0x001D had the code bit set. Each bus now takes the
modes in an order of its own, and a register bit that every draw holds at one value stops
the finder.

With the wider draws, release 1.3's ``read_data[1]`` kept only about 120 deciding values
in the first draw, and the first 400 realizations tried at each point, mostly nets that
matched there by chance, all failed the judging draws (``--watch`` shows them). A draw is
now four blocks of 4,096 values, and nets that the changed netlist also has are tried
first. The bad case then failed as it must::

    eco patch: 1 of 5922 registers differ
    eco patch: differs u_regs.read_data\[0\]$_DFFE_PP_

and both parts got their final patches in about five minutes each.

b1-4: the signed-off layouts
----------------------------

The final patches (plan of release 1.7, Errata B1 and P1 in the metal layers of release 1.7) took seven spares
on release 1.3 and eight on release 1.6. Both stages routed with no detailed routing
violation and no antenna, and both changed netlists proved EQUIVALENT to the patched RTL
(``make eco2-eq-final``, ``make small_eco1-eq-final``). ``make eco2-signoff`` and ``make
small_eco1-signoff`` at commit 7fb10ca gave::

    SIGNOFF PASS grillet_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS grillet_small_eco1: 31 passed; not applicable: rebuilt, levels, faults

with the record rows of e2-rec2 and se1-rec. Both make targets ended with exit 0: every
project check after the sign-off run passed, namely the equivalence proof, the own checks
with their planted faults, the SRAM clock advance, the clock tree, the power breakdown,
the reset windows, the clock-detour rule, the masks, the released bench mutants and the
three of the changed lines, and the hand-off views with their checks (worst Liberty arc
against the block 3.0 ps on both parts); on release 1.3 also ``make eco-patch-case`` and
``make released-bench`` with its bad case. The frozen check found no cell added,
removed, resized or moved, and 20 and 18 nets rerouted, which are exactly the touched nets
that the stage lists: the detailed router took up no neighbour.

Spares used and left, by kind and region (``build/*/pnr/reports/spares.txt``; the kinds
and regions not listed used none):

========  =========  ==============  ====  =====  ====
Part      kind       region          used  taken  left
========  =========  ==============  ====  =====  ====
1.3       nand2_1    cube            4     2      54
1.3       inv_2      cube            2     0      58
1.3       xor2_1     cube            1     0      29
1.6       nand2_1    middle          2     0      94
1.6       nand2_1    cube            2     0      38
1.6       nor2_1     middle          1     0      95
1.6       inv_2      middle          2     0      94
1.6       inv_2      cube            1     0      39
========  =========  ==============  ====  =====  ====

"Taken" counts the spares that release 1.3's own change had used. Slack of each new path,
worst over the path through the gate's output (``make eco2`` and ``make small_eco1``,
``*_paths_*.rpt``, open tool's extraction, func mode)::

    release 1.3                       slow setup  slow hold  fast setup  fast hold
    enable nand2 and inv (6 gates)    +7.216      +0.957     +8.829      +0.344
    bit 1 xor2                        +1.101      +2.162     +6.074      +0.779
    bit 0, D onto _03166_             +2.074      +0.926     +6.276      +0.325
    release 1.6
    enable nand2 and inv (3 gates)    +6.928      +0.730     +8.616      +0.257
    bit 0 nor2 and inv                +3.168      +1.504     +6.588      +0.544
    bit 1 nand2, nand2 and inv        +2.840      +1.504     +6.545      +0.705

The worst clk_reg endpoint of release 1.3, ``hold_data[12]``, went from +7.84 to +7.22 ns
at the slow corner. Every other figure of each base holds: setup +0.542 and +0.824 ns
(func, slow), hold +0.135 and +0.109 ns, sign-off's skew 0.254 and 0.275 ns, power
18.413 and 18.250 mW, IR drop 0.043% and 0.088%, 52,571 search cycles. The masks that
differ from the base are Metal2 to Metal5 and Via1 to Via4 on both parts (``make
eco2-masks``, ``make small_eco1-masks``); Metal1 and every base layer are the base's.

Not run in this work: the release run from a clean checkout with all six levels, and the
two parts' ``--release`` runs.
