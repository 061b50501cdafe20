Spare cells
===========

The plan (Spare cells) sets the mix, the 150 um grid and the rules. These runs brought the
insertion script (flow/ihp/spare_cells.tcl, after global placement) to the layout of
whole-5.

spare-1: grid points alone
--------------------------

A trial of the script on the global placement of whole-4, with a cluster only where its
grid point and its area of three rows by 40 um lie on the rows and outside the pin
register regions::

    spare cells: 68 clusters of 16 cells on a 150 um grid, 1088 cells, 13325.0 um2;
                 92 grid points off the rows or in a pin register region

Of the 160 points, the macro columns took 64, and the pin register strips in front of
each macro's pin edge took most of the rest, so each channel beside the macros had a
single row of clusters in its middle, and the edges of the channels, where the wrapper
registers sit, were up to 190 um from a cluster.

Fix: a point that does not fit moves to the nearest place within half a pitch where its
cluster fits::

    spare cells: 112 clusters of 16 cells on a 150 um grid, 1792 cells, 21947.0 um2;
                 48 grid points with no room within half a pitch

Every design cell then lay within 183.4 um of a cluster, and 99% within 139 um.

spare-2: the flop's clock left open
-----------------------------------

The floorplan check's ``spares`` rule, written from the plan, failed on that placement::

    FAIL spares: spare_r00c05_sdfrbpq_1_0 CLK is on no net; ... and 104 more

The script tied the inputs whose pin type is SIGNAL, and the flop's clock pin has the
type CLOCK, so each cluster had 26 inputs tied and the clock left floating. Fix: every
input that is not a supply is tied. The rule then passed::

    PASS spares: 112 clusters of the mix, 1792 spare cells, 21947.0 um2, inputs tied within
         their cluster, outputs open; every design cell within 183.4 um of a cluster (most 200)

The placement stage's own check fails on an unclocked register, and the spare flops are
unclocked by design. It now lists them apart (``spare flops with their clock tied: 112``)
and still fails on any other.

whole-5: spares in the layout
-----------------------------

In the flow of commit c8c7854 the spares were inserted, legalized with the design cells
and kept through every repair and the routed ECO (``make check-floorplan`` on the placed
layout counts all 1,792). Sign-off's checks took them without an entry: ``structure``,
``placement``, ``equiv`` (the final netlist against the synthesized one), ``rtl``, ``gatesim``,
``electrical`` and ``lvs`` passed with the spares in, and ``constrained`` did not count the
unclocked spare flops.
