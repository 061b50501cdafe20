Grillet-PSE interface
=====================

Grillet-PSE takes one pen window of 32 receive channels from the AFE decimator on the
sample stream, surveys it for up to four pens and sends a report for each pen found,
followed by a summary, on the report stream. The MCU configures it and reads the
correlation cube through the register port. This document gives everything that is
visible at the ports and registers. The internal schedule and floorplan are in the plan.

Ports
-----

All signals are active high unless the name ends in ``_n``. Inputs and outputs of a
stream or of the register port are synchronous to the clock of their group.

=================  =====  =====  ==========  =============================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  =============================================
``clk_core``       in     1      .           core clock, 115.2 MHz
``rst_core_n``     in     1      async       core reset
``smp_valid``      in     1      clk_core    sample beat offered
``smp_ready``      out    1      clk_core    sample beat accepted when both are high
``smp_data``       in     64     clk_core    four 16-bit samples, two's complement
``smp_last``       in     1      clk_core    last beat of a window
``rpt_valid``      out    1      clk_core    report beat offered
``rpt_ready``      in     1      clk_core    report beat taken when both are high
``rpt_data``       out    64     clk_core    report beat
``rpt_first``      out    1      clk_core    first beat of a packet
``rpt_last``       out    1      clk_core    last beat of a packet
``clk_reg``        in     1      .           register port clock, 48 MHz, asynchronous
``rst_reg_n``      in     1      async       register port reset
``reg_req``        in     1      clk_reg     access request
``reg_we``         in     1      clk_reg     1 for a write
``reg_addr``       in     16     clk_reg     word address
``reg_wdata``      in     32     clk_reg     write data
``reg_ack``        out    1      clk_reg     access done
``reg_rdata``      out    32     clk_reg     read data, valid while ``reg_ack`` is high
``scan_en``        in     1      .           scan shift enable, 0 in functional mode
``test_mode``      in     1      .           test mode, 0 in functional mode
``scan_in``        in     8      .           scan chain inputs
``scan_out``       out    8      .           scan chain outputs
=================  =====  =====  ==========  =============================================

Both streams follow the usual valid/ready rules. A beat moves in a cycle in which valid
and ready are both high at the rising edge. Once ``rpt_valid`` is high it stays high, and
``rpt_data``, ``rpt_first`` and ``rpt_last`` hold, until the beat moves. ``smp_ready`` can
fall and rise in any cycle, and the sender must hold a beat that was not taken.

In functional mode ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is gated by
``test_mode``, so it is 0 in functional mode.

Sample stream
-------------

A window is 2,048 beats. Beat ``k`` (0 to 2,047) holds sample ``n = k / 8`` of channels
``4 * (k % 8)`` to ``4 * (k % 8) + 3``, with channel ``4 * (k % 8) + j`` in
``smp_data[16*j+15:16*j]``. ``smp_last`` is high on beat 2,047 and on no other beat.

The block counts the beats of each window and checks its framing:

* ``smp_last`` on beat 2,047: the window is complete and is surveyed.
* ``smp_last`` on an earlier beat: a framing error. The window is not surveyed. The
  next beat is beat 0 of a new window.
* beat 2,047 without ``smp_last``: a framing error. The window is not surveyed, and the
  block takes and drops every beat up to and including the next ``smp_last``. The beat
  after that is beat 0 of a new window.

After a core reset the block also drops beats up to and including the next
``smp_last``, because it cannot know where the sender stands. Dropped beats are accepted
with ``smp_ready`` high.

Each framing error adds one to ``FRAMING_ERRORS``, up to 0xFFFF, and sets the framing
flag of the next summary packet. A window that is not surveyed sends no packet. A framing error is counted
in the cycle in which the beat that shows it is accepted.

``smp_ready`` is low while the core is in reset and while a window is being surveyed
(``STATUS.busy``). It is high at every other time, so a whole window can be streamed at
one beat per cycle.

