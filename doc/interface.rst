Mandolino-DDE interface
=======================

This document gives what is seen at the ports and registers of ``dde``
and of its 6-lane derivative ``dde6``, fully enough to verify the block
from. The arithmetic and the line rules are in the specification
(Mandolino-DDE specification).

Ports
-----

Widths follow ``LANES`` and are shown for 8 lanes. Those of ``dde6`` are
in Derivative at 6 lanes, below. All pixel ports are synchronous to
``clk_pix`` and all register ports to ``clk_reg``.

==================  =====  ==========  ===============================================
port                dir    width       function
==================  =====  ==========  ===============================================
clk_pix             in     1           pixel clock
rst_pix_n           in     1           pixel-domain reset, active low
ref_l_data          in     12 LANES    left reference beat, lane k in bits 12k+11:12k
ref_l_valid         in     1           left reference beat valid
ref_l_sol           in     1           left reference start-of-line
ref_r_data          in     12 LANES    right reference beat
ref_r_valid         in     1           right reference beat valid
ref_r_sol           in     1           right reference start-of-line
test_data           in     12 LANES    test beat, one line behind the references
test_valid          in     1           test beat valid
test_sol            in     1           test start-of-line
diff_data           out    14 LANES    lane k: difference in 14k+12:14k, flag in 14k+13
diff_valid          out    1           difference beat valid
clk_reg             in     1           register clock
rst_reg_n           in     1           register-domain reset, active low
reg_req             in     1           access request
reg_write           in     1           1 for a write, 0 for a read
reg_addr            in     8           word address
reg_wdata           in     32          write data
reg_ack             out    1           access acknowledge
reg_rdata           out    32          read data, valid while reg_ack is high
scan_en             in     1           scan shift enable
scan_mode           in     1           scan test mode
scan_in             in     17          scan chain inputs (0 to 15 on clk_pix, 16 on clk_reg)
scan_out            out    17          scan chain outputs
==================  =====  ==========  ===============================================

The pixel streams have no backpressure. ``diff_data`` is zero while
``diff_valid`` is low. In functional mode ``scan_en`` and ``scan_mode`` must
be low. Before scan insertion the scan outputs are tied low.

Pixel streams
-------------

A beat is taken on every rising edge of ``clk_pix`` with its valid high.
The line rules, stream errors, priming and the validity of each output
column are given in the specification. The difference of a test beat taken
at edge 0 is on ``diff_data`` from edge 14, with ``diff_valid`` high, and
outputs leave in the order of their test beats. Lane ``k`` of each output
beat belongs to lane ``k`` of the test beat 14 cycles before.

Every output of a line is interpolated with one pair of offsets for each
reference, those that the last update slot before the line's start-of-line
left, and they stay fixed until the line has ended. A pixel reset clears
the offsets even when it cuts a slot or the weight loads that follow it, so
the first outputs after the reset use the offsets of the slots after the
release.

Register port
-------------

The port is a four-phase handshake synchronous to ``clk_reg``:

1. You set ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise
   ``reg_req``, and hold them until ``reg_ack`` is high.
2. The block makes the access on the first edge that samples ``reg_req``
   high, and raises ``reg_ack`` on that edge. Read data is on
   ``reg_rdata`` while ``reg_ack`` is high.
3. You drop ``reg_req``. The block drops ``reg_ack`` on the first edge that
   samples ``reg_req`` low, and ``reg_rdata`` returns to zero.

``reg_ack`` never waits for the pixel domain, so every access takes two
``clk_reg`` cycles plus your own. A request raised while the register domain
is in reset, or in the first two cycles after ``rst_reg_n`` rises, waits and
is served when the reset synchronizer releases: ``reg_ack`` of a request
that is high when ``rst_reg_n`` rises comes on the third rising edge of
``clk_reg`` after the rise.

An unmapped address reads as zero, and a write to it is acknowledged and
ignored. Writes to read-only registers and to reserved bits are ignored,
and reserved bits read as zero.

Register map
------------

=======  ============  ======  ============  =================================================
address  name          access  reset         contents
=======  ============  ======  ============  =================================================
0x00     ID            RO      0xDDE000nn    block code, ``nn`` = LANES
0x01     CTRL          WO      0             bit 0 APPLY, bit 1 LOAD_OFFSETS
0x02     STATUS        RO/W1C  0             see below
0x04     THRESH        RW      0x01000100    bits 11:0 BRIGHT, bits 27:16 DARK, both unsigned
0x05     GAIN          RW      0             bits 7:0 MX, 11:8 EX, 23:16 MY, 27:24 EY
0x06     INIT_L        RW      0             bits 15:0 x, 31:16 y, left initial offsets
0x07     INIT_R        RW      0             bits 15:0 x, 31:16 y, right initial offsets
0x08     SEAM_MASK     RW      0xF           bits 3:0 mask lane columns 0, 1, 254, 255
0x10     DRIFT_L       RO      0             bits 15:0 x, 31:16 y, left offsets
0x11     DRIFT_R       RO      0             bits 15:0 x, 31:16 y, right offsets
0x12     DRIFT_COUNT   RO      0             bits 15:0 count of line snapshots
=======  ============  ======  ============  =================================================

