Release 1.7
===========

Release 1.7 of ``grillet`` is commit 4cfb3b1: errata B1 and P1 fixed in the metal layers
of both parts in production (plan of release 1.7, Errata B1 and P1 in the metal layers of release 1.7).
Release 1.3 becomes level ``grillet_eco2`` and the derivative of release 1.6 becomes
``grillet_small_eco1``, each with every cell, place, pin and base layer of its base, and
``REVISION`` reads 2. Its sky130 reference is built from the same patched sources. The
layouts are those of p1-3 (runs/erratum-p1.rst): final DEFs ``c29b380b`` and ``4a0eaf89``.

Release runs
------------

Two clean checkouts of 4cfb3b1 with empty build folders ran:

* checkout Q: ``make signoff``, with all six levels side by side, three at a time, each
  with every project check, the changed parts' with their hand-off views and checks;
* checkout R: the layouts of both changed parts (``make eco2-layout``, then ``make
  small-final`` and ``make small_eco1-layout``) and ``signoff run signoff/grillet_eco2.toml
  --release`` and ``signoff run signoff/grillet_small_eco1.toml --release``.

Checkout Q's ``make signoff`` built all six levels from synthesis, with the four
released final DEFs bit for bit (release 1.2 ``04fe18ff``, release 1.3 ``2e03687a``, the
grade ``c09a3b72``, the derivative ``494b06dd``) and the two changed parts' as in p1-3
(``c29b380b``, ``4a0eaf89``). It ran the sign-offs three at a time::

    SIGNOFF PASS grillet_small: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS grillet_eco2: 31 passed; not applicable: rebuilt, levels, faults

and then stopped, after 2 h 37 min, on one of release 1.2's own checks::

    rebuild_round: FAIL (exit 124), see build/checks/faults/check-mutant-rebuild-round/mutants/rebuild_round/sby.log
    faults: check-mutant-rebuild-round failed without 'failed assertion rebuild_miter.outputs'
    make[1]: *** [Makefile:299: signoff-base] Error 1

That check plants a bad survivor proof (a changed rounding in the cancellation) and
expects the proof to fail. The proof ran out of its 900 s (16:13 to 16:28) while the
machine also ran two sign-offs of the same make and checkout R's ``--release`` run of the
derivative's change. Earlier, from about 14:48 to 15:18, a runaway recursive make in the
project's checkout (the first form of the prerequisite that f91119f adds, which recursed
in the derivative's own make) had loaded the machine too, during checkout Q's layouts and
its first sign-offs; none of them failed. With the failure, make started
no new job, so ``small_eco1-signoff`` never ran there; every job that had started finished,
and none other failed. Every other project check of the five levels passed, with 142
lines ``fails as expected``.

In the same checkout Q, after the make had ended, ``make check-mutants faults-mutants``
(the rest of release 1.2's checks after the failed step) and ``make small_eco1-signoff``
(the sixth level, with all its checks) gave:

* ``make check-mutants faults-mutants``: exit 0 after 12 min, every survivor proof
  passing and every planted fault failing as it must, the same rebuild-round bad case
  among them in 34 s. Why its first try ran past 900 s was not found; it is listed as a
  weakness of that check (README, Closed and open).
* ``make small_eco1-signoff``: ``SIGNOFF PASS grillet_small_eco1: 31 passed; not
  applicable: rebuilt, levels, faults`` and every project check after it, the hand-off
  views and their checks included (31 lines ``fails as expected``), exit 0 after 46 min.

With these, every level of ``make signoff`` and every project check of each has passed
in checkout Q, though not in one run.

Checkout R rebuilt both changed parts' final DEFs bit for bit (``c29b380b``,
``4a0eaf89``) and gave, in 20 and 22 minutes::

    PASS  drc          3 of 3 items passed, 1178 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_search_cycles=52571 synth_cells=43707 die_area_um2=3.9023e+06 ... power_mw=18.415 period_ns=8.68 setup_slack_ns=0.54165 hold_slack_ns=0.13547 ...
    SIGNOFF PASS grillet_eco2: 31 passed; not applicable: rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 1267 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_search_cycles=52571 synth_cells=43707 die_area_um2=3.3085e+06 ... power_mw=18.251 period_ns=8.68 setup_slack_ns=0.82451 hold_slack_ns=0.10938 ...
    SIGNOFF PASS grillet_small_eco1: 31 passed; not applicable: rebuilt, levels, faults

In checkout R, ``make small_eco1-layout`` first stopped, since at 4cfb3b1 nothing in the
top make builds the derivative's final files (``make signoff`` lists ``small-final``
first); ``make small-final`` and then ``make small_eco1-layout`` built it.

Not run
-------

The kit's extra DRC decks are not part of a ``--release`` run of over 10,000 cells; they
ran in checkout Q's whole runs. ``make signoff`` did not finish as one run: its sixth level
and the rest of release 1.2's planted-fault checks ran after it, in the same checkout, as
given above.