Survey
------

Configuration
~~~~~~~~~~~~~

The survey uses the active configuration set: eight frequency bins ``bin[f]``, eight
16-bit pen ID codes ``code[c]``, a 32-bit threshold, a pen limit and an enable. The MCU
writes the staging registers and then ``COMMIT``. The whole staging set is copied to the
active set when the block accepts beat 0 of a window while the commit is pending, and
the copy clears the pending mark. A window is surveyed only if its active enable is 1.
Otherwise it is received and checked, and sends nothing.

Any write to a staging register clears the pending mark, so only a set that was
committed after its last write can become active, and an active set stays until a new
commit has been copied.

Register accesses are performed in a known clk_core cycle (see Register port), which
settles the order wherever they meet the stream:

* A commit performed in the cycle in which beat 0 is accepted is not seen by that copy.
  It applies to the next window. A commit performed in an earlier cycle applies to this
  window.
* A staging write performed in the cycle in which beat 0 copies the set does not reach
  the copy, which takes the committed values. The write then stands in staging, with
  the pending mark clear.

Bins run from 1 to 127. A frequency whose bin is 0 is mixed like any other but takes no
part in the peak search. A window is searched for at most ``min(ACTIVE_PEN_LIMIT, 4)``
pens.

Arithmetic
~~~~~~~~~~

The cosine table has 256 entries, ``cos_tab[p] = round(127 * cos(2*pi*p/256))``, rounded
half away from zero. ``sin_tab[p] = cos_tab[(p - 64) mod 256]``. For a sample ``x[e][n]``
of electrode (channel) ``e`` and the bin ``b`` of frequency ``f``, the phase is
``ph = (b * n) mod 256``, and

* ``chip_i[e][f][k] = sum of x[e][n] * cos_tab[ph]`` over ``n = 16k`` to ``16k + 15``
  (chips ``k`` = 0 to 15), exact in 28 bits;
* ``chip_q`` likewise with ``sin_tab``;
* ``I[e][f][c] = sum over k of (bit k of code[c] is 1 ? -chip_i[e][f][k] : chip_i[e][f][k])``,
  exact in 32 bits, and ``Q`` likewise from ``chip_q``;
* ``mag[e][f][c] = |I| + |Q|``, 33 bits unsigned.

The entry index is ``i = f * 256 + c * 32 + e`` (0 to 2,047).

Passes and peaks
~~~~~~~~~~~~~~~~

A surveyed window runs up to ``L = min(ACTIVE_PEN_LIMIT, 4)`` passes. Pass ``p`` computes
the whole cube ``I``, ``Q`` from the frame buffer as it stands and searches it:

1. The candidates are all entries whose frequency has a non-zero bin and whose
   (frequency, code) pair has not been reported in an earlier pass of this window.
2. The peak is the candidate with the largest ``mag``. Of equal magnitudes the lowest
   index wins.
3. If there is no candidate, or the peak's ``mag`` is below the active threshold
   (``mag < threshold``), the window ends with ``p`` pens.