Offsets are 16-bit signed in units of 1/16384 pixel. The gain of an axis
is ``M / 2^(E + 12)`` (specification, drift tracker). CTRL reads as zero.

STATUS
~~~~~~

=====  ==============  ======  ===========================================
bit    name            access  meaning
=====  ==============  ======  ===========================================
0      APPLY_PENDING   RO      an applied set has not yet reached a slot
1      LOAD_PENDING    RO      a pending set carries the load-offsets bit
2      PRIMED          RO      the last slot snapshot came from a primed line
8      REF_MISALIGN    W1C     reference misalign seen
9      TEST_MISALIGN   W1C     test misalign seen
10     EARLY_SOL       W1C     early start-of-line seen
11     LONG_LINE       W1C     long line seen
12     GAP             W1C     gap in a line seen
13     SHORT_BLANK     W1C     blanking under 32 cycles seen
15     PIX_RESET       W1C     set in every cycle in which the register domain
                               sees ``rst_pix_n`` low (through its two-stage
                               synchronizer), so a clear during the reset does
                               not last
=====  ==============  ======  ===========================================

Writing 1 to a W1C bit clears it. A bit that is set again in the same cycle
as its clear stays set. The stream error bits reach ``STATUS`` with the
next snapshot from the pixel domain (below), so they lag the error by up to
about 4 ``clk_reg`` cycles after the next snapshot can start.

Settings and apply
------------------

``THRESH``, ``GAIN``, ``INIT_L``, ``INIT_R`` and ``SEAM_MASK`` form the
settings set. Writing them changes nothing in the pixel domain until you
apply the set:

1. A write of CTRL with APPLY set marks an apply pending. With
   LOAD_OFFSETS also set, the pending apply carries the load-offsets bit.
2. When no transfer is in progress, the register domain copies the whole
   set, as it stands after the write, into its held copy and starts a
   four-phase transfer. The pixel domain copies the held set, stages it and
   acknowledges.
3. At the next update slot the staged set becomes active, and, if it
   carries the load-offsets bit, the offsets are loaded from its initial
   offsets (specification, settings and offset load).

APPLY_PENDING is high from the acknowledge of the apply write until the set
has been applied at a slot or dropped by a pixel reset, and for up to 4
``clk_reg`` cycles (160 ns) after that. LOAD_PENDING follows the same rule.
The order in which APPLY_PENDING falls and DRIFT_COUNT counts the slot that
applied the set is free.

A set is staged at most 640 ns (16 ``clk_reg`` cycles) after the
acknowledge of its apply write, the wait for a transfer in progress
included. A slot that falls inside that window may or may not take the set;
a slot after it always does. An apply made while the sensor is stopped, or
before the stream starts, waits staged and takes effect at the slot of the
first complete line.

When accesses meet on one resource, the outcome is as follows.

- A write of a settings register while a transfer is in progress does not
  change the set in transfer. It goes with the next apply.
- An apply while another is pending or in transfer is remembered, and the
  latest set wins: a new transfer starts with the register contents when
  the one in progress ends, and replaces the staged set. The load-offsets
  bit of an apply stays pending until a slot uses it, even when a later
  apply without it replaces the staged set.
- An apply during a line takes effect at that line's slot if the set is
  staged before the slot, else at the next line's slot. Either way a line's
  outputs all use one set, and the switch is between lines. With the
  sensor stopped, the set waits staged, and the register port keeps
  working.
- An offset load meets the tracker update at the slot: the load replaces
  the update of that line.
- A drift read during an update returns the last snapshot, which is one
  whole set of four offsets. To read both references from one snapshot,
  read DRIFT_COUNT before and after DRIFT_L and DRIFT_R and repeat if it
  changed.

Drift readback
--------------

The pixel domain sends a snapshot of its four offsets, the primed state
and any stream errors seen since the last snapshot to the register domain.
A snapshot starts at each update slot, and also whenever an error has been
seen, provided the previous transfer has ended. A snapshot that starts at a
slot carries the offsets after the slot's update and increments
DRIFT_COUNT (modulo 2^16). Only a snapshot that starts at a slot loads
DRIFT_L, DRIFT_R and PRIMED. A snapshot sent for an error carries only the
errors. The transfer takes at most about 8 ``clk_reg``
cycles, far less than a line, so no slot snapshot is lost while the
register domain runs.

