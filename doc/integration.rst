Integration notes
=================

``grillet`` is delivered as one hard block for IHP SG13G2. This page is for the chip
integrator: what the block needs around it, and how the sky130 part's memory and clock
cells map onto the IHP build.

Block views
-----------

``make handoff`` builds the views into ``build/handoff/``: the GDS, the LEF abstract,
Liberty timing views at the slow, typical and fast corners, the routed netlist, the SPEF
of each corner and the SDC of each mode. None of these files is committed. They are
rebuilt from the committed RTL and scripts.

Supplies and grid
-----------------

The block has one core supply pair, ``VDD`` and ``VSS``, with pins on TopMetal1. The SRAMs'
array supply is joined to ``VDD`` inside the block. TopMetal2 is free for the chip's grid
over the block. The block's static IR drop is held to 3% of the supply at its own pins.
The chip's own drop down to those pins comes on top of that, so the chip budget must
leave room for it.

Clocks and resets
-----------------

``clk_core`` (115.2 MHz) enters on the west edge and ``clk_reg`` (48 MHz) on the east edge.
They are asynchronous to each other, and the block synchronizes every crossing itself.
Both resets are active low, asserted asynchronously and released inside the block, and
each must be held low for at least 62.5 ns while both clocks run. In scan shift both
clock ports carry the tester's shift clock (25 MHz at most) with ``scan_en`` and
``test_mode`` high.

Memory and clock cell map
-------------------------

.. list-table::
   :header-rows: 1

   * - sky130 reference
     - IHP SG13G2
     - Use
   * - two sky130_sram_2kbyte_1rw1r_32x512_8 per bank
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - frame buffer ``u_fb.bank[0..3]``, port 1 of the sky130 part unused
   * - two sky130_sram_2kbyte_1rw1r_32x512_8 per bank
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - cube ``u_cube.bank[0..3]``, port 1 of the sky130 part unused
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - chip buffer ``u_chip.i_mem`` and ``u_chip.q_mem``, written on port A (sky130 port 0)
       and read on port B (sky130 port 1)
   * - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
     - the eight unit clock gates, test enable on ``scan_en``
   * - sky130_fd_sc_hd flops in ``sync_2ff`` and ``reset_sync``
     - sg13g2 flops in the same wrappers
     - common RTL, mapped by synthesis on each kit

The sky130 macros give read data after the falling edge. The IHP macros register it at
the rising edge. Both wrappers capture the data in a register that loads only in the
cycle after a read, so the core sees the same two-cycle latency on both kits.