4. Otherwise pen ``p`` is reported (header and 32 data beats from this pass's cube).
5. If ``p + 1 < L``, the pen is cancelled from the frame buffer (below) and pass
   ``p + 1`` follows. Otherwise the window ends with ``p + 1`` pens.

With ``L = 0`` no pass runs and the window ends with 0 pens. Every surveyed window ends
with one summary packet.

Cancellation
~~~~~~~~~~~~

For the reported pen at frequency ``f*`` (bin ``b``, with ``t`` trailing zero bits) and
code ``c*``, each electrode ``e`` is rebuilt from its own entry ``I = I[e][f*][c*]`` and
``Q = Q[e][f*][c*]`` and subtracted:

* ``E_t = sum over n = 0..255 of cos_tab[(b * n) mod 256]^2``, which depends only on ``t``;
* ``G_t = round(2^36 / E_t)`` (16 bits unsigned);
* ``A_I = (I * G_t + 2^15) >> 16`` and ``A_Q = (Q * G_t + 2^15) >> 16``, arithmetic shifts;
* ``y[n] = (A_I * cos_tab[ph] + A_Q * sin_tab[ph] + 2^19) >> 20``;
* ``x'[n] = -y[n]`` where bit ``n / 16`` of ``code[c*]`` is 1, else ``y[n]``;
* ``x[e][n]`` becomes ``x[e][n] - x'[n]``, saturated to -32,768 and 32,767.

=====  =========  ======
t      E_t        G_t
=====  =========  ======
0      2,066,570  33,253
1      2,068,740  33,218
2      2,069,816  33,201
3      2,073,008  33,150
4      2,064,288  33,290
5      2,069,056  33,213
6      2,064,512  33,286
=====  =========  ======

Because ``sum cos_tab * sin_tab`` is exactly 0 for every bin from 1 to 127, a pen that is
a coded multiple of the tables is removed to within its rounding, far below the 0.01%
that the survey needs.

Report stream
-------------

Every packet starts with a beat that has ``rpt_first`` high and ends with a beat that has
``rpt_last`` high. A pen report is 33 beats. A summary is one beat, with both flags high.
A sink that sees ``rpt_first`` inside a packet must drop the unfinished packet.

Pen report header (beat 0):

=======  ==========  ===============================================
Bits     Field       Value
=======  ==========  ===============================================
63:48    frame       frame number of the window
47:46    slot        pen number ``p`` (0 to 3)
45:43    freq        ``f*``
42:40    code        ``c*``
39:35    electrode   electrode ``e`` of the peak
34:33    .           0
32:0     magnitude   peak ``mag``
=======  ==========  ===============================================

Data beats 1 to 32: beat ``1 + e`` carries ``I[e][f*][c*]`` in bits 63:32 and
``Q[e][f*][c*]`` in bits 31:0.

Summary:

=======  ==========  ===============================================
Bits     Field       Value
=======  ==========  ===============================================
63:48    frame       frame number of the window (0 in a reset summary)
47       reset       1 in the summary sent after a core reset
46       framing     1 if a framing error happened since the last summary
45:35    .           0
34:32    pens        pens reported for this window
31:0     .           0
=======  ==========  ===============================================

The frame number counts surveyed windows from 0 after each core reset, modulo 2^16.
The first beat offered after a core reset is a reset summary, with reset flag 1, pens
0 and framing flag 0.

For a window, the pen reports come in slot order and the summary follows them. A stalled
sink stalls the survey: a pass starts only after the previous pen's report has fetched
all 32 of its entries, so a long stall delays the summary and holds ``smp_ready`` low
for longer. It never changes a report.

The search time is counted in clk_core cycles from the cycle in which the last beat of
the window is accepted to the cycle in which the last beat of its summary moves, with
a sink that is always ready. It is at most 55,000 cycles with four pens.

Register port
-------------

Protocol
~~~~~~~~

Each access is a four-phase handshake in the clk_reg domain:

1. The MCU raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
   all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is high.
3. The MCU drops ``reg_req``.
4. The block drops ``reg_ack``. The MCU raises the next request only after that.

The access is started at the first rising clk_reg edge ``R0`` at which ``reg_req`` is high
and the port is idle. The core performs it at the third rising clk_core edge after ``R0``
(the cycle that ends at that edge), unless it is in reset or the access is a cube read
that waits for the cube. ``reg_ack`` then rises within four clk_reg cycles, and for a cube
read that reads a macro within two clk_core cycles and three clk_reg cycles of the cycle
in which it is served, at an edge called ``A`` below. At ``A`` the port also withdraws its
request from the core, whose acknowledge falls behind it while ``reg_ack`` stays high.

The port is idle again from the first rising clk_reg edge after the edge at which
``reg_ack`` fell, but not before the third or fourth rising clk_reg edge after ``A``
(which one is free). A request raised earlier starts at the first of these edges at which
the port is idle. In test mode, with one tester clock on both clock ports, the port is
idle from the sixth edge after ``A`` at the earliest, and the core performs an access at
the third edge after ``R0``. These test-mode edges are the testbench's, whose clocks have
no skew. On a layout the request crossing can take the value launched at the same edge
(integration notes, Scan), and then both come one edge earlier.

Registers have no read side effects, and writing a value twice has the same effect as
writing it once, except at ``FRAMING_ERRORS``, where a second write clears the errors
counted since the first. Writes to read-only or unmapped addresses are acknowledged and
ignored. Reads of unmapped addresses return 0. A read performed in the cycle in which a
register changes returns the value before the change. For a write, ``reg_rdata`` is
undefined.

Register map
~~~~~~~~~~~~

Word addresses. Bits not listed read 0 and ignore writes. Every register resets to 0
with the core reset, except ``ID`` and ``REVISION``.

==============  =====================  ======  =========================================
Address         Name                   Access  Bits
==============  =====================  ======  =========================================
0x0000          ID                     RO      31:0 = 0x4752_4C54
0x0001          STATUS                 RO      0 busy, 1 cube_valid, 2 commit pending,
                                               3 active enable
0x0002          FRAME                  RO      15:0 windows surveyed since reset
0x0003          LAST_PENS              RO      2:0 pens found in the last window
0x0004          FRAMING_ERRORS         WC      15:0 framing errors since reset or the
                                               last write, stopping at 0xFFFF
0x0005          REVISION               RO      3:0 the block's revision (Revisions)
0x0010 + f      BIN0 to BIN7           RW      6:0 staging bin of frequency f
0x0018 + c      CODE0 to CODE7         RW      15:0 staging code c, bit k for chip k
0x0020          THRESHOLD              RW      31:0 staging threshold
0x0021          PEN_LIMIT              RW      2:0 staging pen limit
0x0022          ENABLE                 RW      0 staging enable
0x0023          COMMIT                 WO      0: writing 1 sets the commit pending
                                               mark; reads return STATUS bit 2
0x0030 + f      ACTIVE_BIN0 to 7       RO      active copy of BINf
0x0038 + c      ACTIVE_CODE0 to 7      RO      active copy of CODEc
0x0040          ACTIVE_THRESHOLD       RO      active copy of THRESHOLD
0x0041          ACTIVE_PEN_LIMIT       RO      active copy of PEN_LIMIT as written; the
                                               survey uses min(ACTIVE_PEN_LIMIT, 4)
0x0042          ACTIVE_ENABLE          RO      active copy of ENABLE
0x1000 + 2i     CUBE_I (i = 0..2047)   RO      ``I`` of entry i
0x1001 + 2i     CUBE_Q                 RO      ``Q`` of entry i
==============  =====================  ======  =========================================

Access WC is read, and cleared by a write. ``FRAMING_ERRORS`` counts up to 0xFFFF and
then stays there, however many errors follow. A write to it, with any data, clears it in
the clk_core cycle in which the core performs the write, so a read performed later
returns only the errors counted from that cycle on. A framing error counted in that same cycle is counted
after the clear, and the register then reads 1. A clear leaves the framing flag of the
next summary packet as it was. Writes to every other read-only address are still
ignored.

``STATUS.busy`` is 1 from the cycle after the last beat of a surveyed window is accepted
until its summary beat moves. ``FRAME`` and ``LAST_PENS`` change in the cycle in which the
summary beat moves. A write of 0 to ``COMMIT`` does nothing, and a write to ``COMMIT`` is
not a staging write.

Cube reads
~~~~~~~~~~

The cube holds the entries of the last pass, and during a pass a mix of the last and
the current one. A cube read is served in the first cycle in which the engine leaves the
addressed cube macro idle, which is at most one peak search (about 520 cycles) after it
is performed.

* While ``STATUS.cube_valid`` is 0 (after a core reset, until the first pass has written
  the whole cube) cube reads return 0 at once.
* While ``STATUS.busy`` is 0 a read returns the entry of the last pass.
* While ``STATUS.busy`` is 1 a read returns the entry as the macro holds it when the read
  is served, from the last pass or the current one. Which one is free.
* A read of ``CUBE_I`` of entry i captures both halves. A read of ``CUBE_Q`` of entry i
  that directly follows it, with no other cube read between, returns the captured ``Q``,
  so an I and Q pair read in that order is never torn. An I read while
  ``STATUS.cube_valid`` is 0 captures a pair of zeros in the same way. Any other
  ``CUBE_Q`` read reads the macro. A core reset discards the capture, so the next
  ``CUBE_Q`` read reads the macro.

Revisions
---------

Releases 1.0 to 1.2 are revision 0, releases 1.3 to 1.6 are revision 1, release 1.7 is
revision 2 and release 1.8 is revision 3. They differ only in the rows below, and one read
of address 0x0005 tells them apart. The sky130 reference delivered with release 1.8 is
revision 3, the one delivered with release 1.7 revision 2, and the one delivered with
releases 1.0 to 1.6 revision 0.

===============  ==================  ==================  ==================  ==================
Behaviour        Revision 0          Revision 1          Revision 2          Revision 3
                 (releases 1.0 to    (releases 1.3 to    (release 1.7)       (release 1.8)
                 1.2)                1.6)
===============  ==================  ==================  ==================  ==================
0x0004           counts modulo       stops at 0xFFFF,    as revision 1       as revision 1
                 65,536, and writes  and a write clears
                 are ignored         it
0x0005           unmapped, reads 0   ``REVISION``,       ``REVISION``,       ``REVISION``,
                                     reads 1             reads 2             reads 3
request during   the held address    as revision 0       taken only after    as revision 2
a register port  and data load, and                      the reset (Resets
reset            can change a cut                        and modes)
                 write
``reg_req``      the acknowledged    as revision 0       never performed     as revision 2
held after       access is                               again (Resets and
``reg_ack``      performed again                         modes)
across a core    after the reset,
reset            and its
                 acknowledge can
                 answer the next
                 access, which can
                 also write its
                 data bus to its
                 address
cube read        ``reg_ack`` can     as revision 0       as revision 0       ``reg_ack``
acknowledged     carry the previous                                          carries the
in a core reset  read's data                                                 entry (Resets and
                                                                             modes)
