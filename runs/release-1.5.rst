Release 1.5
===========

Release 1.5 of ``grillet`` is commit 7998c74. It changes the testbench, the interface
specification where the new runs needed a rule stated, the project's own checks and the
build rules, and no RTL, constraint, flow script or layout: every level's final DEF
rebuilds bit for bit (release 1.2 ``04fe18ff``, release 1.3 ``2e03687a``, the grade
``c09a3b72``).

The bench
---------

Seven tests were added, each written from the interface specification and the reference
model and answering survivors of sign-off's mutant draws (tb/README.rst, Mutant
survivors). Sign-off allows twelve runs, so each follows an older run in its entry:

============================================  ===========================================
Entry                                         New tests and what they answer
============================================  ===========================================
``+test=cancel,sweep_reset,gain_64``          integrator accumulators without reset (30 of
                                              seed 4, and the Q twin), bin 64's rebuild
                                              gain (102 of seed 4)
``+test=reg_reset,cut_write``                 held write data loaded every cycle (108 of
                                              seed 6)
``+test=commit,commit_write``                 early copy of the active set (92 of seed 4)
``+test=cube_read,pair_capture,test_mode``    six pair capture mutants (26 of seed 4; 90
                                              and 107 of seed 5; 26, 34 and 103 of seed 6),
                                              the register port's test bypass (19 of seed
                                              5, 18 of seed 6)
``+test=report_reset,reset_edges``            first stage of the core reset synchronizer
                                              without reset (6 of seed 4)
============================================  ===========================================

Full-rate beats now follow the decimator's 3.84 Mbeat/s at the run's clk_core period, in
hundredths of a cycle: 30 cycles at 8.68 ns, 32 or 33 (32.55 on average) at 8.0 ns, and
20 at the sky130 reference's 13.02 ns in the port check, whose 134 report beats stay
bit-identical and whose search takes 52,571 cycles at all three periods. The released
bench takes test lists, so the release 1.3 bench patch now only adds that release's two
runs.

Each new run passes on ``rtl/`` and on the release 1.3 RTL at 8.68 and 8.0 ns, and fails
with its mutant applied: ``make faults-bench-mutants`` (part of ``faults-mutants``) runs
it with the simulator on a copy of the sources, unmutated and then with each of 14 sed
scripts, and every one fails with the lines of its ``.expect`` file, on both RTLs and at
both periods. The proofs of the other survivors (``make check-mutants``) gained five:
109 and 29 of seed 5 on the aligner proof, 22 of seed 6 beside frame buffer bank 3, and 4
and 27 of seed 5 on a new sequencer proof, each with a bad mutant that fails.

A review of the new runs by one reviewer who had no part in them found six faults, B1 to
B6 of doc/design_review.rst, each fixed before the release runs. The two serious ones are
the register port reset: a request raised during a register port reset could change the
held address and data of a write that the reset had cut (the interface now forbids such
a request and the bench checks that it never makes one), and the rule on a cut access,
which the design performs once the request has reached the core's synchronizer. The
bench now models the cut access exactly, and ``cut_write`` checks the value both ways.

Mutant draws
------------

