Runs
====

Each row is a run that decided something. Timing is func mode at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainties, on estimated
wires before the clock tree for placement runs, and sign-off's extracted timing for
the routed runs. Hold is over both corners. Area is the standard-cell area
without the ten macros (1.393 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-lanes8
     - synthesis
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 0.788
     - `first-synthesis.rst`_
   * - synth-lanes6
     - synthesis
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 0.737
     - `first-synthesis.rst`_
   * - place-1
     - detailed placement
     - -0.902
     - -3.837
     - -0.645
     - not run
     - not run
     - not recorded
     - `placement.rst`_
   * - place-2
     - detailed placement
     - +0.161
     - 0.000
     - -0.646
     - not run
     - not run
     - 0.877
     - `placement.rst`_

   * - route-12
     - GDS, sign-off subset
     - +0.655
     - 0.000
     - +0.031
     - 1 gcell edge, 2 tracks
     - 0
     - 0.890
     - `routing.rst`_
   * - whole-1
     - whole sign-off (failed on netlist names)
     - +0.655
     - 0.000
     - +0.031
     - 1 gcell edge, 2 tracks
     - 0 (drc pass)
     - 0.890
     - `signoff.rst`_
   * - subset-2
     - sign-off subset on the final layout
     - +0.655
     - 0.000
     - +0.030
     - 1 gcell edge, 2 tracks
     - 0
     - 0.890
     - `signoff.rst`_
   * - whole-2
     - whole sign-off, route-12 rebuilt from a clean checkout (b01cbe7)
     - +0.655
     - 0.000
     - +0.030
     - 1 gcell edge, 2 tracks
     - 0 (drc pass)
     - 0.890
     - `signoff.rst`_
   * - grt-0
     - global route, four threads
     - +1.03 (estimate)
     - not recorded
     - +0.10 (estimate)
     - 1 gcell edge, 2 tracks
     - not run
     - not recorded
     - `global-route.rst`_
   * - grt-1
     - global route, pin register regions
     - +0.80 (estimate)
     - not recorded
     - +0.10 (estimate)
     - 5 gcell edges, 1 track each
     - not run
     - not recorded
     - `global-route.rst`_
   * - grt-6
     - routed, four threads, report ports at cube channel B
     - +0.906
     - 0.000
     - +0.029
     - 0
     - 0
     - not recorded
     - `global-route.rst`_
   * - eco-2
     - routed ECO on route-12's layout, sign-off subset
     - +0.655
     - 0.000
     - +0.134
     - 1 gcell edge, 2 tracks
     - 0
     - not recorded
     - `routed-eco.rst`_
   * - clk-1
     - clock tree fix on route-12's layout, sign-off subset
     - +0.602
     - 0.000
     - +0.049
     - 1 gcell edge, 2 tracks
     - 0
     - not recorded
     - `clock-tree.rst`_
   * - int-3
     - routed, fresh global route after repairs, sign-off subset
     - +0.932
     - 0.000
     - +0.132
     - 0
     - 0
     - 0.894
     - `clock-tree.rst`_
   * - whole-3
     - whole sign-off, closed layout (28aeb33), SIGNOFF PASS
     - +0.916
     - 0.000
     - +0.134
     - 0
     - 0 (drc pass)
     - 0.896
     - `signoff.rst`_
   * - release-1.0
     - clean checkouts of 9ee7230: make signoff, make handoff, --release; SIGNOFF PASS
     - +0.916
     - 0.000
     - +0.134
     - 0
     - 0 (drc pass)
     - 0.896
     - `release-1.0.rst`_
   * - syn-gate-1
     - synthesis with bank gating, mode constraints only: 19 bits gated
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 0.742
     - `clock-gating.rst`_
   * - gate-1
     - routed, 925 bank gates (82de1b5 and the scan swap); skew 0.392/0.190 ns over budget
     - +1.294
     - 0.000
     - +0.125
     - 0
     - 0 (router)
     - not read
     - `clock-gating.rst`_
   * - skew-1
     - routed, tree with -max_skew 0.08; skew 0.419/0.294 ns
     - +0.885 (flow)
     - 0.000
     - +0.089 (flow)
     - 0
     - not read
     - not read
     - `clock-gating.rst`_
   * - whole-4
     - whole sign-off, gated layout (e16d781, skew-2), SIGNOFF PASS, 18.95 mW
     - +0.620
     - 0.000
     - +0.134
     - 0
     - 0 (drc pass)
     - 0.843
     - `signoff.rst`_
   * - release-1.1
     - clean checkouts of 10d5726: make signoff, make handoff, --release; SIGNOFF PASS
     - +0.620
     - 0.000
     - +0.134
     - 0
     - 0 (drc pass)
     - 0.843
     - `release-1.1.rst`_
   * - se-1
     - sign-off timing on whole-4 layout, scan_en against both clocks; shift hold fails
     - +0.620
     - 0.000
     - -0.798
     - not run
     - not run
     - 0.843
     - `scan-enable.rst`_
   * - se-2
     - sign-off timing on whole-4 layout, scan_en against clk_core; passes
     - +0.620
     - 0.000
     - +0.134
     - not run
     - not run
     - 0.843
     - `scan-enable.rst`_
   * - spare-1
     - spare insertion trial on whole-4 placement; 68 clusters, 92 points lost
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
     - `spare-cells.rst`_
   * - spare-2
     - floorplan check finds spare flop clocks open; fixed, 112 clusters
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
     - `spare-cells.rst`_
   * - whole-5
     - whole sign-off, spares and scan_en timed (c8c7854); FAIL on crossings in shift, 19.29 mW
     - +1.060
     - 0.000
     - +0.131
     - 0
     - 0 (drc pass)
     - 0.874
     - `signoff.rst`_
   * - pw-3
     - buffers alone in the tree; skew 0.472/0.248 ns, 19.26 mW
     - +0.800
     - 0.000
     - +0.139
     - 0
     - not read
     - not read
     - `clock-tree-spares.rst`_
   * - tree-3
     - tree evened out, strongest driver on detours (trial); skew 0.323/0.170 ns
     - +1.055 (flow)
     - 0.000
     - +0.130 (flow)
     - 0
     - not read
     - not read
     - `clock-tree-spares.rst`_
   * - whole-6
     - whole sign-off (09725bf), SIGNOFF PASS; skew 0.323/0.170 ns open, 19.03 mW
     - +1.056
     - 0.000
     - +0.130
     - 0
     - 0 (drc pass)
     - 0.861
     - `signoff.rst`_
   * - cs-1
     - final; gates split by side at placement (4 copies), repeaters at the open column; skew 0.365/0.209 ns
     - +0.754 (flow)
     - 0.000
     - +0.115 (flow)
     - not read
     - not read
     - not read
     - `clock-sides.rst`_
   * - cs-2
     - final; tree estimates on the kit's extraction rules; skew 0.422/0.211 ns
     - +0.638 (flow)
     - 0.000
     - +0.136 (flow)
     - not read
     - not read
     - not read
     - `clock-sides.rst`_
   * - cs-3
     - global route; review fixes K3 to K10; tree estimate 0.269/0.150 ns, global route estimate 0.504 ns slow
     - not judged
     - not judged
     - not judged
     - not read
     - not run
     - not read
     - `clock-sides.rst`_
   * - cs-4
     - global route; a tap for each macro channel; global route estimate 0.300/0.218 ns
     - not judged
     - not judged
     - not judged
     - not read
     - not run
     - not read
     - `clock-sides.rst`_
   * - cs-5
     - global route; tree evened out again at global route; estimate 0.266/0.195 ns
     - not judged
     - not judged
     - not judged
     - not read
     - not run
     - not read
     - `clock-sides.rst`_
   * - cs-6
     - final (6fd63dc); channel taps at the mouths; skew 0.253/0.133 ns, 18.409 mW, no load across a macro
     - +0.544
     - 0.000
     - +0.135
     - 10 gcell edges, 11 tracks (none short of tracks)
     - 0 (routing pass)
     - 0.856
     - `clock-sides.rst`_
   * - rec7
     - sign-off timing, layout and size groups on cs-6 with --record; 16 checks pass
     - +0.544
     - 0.000
     - +0.135
     - as cs-6
     - not run
     - 0.856
     - `signoff.rst`_
   * - gr-1
     - final (trial on cs-6); partial blockages 60 um into the channels at the pairs' ends; skew 0.337/0.195 ns, not taken
     - not judged
     - not judged
     - not judged
     - 1 gcell edge, 1 track
     - not run
     - not read
     - `clock-sides.rst`_
   * - gr-2
     - global route (trial on cs-6); hard blockages at the pairs' inner corners after global placement; tree estimate 0.281/0.238 ns, not taken
     - not judged
     - not judged
     - not judged
     - 1 gcell edge, 1 track
     - not run
     - not read
     - `clock-sides.rst`_
   * - gr-3
     - global route (trial on cs-6); the same blockages before the final global route of cs-6; tree estimate 0.268/0.200 ns, not taken
     - not judged
     - not judged
     - not judged
     - 1 gcell edge, 1 track
     - not run
     - not read
     - `clock-sides.rst`_
   * - whole-7
     - whole sign-off (e16bde2, cs-6 layout), SIGNOFF PASS; 18.41 mW, skew 0.253/0.133 ns; advance check found to time without wires, fixed in 1252a31
     - +0.544
     - 0.000
     - +0.135
     - 10 gcell edges, 11 tracks (none short of tracks)
     - 0 (drc pass)
     - 0.856
     - `signoff.rst`_
   * - release-1.2
     - clean checkouts: A make signoff and handoff (e16bde2, advance check fixed at 7a0f156), B and C --release (e16bde2, 7a0f156); SIGNOFF PASS
     - +0.544
     - 0.000
     - +0.135
     - as whole-7
     - 0 (drc pass)
     - 0.856
     - `release-1.2.rst`_
   * - eco-a
     - metal change stage on release 1.2's final database (first whole stage); 44 spares; a clear gate at 0.09 pF and a buffer of 17 loads
     - -0.058
     - -0.058
     - +0.135
     - 9 gcell edges, 11 tracks, as release 1.2
     - 0 (router)
     - 0.856
     - `metal-eco.rst`_
   * - eco-b
     - the same with a root buffer and three clear buffers; the REVISION decode loads ``!perform``
     - +0.461
     - 0.000
     - +0.135
     - as eco-a
     - 0 (router)
     - 0.856
     - `metal-eco.rst`_
   * - eco-c
     - the same with that gate beside its driver
     - +0.543
     - 0.000
     - +0.135
     - as eco-a
     - 0 (router)
     - 0.856
     - `metal-eco.rst`_
   * - eco-d
     - the same with the REVISION mux beside ``read_data[0]`` (review E4); the release 1.3 layout
     - +0.543
     - 0.000
     - +0.135
     - as eco-a
     - 0 (router)
     - 0.856
     - `metal-eco.rst`_
   * - eco1-whole-1
     - whole sign-off of eco-c; ``frozen`` failed on every signal layer, the layers being listed as held; stopped in DRC
     - not read
     - not read
     - not read
     - as eco-a
     - not run
     - 0.856
     - `metal-eco.rst`_
   * - eco-rec
     - size, bench, timing, power, placement and routing of eco-d with --record; 13 checks pass
     - +0.542
     - 0.000
     - +0.135
     - as eco-a
     - not run
     - 0.856
     - `release-1.3.rst`_
   * - eco1-whole-2
     - whole sign-off of eco-d (grillet_eco1, e1167b4) with --record, SIGNOFF PASS, 30 passed; frozen 9 of 9, 0 cells added, removed, resized or moved, 115 nets rerouted; 18.41 mW
     - +0.542
     - 0.000
     - +0.135
     - as eco-a
     - 0 (drc pass)
     - 0.856
     - `release-1.3.rst`_
   * - release-1.3
     - clean checkout F of e1167b4: --release on grillet_eco1 SIGNOFF PASS (31 passed); make signoff exit 0 with both levels passing; make eco1-handoff
     - +0.542
     - 0.000
     - +0.135
     - as eco-a
     - 0 (drc pass)
     - 0.856
     - `release-1.3.rst`_
   * - fast-1
     - the 125 MHz grade (8.0 ns) from synthesis to GDS, core period and released pins alone; sign-off's timing, power and electrical checks: 44,335 synthesized cells, 19.73 mW, ``rpt_ready`` without a port buffer, skew 0.315/0.194 ns
     - +0.303
     - 0.000
     - +0.137
     - not judged
     - not run
     - 0.856
     - `fast-grade.rst`_
   * - fast-2
     - fast-1 with a channel tap on each unit gate's branch; skew 0.305/0.204 ns, taps taken out
     - +0.496 (ECO stage)
     - not judged
     - +0.134 (ECO stage)
     - not judged
     - not run
     - not judged
     - `fast-grade.rst`_
   * - fast-3
     - taps for one column's channels alone; skew 0.343/0.166 ns, taken out
     - +0.316 (ECO stage)
     - not judged
     - +0.134 (ECO stage)
     - not judged
     - not run
     - not judged
     - `fast-grade.rst`_
   * - fast-4
     - fast-1 with port buffers; skew 0.322/0.191 ns
     - +0.224 (ECO stage)
     - not judged
     - +0.139 (ECO stage)
     - not judged
     - not run
     - not judged
     - `fast-grade.rst`_
   * - fast-5
     - fast-4 with the tree evened out on the routed wires; skew 0.301/0.186 ns
     - +0.209 (ECO stage)
     - not judged
     - +0.136 (ECO stage)
     - not judged
     - not run
     - not judged
     - `fast-grade.rst`_
   * - fast-6
     - fast-5 with a gate copy for the cancellation's channel A loads; sign-off's timing, power, electrical, placement, routing, antenna and IR checks pass, 19.77 mW, skew 0.208/0.094 ns, advance 1.364/0.570 ns, drop-in check passes
     - +0.313
     - 0.000
     - +0.133
     - 0 on the last global route
     - not run
     - 0.856
     - `fast-grade.rst`_
   * - fast-rec
     - sign-off of the fast-6 layout (grillet_fast) with --record on size, bench, placement, routing, timing and power; 14 figures written, committed as 291be60
     - +0.313
     - 0.000
     - +0.133
     - as fast-6
     - not run
     - 0.856
     - `release-1.4.rst`_
   * - release-1.4
     - clean checkout G of c5932c2: make signoff, grillet and grillet_eco1 SIGNOFF PASS, grillet_fast 29 passed and record failed (no row yet), every project check passed; clean checkout J of 291be60: same final DEF, make fast-handoff, --release on grillet_fast SIGNOFF PASS (30 passed)
     - +0.313
     - 0.000
     - +0.133
     - 0 on the last global route
     - 0 (drc pass)
     - 0.856
     - `release-1.4.rst`_
   * - mut0 (rtl-s4 to s6, eco-s5, eco-s6)
     - sign-off's mutants with --seed 4, 5 and 6 on rtl/ and 5 and 6 on the release 1.3 RTL, released bench: 24/30 and 17/20 (seed 4), 26/30 and 16/20 (seed 5), 26/30 and 18/20 (seed 6 on rtl/), 27/30 and 18/20 (seed 6 on 1.3); 28 survivors to answer
     - not run
     - not run
     - not run
     - not run
     - not run
     - not judged
     - `release-1.5.rst`_
   * - mut1 (rtl-s0 to s6, eco-s0 to s6)
     - sign-off's draw and seeds 4, 5, 6 on both RTLs with the new runs (bench of 4764c19): 27/30 in every draw but seed 6 (29/30), control 17 to 20 of 20; one survivor without an answer (94 of seed 5); bench and coverage pass on both RTLs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not judged
     - `release-1.5.rst`_
   * - f6-rec
     - the release 1.4 layout (c09a3b72) with the paced workload: size, bench, placement, routing, timing and power with --record; power 19.773 -> 19.090 mW, every other figure as before
     - +0.313
     - 0.000
     - +0.133
     - as fast-6
     - not run
     - 0.856
     - `release-1.5.rst`_
   * - mut2 (rtl-s4 to s6, eco-s4 to s6)
     - seeds 4, 5 and 6 on both RTLs with the released bench of 7998c74: 27/30 and 19/20 (seed 4), 27/30 and 18/20 (seed 5), 29/30 and 20/20 (seed 6); every survivor proved but 94 of seed 5
     - not run
     - not run
     - not run
     - not run
     - not run
     - not judged
     - `release-1.5.rst`_
   * - release-1.5
     - clean checkout L of 7998c74: make signoff, SIGNOFF PASS at all three levels and every project check passed, grade --release SIGNOFF PASS (30 passed); clean checkouts of 7a0f156, e1167b4 and 291be60 rebuilt their final DEFs bit for bit
     - +0.313
     - 0.000
     - +0.133
     - 0 on the grade's last global route
     - 0 (drc pass)
     - 0.856
     - `release-1.5.rst`_
   * - small-1
     - derivative: outline 2,493.60 x 1,326.78 um, pin regions of six rows, density 0.62, the grade's port buffers, gate copies and routed evening; routed ECO and sign-off (all but record pass, 18.284 mW); tree 0.431/0.252 ns missed
     - +0.700
     - 0.000
     - +0.135
     - 18 edges, 19 tracks
     - 0 (drc pass)
     - 0.855
     - `derivative.rst`_
   * - small-2
     - small-1 with mouth blockages reaching 60 um into the channels; stopped in global placement (a register left over a macro)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not judged
     - `derivative.rst`_
   * - small-3
     - small-1 with the back-to-back pairs eight rows higher (lower channels 296 um, upper 235 um); placement and global route
     - -0.966 (placed)
     - -0.966 (placed)
     - not judged
     - 27 edges, 27 tracks
     - not run
     - not judged
     - `derivative.rst`_
   * - small-4
     - small-1 with hard blockages of 35 um round the four inner corners after global placement; placement and global route
     - +0.318 (placed)
     - 0.000
     - not judged
     - 8 edges, 9 tracks
     - not run
     - not judged
     - `derivative.rst`_
   * - small-5
     - small-1 with the column repeater fed one cell higher; routed, tree 0.280/0.130 ns; the derivative's release layout (f4f0255f)
     - +0.825
     - 0.000
     - +0.109
     - 9 edges, 9 tracks
     - 0 (route)
     - 0.859
     - `derivative.rst`_
   * - small-6
     - small-4 and small-5; routed, tree 0.276/0.141 ns
     - +0.676 (routed ECO)
     - 0.000
     - +0.130 (routed ECO)
     - 19 edges, 22 tracks
     - 0 (route)
     - not judged
     - `derivative.rst`_
   * - small-7
     - small-6 with 100 rounds of the final global route; global route only
     - +0.318 (placed)
     - 0.000
     - not judged
     - 19 edges, 22 tracks
     - not run
     - not judged
     - `derivative.rst`_
   * - small-rec
     - sign-off of small-5 (grillet_small) with --record on size, bench, placement, routing, slack, power, sdc, constrained and exceptions; 14 figures written; 18.250 mW
     - +0.825
     - 0.000
     - +0.109
     - 9 edges, 9 tracks
     - not run
     - 0.859
     - `derivative.rst`_
   * - small-whole
     - make small-signoff on the small-5 layout at 1e34712: SIGNOFF PASS grillet_small (30 passed), eq-final EQUIVALENT, every own check but two: reset-windows stopped on a tie cell named after the synchronizer, and the slow hand-off Liberty missed smp_ready by 5.6 ps
     - +0.825
     - 0.000
     - +0.109
     - 9 edges, 9 tracks
     - 0 (drc pass)
     - 0.859
     - `derivative.rst`_
   * - small-8
     - small-5 with the output port paths' buffers sized to a 0.9 ns edge in the routed ECO stage (two buffers); hand-off views and checks pass (worst Liberty arc +2.2 ps); final DEF 494b06dd
     - +0.827 (routed ECO)
     - 0.000
     - +0.109 (routed ECO)
     - 9 edges, 9 tracks
     - 0 (route)
     - 0.859
     - `derivative.rst`_
   * - small-rec2
     - sign-off of small-8 with --record on the same checks as small-rec; 18.250 mW
     - +0.824
     - 0.000
     - +0.109
     - 9 edges, 9 tracks
     - not run
     - 0.859
     - `derivative.rst`_
   * - release-1.6
     - clean checkout N of 6a0e9a9: make signoff, SIGNOFF PASS at all four levels and every project check passed, the four final DEFs rebuilt (04fe18ff, 2e03687a, c09a3b72, 494b06dd); checkout O: the derivative's --release SIGNOFF PASS (30 passed)
     - +0.824
     - 0.000
     - +0.109
     - 9 edges, 9 tracks (derivative)
     - 0 (drc pass)
     - 0.859
     - `release-1.6.rst`_
   * - b1-1
     - release 1.3 metal change of erratum B1, one gate per function: routed clean, 2 fanout violations (13 and 10 pins on one spare)
     - +0.543
     - 0.000
     - +0.135
     - not judged
     - 0
     - 0.856
     - `erratum-b1.rst`_
   * - b1-2
     - both parts, a gate per old driver: routed clean; eq-final NOT-EQUIVALENT at read_data[1] on both (e2-1, se1-1: equiv fail)
     - +0.543
     - 0.000
     - +0.109
     - not judged
     - not run
     - 0.856, 0.859
     - `erratum-b1.rst`_
   * - b1-3
     - wider divisors and judging draws: both EQUIVALENT; release 1.3 sign-off e2-2 passed every group run (stopped in drc)
     - +0.543
     - 0.000
     - +0.135
     - not judged
     - not run
     - 0.856
     - `erratum-b1.rst`_
   * - b1-4
     - final patches (7 and 8 spares): SIGNOFF PASS grillet_eco2 and grillet_small_eco1, 31 passed each, frozen included; 20 and 18 nets rerouted
     - +0.542, +0.824
     - 0.000
     - +0.135, +0.109
     - not judged (base's routes kept)
     - 0 (drc pass)
     - 0.856, 0.859
     - `erratum-b1.rst`_
   * - p1-1
     - held_request on release 1.7's sources without the P1 mend: fails at 8.0, 8.68 and 13.02 ns (484 of 936 trials at 8.68 ns); passes with it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `erratum-p1.rst`_
   * - p1-2
     - both changes on release 1.3: patch finder stopped (no point for the held registers, then a tie net over its fanout); fixed, both parts patched
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `erratum-p1.rst`_
   * - p1-3
     - errata B1 and P1 (10 and 9 spares): SIGNOFF PASS grillet_eco2 and grillet_small_eco1, 31 passed each, frozen included; 27 and 23 nets rerouted; every project check passed
     - +0.542, +0.825
     - 0.000
     - +0.135, +0.109
     - not judged (base's routes kept)
     - 0 (drc pass)
     - 0.856, 0.859
     - `erratum-p1.rst`_
   * - release-1.7
     - clean checkout Q of 4cfb3b1: make signoff, SIGNOFF PASS at five levels, the six final DEFs rebuilt (04fe18ff, 2e03687a, c09a3b72, 494b06dd, c29b380b, 4a0eaf89), stopped on a planted-fault proof's time-out under load; that proof and small_eco1-signoff after it in Q; checkout R: both changed parts' --release SIGNOFF PASS (31 passed each)
     - +0.542, +0.825
     - 0.000
     - +0.135, +0.109
     - not judged (base's routes kept)
     - 0 (drc pass)
     - 0.856, 0.859
     - `release-1.7.rst`_
   * - a1-1
     - cut_read on release 1.7's sources: 17 of 18 reads at 8.68 ns and 26 of 27 at 13.02 ns acknowledged in the core reset with the ID value; passes with the A1 patch
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `erratum-a1.rst`_
   * - a1-2
     - patch finder on all three changes: stopped on served_q's new flop name, then the stage refused a gate on the reg_req port net; both fixed, 12 and 9 spares
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `erratum-a1.rst`_
   * - a1-3
     - errata B1, P1 and A1 (12 and 9 spares, 31 and 25 nets rerouted): make eco2-signoff and small_eco1-signoff, 30 passed each, record failed on excepted endpoints (3359 and 3343, two fewer); every project check passed; both EQUIVALENT
     - +0.542, +0.825
     - 0.000
     - +0.135, +0.109
     - not judged (base's routes kept)
     - 0 (drc pass)
     - 0.856, 0.859
     - `erratum-a1.rst`_
   * - a1-rec
     - the same layouts, whole runs with --record: SIGNOFF PASS grillet_eco2 and grillet_small_eco1, 30 passed each, record written
     - +0.542, +0.825
     - 0.000
     - +0.135, +0.109
     - not judged (base's routes kept)
     - 0 (drc pass)
     - 0.856, 0.859
     - `erratum-a1.rst`_
   * - a1-release
     - the project's checkout at b986974: --release runs of both levels, SIGNOFF PASS grillet_eco2 and grillet_small_eco1, 31 passed each, record compared
     - +0.542, +0.825
     - 0.000
     - +0.135, +0.109
     - not judged (base's routes kept)
     - 0 (drc pass)
     - 0.856, 0.859
     - `erratum-a1.rst`_
.. _first-synthesis.rst: first-synthesis.rst
.. _placement.rst: placement.rst
.. _routing.rst: routing.rst
.. _signoff.rst: signoff.rst
.. _global-route.rst: global-route.rst
.. _routed-eco.rst: routed-eco.rst
.. _clock-tree.rst: clock-tree.rst
.. _release-1.0.rst: release-1.0.rst
.. _release-1.1.rst: release-1.1.rst
.. _worst-paths.rst: worst-paths.rst
.. _clock-gating.rst: clock-gating.rst
.. _power-breakdown.rst: power-breakdown.rst
.. _scan-enable.rst: scan-enable.rst
.. _spare-cells.rst: spare-cells.rst
.. _clock-tree-spares.rst: clock-tree-spares.rst
.. _clock-sides.rst: clock-sides.rst
.. _release-1.2.rst: release-1.2.rst
.. _metal-eco.rst: metal-eco.rst
.. _release-1.3.rst: release-1.3.rst
.. _fast-grade.rst: fast-grade.rst
.. _release-1.4.rst: release-1.4.rst
.. _release-1.5.rst: release-1.5.rst
.. _derivative.rst: derivative.rst
.. _release-1.6.rst: release-1.6.rst
.. _erratum-b1.rst: erratum-b1.rst
.. _erratum-p1.rst: erratum-p1.rst
.. _release-1.7.rst: release-1.7.rst
.. _erratum-a1.rst: erratum-a1.rst