port idle        third or fourth     as revision 0       Protocol            as revision 2
after            edge after
``reg_ack``      ``reg_ack`` falls,
                 sixth in test mode
===============  ==================  ==================  ==================  ==================

In revisions 0 and 1 ``reg_req`` must not rise while ``rst_reg_n`` is low (design review,
erratum B1), and once ``reg_ack`` is high, ``reg_req`` must fall at least one clk_reg
cycle before a core reset ends (erratum P1). Revision 2 has neither rule. In revisions 0
to 2 a cube read that reads a macro and is acknowledged while ``rst_core_n`` is low can
return the data of the read before it (erratum A1), so its data must be discarded.
Revision 3 has none of these rules.

Resets and modes
----------------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released synchronously
inside the block. In functional mode each must be held low for at least 62.5 ns (three
clk_reg periods) while both clocks run. At power-up both are asserted.

Each reset is released through a two-stage synchronizer on its own clock, and ends
inside the block at the second rising edge of that clock at which the synchronizer's
first stage samples it high. A release that reaches the synchronizer clear of an edge
therefore ends at the second rising edge after it. The reset and clock paths of a layout
move that window at the pins, and the integration notes give it for each release
(Resets); in the testbench, whose delays are zero, a release at least 1.0 ns from an
edge is clear of it. A release closer to an edge can end one edge earlier or later. After
``rst_core_n`` rises clear of an edge, ``smp_ready`` is low at the first three rising
clk_core edges and high at the fourth. After ``rst_reg_n`` rises clear of an edge, the
register port is idle from the third rising clk_reg edge, unless an access cut by the
reset still waits for the core's acknowledge to fall. A request raised as ``rst_reg_n``
rises or later starts there at the earliest (R0), and one that is high at that edge
starts at it.