Resets
------

Both resets are asynchronous inputs. Each is synchronized in assertion and
release by two stages of its own clock. Both clocks must run while either
reset is low. Either clock may stop while both resets are high. The register
port keeps working without ``clk_pix``, and a crossing waits for the stopped
clock, so its bounds in ns count from the restart.

This section is where the minimum reset lengths are stated. The
specification cites it (Mandolino-DDE specification, Clocks, resets and
modes).

==========  ==========================================================
reset       minimum length
==========  ==========================================================
rst_reg_n   4 ``clk_reg`` cycles (160 ns)
rst_pix_n   160 ns, which is 4 ``clk_reg`` cycles, and 25, 26 and 28
            ``clk_pix`` cycles at 6.430, 6.176 and 5.787 ns
==========  ==========================================================

``clk_pix`` may run at any period from 5.787 ns to 40 ns. The bounds in ns
and the 160 ns pixel reset hold over that range.

The pixel reset must cover 4 ``clk_reg`` cycles because the register domain
samples it for STATUS.PIX_RESET, and because a drift transfer that it cuts
must end on the register side before the pixel side may load its next
snapshot.

==================  =================================================  ===================================================
reset               the domain's own state                             what the other domain sees
==================  =================================================  ===================================================
rst_pix_n alone     pipeline cleared, ``diff_valid`` low, offsets      the register port keeps working; STATUS.PIX_RESET
                    zero, active set at the defaults, staged set       is set; drift registers keep the last snapshot;
                    dropped, stored-line count 0, write pointer 0;     a pending apply stays pending and is sent once the
                    writes start at the first start-of-line after the  pixel domain leaves reset; a stream error that the
                    release                                            pixel domain has not yet sent when the reset
                                                                       asserts may be lost
rst_reg_n alone     registers at their reset values, nothing pending,  the pixel pipeline keeps running with its active
                    STATUS zero, drift registers read zero until the   and staged sets; its snapshots wait while the
                    first slot snapshot after the release              register domain is in reset
both                as above, each released by its own synchronizer    
==================  =================================================  ===================================================

A transfer cut by a reset on either side is applied whole or not at all:
the pixel domain either stages the complete set or does not stage it, and
the register domain either takes a complete snapshot or none. Which of the
two happens is free. A pixel reset within 640 ns after a slot may so cut
that slot's snapshot: the drift registers then keep the one before, and
DRIFT_COUNT does not count that slot. A pixel reset after the last beat of a
line and before its slot cancels the slot, and no slot follows the release
before the next complete line. A settings transfer cut by ``rst_pix_n`` is either
dropped or staged whole after the release, and the first snapshot after
``rst_reg_n`` may be one that the pixel domain started before the reset.
Errors seen during a register reset appear in STATUS after the release.

A set that was staged before a register reset still applies at the next
slot, although APPLY_PENDING reads 0 after the reset. An apply acknowledged
while a falling ``rst_reg_n`` is still in its synchronizer may be staged
whole or dropped. Either way APPLY_PENDING and LOAD_PENDING read 0 after
the release until the next apply write is acknowledged. After that apply,
LOAD_PENDING also shows a load-offsets bit that a set staged before the
reset still carries, until a slot uses it. An access whose
request is still held when ``rst_reg_n`` releases is served again after
the release, so a host that resets the register domain in mid-access must
drop ``reg_req`` first if the access must not repeat. After a pixel
reset you must apply the settings again, since the active set returns to
the defaults. When both resets are low together, whether STATUS.PIX_RESET
is set after the releases is free, so clear it before you rely on it.

Derivative at 6 lanes
---------------------

``dde6`` has the ports, registers and behaviour of ``dde`` at 6 lanes, and
its top module is named ``dde6``. Only the widths below and the value of ID
differ. The scan port is narrower because the derivative has 14 chains.

==================  =====  ==========  ===============================================
port                dir    width       function
==================  =====  ==========  ===============================================
ref_l_data          in     72          left reference beat, lane k in bits 12k+11:12k
ref_r_data          in     72          right reference beat
test_data           in     72          test beat, one line behind the references
diff_data           out    84          lane k: difference in 14k+12:14k, flag in 14k+13
scan_in             in     14          scan chain inputs (0 to 12 on clk_pix, 13 on clk_reg)
scan_out            out    14          scan chain outputs
==================  =====  ==========  ===============================================

=======  ============  ======  ============  ========================================
address  name          access  reset         contents
=======  ============  ======  ============  ========================================
0x00     ID            RO      0xDDE00006    block code, 6 lanes
=======  ============  ======  ============  ========================================

Lane ``k`` carries columns ``256k`` to ``256k + 255`` of the derivative's
1,536 columns. Everything else, the reset lengths included, is as for
``dde`` at 6.430 ns.
