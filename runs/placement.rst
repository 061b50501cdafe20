Placement
=========

The block was placed on its derived floorplan at 6 lanes: macros 1,393,352 um2 and cells
741,533 um2 at 56% give a core of 2,472.00 x 1,542.24 um (1.60:1) in a die of
2,492.16 x 1,564.92 um. Scan flops are swapped in after the floorplan and stitched into
eight chains after global placement. After detailed placement the utilization is 60%.

place-1
-------

The first placement (commit 4c9692c) missed the clock by 0.90 ns on 19 endpoints, all but
a few on the cancellation's frame buffer write data::

    u_cancel.stage_word[47] -> u_cancel.fb_write_data[36]   slack -0.902 (VIOLATED)
      _096069_/Y (sg13g2_a21oi_1)  cap 0.198 pF  slew 2.546 ns  at (526, 998)
      _096977_/Y (sg13g2_o21ai_1)                               at (337, 559)

The cone zig-zagged between the two frame buffer channels, which the back-to-back pair
FB1 and FB2 separates. The subtract and saturate stage took its sample from a 4-to-1 mux
of the four banks' read registers, and those registers sit at the macro pins in both
channels. So the bank mux, a detour round the macro pair, the 23-bit subtraction and the
saturation all fell into one cycle.

place-2
-------

The read register of a bank holds its word for four cycles, until that bank's next read,
so the word is now selected into a register one stage earlier (commit 79d9c70). The
subtract stage then starts from one register. The cycle count does not change.

================  ==========  ==========
Figure            place-1     place-2
================  ==========  ==========
setup WNS         -0.902 ns   +0.161 ns
setup TNS         -3.837 ns   0.000 ns
failing           19          0
hold WNS          -0.645 ns   -0.646 ns
================  ==========  ==========

The hold misses are on the SRAM inputs, as the plan expects until the SRAM clocks are
advanced at the clock tree. The worst setup paths of place-2 are the SRAM read paths into
the wrappers' read registers, which the same advance relieves. Before the testbench was
complete, the change was run on the RTL on one four-pen window and compared with a
separate model of the specification, and every report beat was equal.

.. image:: grillet_placed.png
   :width: 600