Core reset alone (``rst_core_n`` low, ``rst_reg_n`` high):

* Every core register returns to its reset value, the configuration and the cube
  valid flag included. Memory contents are not cleared.
* While ``rst_core_n`` is low, ``smp_ready`` and ``rpt_valid`` are 0 and the core performs
  no register access.
* A register access that the core has not performed when the reset starts stays
  pending, and is performed after the reset ends.
* An access that the core has performed is acknowledged once. The core raises its
  acknowledge at the perform edge, or for a cube read that reads a macro, at the second
  rising clk_core edge after the cycle in which it is served. If the reset starts after
  the first rising clk_reg edge that follows, the acknowledge is already on its way to the
  clk_reg domain, and ``reg_ack`` rises in the first three clk_reg cycles of the reset,
  with the access's read data from revision 3 on (Revisions). If the reset starts before
  that clk_reg edge, it clears the acknowledge, and the access is
  pending: it is performed again after the reset and acknowledged then, so a write stands
  after the reset. A reset that starts close to that clk_reg edge can give either.
* An access that has been acknowledged is never performed again, however long
  ``reg_req`` stays high after ``reg_ack``, because the port withdrew its request at
  ``A``. A write acknowledged before the reset therefore does not stand after it.
* The block never clears clk_reg state from the core reset, so ``reg_ack`` never falls
  while ``reg_req`` is high, and the next access is acknowledged only after its own
  perform.