Each draw was run on ``rtl/`` and on the release 1.3 RTL. Before are the draws with the
released bench of release 1.4, after are the release runs (sign-off's draw) and mut2
(seeds 4 to 6, with the bench of 7998c74):

=========  ======================  ========================  =================================
Draw       Before, both RTLs       After, both RTLs          Survivors after
=========  ======================  ========================  =================================
sign-off   27/30, 17/20            27/30, 17/20              3, 15, 18, 90, 109, 110: proved
seed 4     24/30, 17/20            27/30, 19/20              9, 15, 21, 90: proved
seed 5     26/30, 16/20            27/30, 18/20              4, 27, 29, 109: proved; 94 open
seed 6     26/30 and 27/30, 18/20  29/30, 20/20              22: proved
=========  ======================  ========================  =================================

The runs before are whole-7 and eco1-whole-2, eco1-mutants-4 and mut0-rtl-s4, and
mut0-rtl-s5, mut0-eco-s5, mut0-rtl-s6 and mut0-eco-s6. The grade's own draw, on the
release 1.3 sources at 8.0 ns, caught 27 of 30 and 17 of 20 in the release run. mut1,
with the bench of 4764c19 before the review's fixes, gave the same figures, but 18 of 20
for sign-off's draw on ``rtl/``, where sign-off's analysis set aside two control mutants
instead of one.

Mutant 94 of seed 5 stays open. The report output then accepts a command while its port
register still holds a beat, and the next packet is first offered one cycle earlier, with
no idle cycle after a packet's last beat; the workload's search takes 52,570 cycles
instead of 52,571. Every beat, its order and every register value are the same in all
runs. The interface leaves that cycle free, so no run written from it catches the mutant,
and no proof of equality holds; it needs a rule on the report stream's idle cycle, which
the design does not promise.

Register tree power
-------------------

Release 1.4's breakdown kept the register tree at 3.43 mW while every other group rose by
the clock ratio. Two causes were found with the breakdown's new per-cell table
(``clock_cells.tsv``).

* The breakdown took the delay chain as buffers of one cell type in series at the root.
  On the grade the tree builder's root buffer is a ``sg13g2_buf_16``, like the four
  chain buffers, and drives a single load, so it was counted in the chain. The chain is
  now taken by its buffers' names from the clock port, and a chain buffer found out of
  series fails (its bad case renames the first). On the grade's layout with release 1.4's
  activity the register tree goes from 3.428 to 3.478 mW and the chain from 0.137 to
  0.087 mW; release 1.3's figures do not move.
* The grade's tree is smaller. The tree builder made 1,291 buffers at 11 levels on the
  grade's placement against 1,339 at 12 on release 1.2's, and after sizing it has 1,319
  cells against 1,372, with 33 ``sg13g2_buf_16`` against 49 and 338 ``sg13g2_buf_4``
  against 482. Its trunk, the part that toggles at the full clock rate, has 162 cells
  against 208, and draws 2.283 mW at 250 MHz of transitions against 2.258 mW at 230.4 MHz,
  7% less per cycle. The part below clock gates draws 1.657 mW against 1.600 mW, 5% less
  per cycle at the same workload. Both come from the grade's own placement, timing-driven
  at 8.0 ns, on which the tree builder's clustering found one level fewer.

The breakdown applies to each tree cell the transitions that sign-off's activity gives its
pins, and its check that the clock port's 250 MHz comes back as given passed, so the
frequency was not at fault.

Release runs
------------

Three clean checkouts of the release commits built each release's layout again:
7a0f156 (``make final``), e1167b4 (``make eco1-layout``) and 291be60 (``make
fast-final``), each with an empty build folder and eight layout threads. Their final DEFs
are those of the releases, ``04fe18ff``, ``2e03687a`` and ``c09a3b72``, so releases 1.2,
1.3 and 1.4 still rebuild from their commits.

Checkout K, a clean checkout of 4d7197c, ran ``make signoff`` until it showed that release
1.2's sign-off had not started: its three sign-off makes had checked the reference
netlist's stamp at the same time, and one of them removed the temporary file that another
was renaming::

    mv: cannot stat 'build/ref/inputs.sha256.new': No such file or directory
    make[2]: *** [Makefile:72: build/ref/inputs.sha256] Error 1

The run was stopped, and 2e1ea56 and 0f22611 write every stamp under a name of its own
shell. Checkout L, a clean checkout of 7998c74 with an empty build folder, then ran
``make signoff`` in 2 h 5 min, with exit status 0::

    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS grillet_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each level's ``bench`` (16 of 16 items), ``coverage`` and ``mutants`` passed with the new
bench, and so did ``gatesim`` (24 of 24), which runs ``test_mode`` on both netlists. Every
project check passed: ``eq-final`` EQUIVALENT at each level; one source, four-state after
reset, scan through all eight chains and port equivalence (134 report beats bit-identical
with the sky130 reference at its own 13.02 ns, 52,571 search cycles); the SRAM clock
advance and the clock tree; the power breakdowns (18.287, 18.291 and 18.970 mW); the drop-in
check against release 1.3; and the fifteen survivor proofs. Each bad case failed as it
must, 88 of them, among them the 14 bench mutants at each of the three levels and the
breakdown's renamed chain buffer. The three final DEFs are ``04fe18ff``, ``2e03687a`` and
``c09a3b72``.

In checkout L, once the three sign-off runs had ended, ``signoff run
signoff/grillet_fast.toml --release`` ran in 26 min beside the project checks::

    PASS  drc          3 of 3 items passed, 1507 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1550 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grillet_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the kit's extra DRC rules; the whole runs of checkout L ran them
and passed. CI (``.ci/run`` with an empty HOME) passed on a clean clone of 7998c74 in
18 min 48 s while checkout L's layouts were built.

Figures that moved
------------------

==========================================  =====================  =====================
Figure                                      Release 1.4            Release 1.5
==========================================  =====================  =====================
power at 8.68 ns, release 1.2 / 1.3         18.409 / 18.413 mW     18.409 / 18.413 mW
power at 8.0 ns, grade                      19.773 mW              19.090 mW
power breakdown, grade                      19.648 mW              18.970 mW (f6-rec)
register tree, grade (breakdown)            3.428 mW               3.422 mW
delay chain, grade (breakdown)              0.137 mW               0.087 mW
search cycles, every level                  52,571                 52,571
coverage, ``rtl/`` (lines, branches)        98.5%, 97.2%           98.47%, 97.44%
coverage, release 1.3 sources               98.5%, 97.2%           98.48%, 97.46%
bench time, sign-off's figure               about 12 to 15 s       15.7 / 20.5 / 18.3 s
==========================================  =====================  =====================

The bench times are sign-off's own figure in checkout L, for release 1.2, release 1.3 and
the grade, with three sign-off runs on the machine. The grade's power figure comes from
checkout L's whole run and from f6-rec on the same layout, which renewed its record row
(19.090 mW, past 2% of 19.773 mW); the breakdown is ``make power-breakdown`` on f6-rec's
activity. At 8.68 ns the beats keep their 30 cycles, so the power of releases 1.2 and 1.3
does not move.

Not run, or open
----------------

* Mutant 94 of seed 5, as above.
* The release windows of the resets at the pins (integration notes, Resets) allow 0.3 ns
  for the synchronizer flops' removal time, which was not read, because the reset paths
  carry no hold check. The bench keeps its releases 1.0 ns from an edge and its register
  port cuts 0.5 ns from the first clk_core edge after R0, with zero delays.
* The sed scripts of the reset synchronizer's mutants change both synchronizers, where
  sign-off's mutant changes one; each run still fails at its own check.
* The frame buffer read flag proof was not seen to reach a take of the cancellation (a
  search to 54 cycles was stopped at 24); its bad mutant fails through the aligner.
* ``duplicates`` lists the mutant miters' port lists, the frame buffer's macro model,
  which repeats the cube's but for one name, and the bench's two clock moves.
