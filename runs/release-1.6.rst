Release 1.6
===========

Release 1.6 of ``grillet`` is commit 6a0e9a9: the cost-down derivative of release 1.3
(plan, The cost-down derivative of release 1.6), built as level ``grillet_small`` from
release 1.3's patched sources in a die of 2,493.60 x 1,326.78 um (3,308,459 um2, 84.8% of
release 1.3's). Its layout is small-8 (runs/derivative.rst), final DEF ``494b06dd``. The
release also reads the reset synchronizers' recovery and removal arcs in place of an
allowance (integration notes, Clocks and resets), and changes no RTL, bench, constraint or
layout of releases 1.2 to 1.4.

Release runs
------------

Two clean checkouts of 6a0e9a9 with empty build folders ran:

* checkout N: ``make signoff``, with all four levels side by side, three at a time, each
  with every project check, the derivative's with its hand-off views and their checks;
* checkout O: ``make small-final`` and ``signoff run signoff/grillet_small.toml
  --release``.

Checkout O rebuilt the derivative's final DEF bit for bit (``494b06dd``, as in the
project's checkout) and gave, in 24 minutes::

    PASS  drc          3 of 3 items passed, 1526 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_search_cycles=52571 synth_cells=43925 die_area_um2=3.3085e+06 core_area_um2=3.2256e+06 cell_area_um2=8.5933e+05 wire_length_um=3.8799e+06 power_mw=18.25 period_ns=8.68 setup_slack_ns=0.82447 hold_slack_ns=0.10939 ...
    SIGNOFF PASS grillet_small: 30 passed; not applicable: frozen, rebuilt, levels, faults

Checkout N's ``make signoff`` built all four levels from synthesis (the three released
final DEFs bit for bit: release 1.2 ``04fe18ff``, release 1.3 ``2e03687a``, the grade
``c09a3b72``; and the derivative's ``494b06dd``) and ran their sign-offs three at a time::

    SIGNOFF PASS grillet_small: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every project check of the four levels passed there, and each bad case failed as it must
(119 lines ``fails as expected``). For the derivative:

* ``eq-final``: EQUIVALENT against release 1.3's patched RTL;
* the power breakdown: 18.138 mW, register tree 3.064 mW;
* one source, xprop (no unknown control output after reset), scan through all eight
  chains, and the port check, with 134 report beats bit-identical with the sky130
  reference and 52,571 search cycles;
* the SRAM clock advance, 1.337 ns slow and 0.542 ns fast, and the clock tree, 0.280 ns
  slow and 0.131 ns fast over all 5,835 clk_core registers, each with its placed layout
  failing as it must;
* no clk_core load across a macro on the placed, tree and global route layouts;
* utilization 69.1% placed and 69.8% routed, cells 45.6% and 46.9% of the core outside
  the macros;
* the reset windows, 1.0 to 8.6 ns (``rst_core_n``) and 0.3 to 20.8 ns (``rst_reg_n``),
  with the bad Liberty failing;
* the hand-off views, each written and checked: the LEF's 242 pins and size against the
  final DEF and the GDS, each corner's Liberty against the block's own timing (worst
  clock-to-output arc +2.2 ps at the slow corner), and each mode's SDC;
* the 14 bench mutants, each failing with the released bench.

``make signoff`` exited 0 after 2 h 42 min.

Before the release
------------------

A first clean checkout (M, at 1e34712) was stopped once the derivative's whole run in the
project's checkout (small-whole, on the small-5 layout) had shown two failing project
checks, the reset windows and the slow hand-off Liberty, and a second sign-off record was
needed for the layout that fixed them (runs/derivative.rst, small-whole and small-8).
Release 1.4's first release run had met the same missing record row; this time the row was
written before the release checkout.

Not run
-------

The kit's extra DRC decks are not part of a ``--release`` run of over 10,000 cells; they
ran in the whole runs (small-1, small-whole and checkout N). The derivative has no
drop-in check, as it is not a drop-in for release 1.3.