* After the reset the block drops sample beats up to the next ``smp_last`` and sends a
  reset summary.

Register port reset alone (``rst_reg_n`` low, ``rst_core_n`` high):

* ``reg_ack`` is 0 while ``rst_reg_n`` is low. From the fall of ``rst_reg_n`` until its
  synchronizer releases the port, the port takes nothing: it raises no request to the
  core, and its held write flag, address and data keep the values that they had when the
  reset started. ``reg_req`` may rise, stay high or fall during the reset.
* A request that is high once the reset has ended is taken as if it had risen then. After
  ``rst_reg_n`` rises clear of an edge it starts at the third rising clk_reg edge (R0),
  or at the first later edge at which the port is idle.
* In revisions 0 and 1 the held registers load during the reset, so ``reg_req`` must not
  rise while ``rst_reg_n`` is low (Revisions).
* An access that the reset cuts (``rst_reg_n`` falls after R0, before ``reg_ack`` rises)
  is dropped if the reset falls before the first rising clk_core edge after R0.
  Otherwise the core performs it whole, with the address and data held before the reset,
  at the third rising clk_core edge after R0, and
  its acknowledge is discarded, so it never reaches a later access. A reset that falls
  close to that edge can give either, within the delays of the reset and clock paths
  (the testbench, with zero delays, keeps 0.5 ns from it).
* The survey, the streams and the configuration are not affected.

Both resets together clear the whole block.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and both resets
reach every flop directly, except the acknowledge synchronizer, which has no reset. A
reset ends as it rises. A reset is therefore moved only with both clocks stopped, and
``rst_reg_n`` only while the port is idle (Register port, Protocol: in test mode from the
sixth edge after ``A``). Each reset must be low for at least two rising edges of each
clock, which clear the acknowledge synchronizer. After a core reset ``smp_ready`` is low
at the first rising clk_core edge after the clocks restart and high at the second. After a
register port reset a request that is high when the clocks restart starts at the first
rising clk_reg edge. With ``scan_en`` low the block otherwise works as in functional mode,
with both clocks at up to 25 MHz. In scan shift (``scan_en`` high) the chains shift at up
to 25 MHz on both clocks.
