Bormio-CMP interface
====================

This is what is seen at the ports and registers of ``bormio_cmp``. The formats, the display
pipeline and the re-encode arithmetic are in the specification (doc/plan.rst).

Ports
-----

All functional buses are on the west edge, north to south in the order of this table, each bus in
ascending bit order with its controls first. APB, clocks, resets, interrupt and scan are on the
north edge, west to east in table order. Every input lands in a register and every output leaves
one.

Pixel and drive
~~~~~~~~~~~~~~~

================  ===  ====  =====================================================
Port              Dir  Bits  Meaning
================  ===  ====  =====================================================
pix_valid         in   1     pixel present
pix_sof           in   1     first pixel of a frame (with pix_sol)
pix_sol           in   1     first pixel of a line
pix_data          in   36    gamma codes: R 11:0, G 23:12, B 35:24
drv_valid         out  1     pix_valid 12 cycles late
drv_sof           out  1     pix_sof 12 cycles late
drv_sol           out  1     pix_sol 12 cycles late
drv_data          out  36    drive codes, same layout
================  ===  ====  =====================================================

The pixel interface has no back-pressure. Pixels sampled while the clk domain is in reset are
dropped.

AXI4 master
~~~~~~~~~~~

======================================================  =====================================
Ports                                                   Use
======================================================  =====================================
axi_awid[3:0] awaddr[31:0] awlen[7:0] awsize[2:0]       write address; ID 1, size 3, INCR
awburst[1:0] awvalid, axi_awready (in)
axi_wdata[63:0] wstrb[7:0] wlast wvalid, axi_wready     write data
axi_bid[3:0] bresp[1:0] bvalid (in), axi_bready         write response; bready is high out of
                                                        reset
axi_arid[3:0] araddr[31:0] arlen[7:0] arsize[2:0]       read address; ID 0 fetch, 1 re-encoder
arburst[1:0] arvalid, axi_arready (in)
axi_rid[3:0] rdata[63:0] rresp[1:0] rlast rvalid (in),  read data; rready is high out of reset
axi_rready
======================================================  =====================================

Every burst is 16 or 8 beats of 8 bytes, aligned to its size. Read data of IDs 0 and 1 may
interleave. A read beat whose ID has no burst outstanding, and a write response with no write
outstanding, are taken and dropped and set EVENTS.STRAY_BEAT. A write burst's data beats follow its
address, in order, with no other burst in between.

Sense link
~~~~~~~~~~

==========  ===  ====  ===========================================================
Port        Dir  Bits  Meaning
==========  ===  ====  ===========================================================
sns_valid   in   1     value present
sns_ready   out  1     high while a job is receiving or the link is draining
sns_last    in   1     last value of a strip
sns_data    in   16    sensed value, signed, in the map's units
==========  ===  ====  ===========================================================

A value is taken in a cycle with both ``sns_valid`` and ``sns_ready`` high.

APB
~~~

=============  ===  ====  ====================================================
Port           Dir  Bits  Meaning
=============  ===  ====  ====================================================
apb_psel       in   1
apb_penable    in   1
apb_pwrite     in   1
apb_paddr      in   12    byte address; bits 1:0 are ignored
apb_pwdata     in   32
apb_prdata     out  32    valid with apb_pready
apb_pready     out  1     ends the access phase
apb_pslverr    out  1     valid with apb_pready
=============  ===  ====  ====================================================

Every access has wait states while the request crosses into clk and back. ``apb_pready`` is high
for exactly one cycle of each access phase.

After ``presetn`` is released, the bridge first learns the clk domain's state through two
synchronizers (``presetn``'s own and the crossing of that state), so an access that starts in the
first cycle after the release ends no earlier than the sixth rising edge of ``pclk``. With the clk
domain in reset it then ends with PSLVERR.

Clocks, resets, interrupt and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===  ====  =============================================================
Port        Dir  Bits  Meaning
==========  ===  ====  =============================================================
clk         in   1     core clock, 100 MHz
pclk        in   1     APB clock, 50 MHz, asynchronous to clk
rst_n       in   1     clk domain reset, active low, asynchronous assert
presetn     in   1     pclk domain reset, active low, asynchronous assert
irq         out  1     level: any EVENTS bit whose IRQ_EN bit is set (clk)
scan_en     in   1     scan shift enable, also the clock gates' test enable
test_mode   in   1     bypasses the reset synchronizers
scan_in     in   8     chain inputs
scan_out    out  8     chain outputs (low in functional mode before stitching)
==========  ===  ====  =============================================================

Release 1.3 is a speed grade of the metal revision with ``clk`` at 111.1 MHz (9.0 ns). Everything on
this page holds for it cycle for cycle, including the fetch schedule and the map-change window. The
port timing budgets stay in nanoseconds. The interface leaves the timing of the re-encoder's reads
and write-backs free, and the grade keeps the metal revision's timing for them.

Registers
---------

All registers are 32 bits at 4-byte addresses. An access to an address not listed here ends
with PSLVERR, reads 0 and changes nothing. Writes to read-only bits are ignored. Bits that no table
or paragraph below names read 0 and ignore writes.

==============  ========  ======  ===================================================
Address         Name      Access  Reset
==============  ========  ======  ===================================================
0x000           CTRL      RW      0x0000_0000
0x004           STATUS    RO      see below
0x008           EVENTS    W1C     0x0000_0000
0x00C           IRQ_EN    RW      0x0000_00FF
0x010           JOB       RW      0x0000_0000
0x014           CMD       WO      reads 0
0x018           PROGRESS  RO      0x0000_0000
0x01C           ID        RO      0x0B0C_0100 + K
0x020 + 4 m     MAP_BASE  RW      0x0000_0000, one for each map m = 0 to 5
0x400 - 0x7FC   GRID0     RW      SRAM, threshold points, word (paddr >> 2) & 255
0x800 - 0xBFC   GRID1     RW      SRAM, gain points, word (paddr >> 2) & 255
==============  ========  ======  ===================================================

Release 1.2, the metal revision, adds the frame-start event as EVENTS bit 8 and its enable as
IRQ_EN bit 8. It is built from the same RTL with ``CMP_FRAME_EVENT`` defined. In releases 1.0 and
1.1, bit 8 of both registers reads 0 and ignores writes. Rows marked (1.2) hold only for the metal
revision.

CTRL
~~~~

====  =======  =====================================================================
Bit   Name     Meaning
====  =======  =====================================================================
0     DISP_EN  display compensation enable; setting it starts the fetcher at strip 0
1     RENC_EN  re-encoder enable; clearing it aborts a job
====  =======  =====================================================================

Clearing an enable is a request: the unit finishes the AXI bursts it has started and then sets its
idle bit. Setting an enable while the unit is not yet idle is accepted, and takes effect once it is.
Writing 1 to an enable that is already set changes nothing.

STATUS
~~~~~~

====  ===========  ================================================================
Bit   Name         Meaning
====  ===========  ================================================================
0     DISP_IDLE    display side disabled, with no fetch burst outstanding
1     RENC_IDLE    no job armed or running, and no re-encoder burst outstanding
2     COMP_ACTIVE  the display path is compensating the current frame
3     SENSE_BUSY   a job is receiving, or its values are still being read
4     JOB_BUSY     a job is between its arm and its end
5     DRAINING     the sense link is being drained
====  ===========  ================================================================

After ``rst_n`` STATUS reads 0x0000_0003.

EVENTS
~~~~~~

Each bit is sticky, is cleared by writing 1, and drives ``irq`` while its IRQ_EN bit is set. An event
in the same cycle as a clearing write leaves the bit set.

====  ===========  ================================================================
Bit   Name         Set by
====  ===========  ================================================================
0     UNDERRUN     a strip not loaded when its first line starts
1     FETCH_ERR    RRESP other than OKAY on a fetch beat
2     SYNC_ERR     a line not 960 long, or pix_sof or pix_sol out of place
3     STRAY_BEAT   a read beat or write response with nothing outstanding for its ID
4     SENSE_ERR    sns_last on a value other than 3,840, or value 3,840 without it
5     RENC_RD_ERR  RRESP other than OKAY on an old-code read
6     RENC_WR_ERR  BRESP other than OKAY
7     JOB_DONE     a job ended normally, after its last write response
8     FRAME_START  (1.2) a pixel with pix_sof taken while CTRL.DISP_EN is set
====  ===========  ================================================================

IRQ_EN
~~~~~~

Bits 7:0 enable the EVENTS bits of the same number onto ``irq``. In release 1.2, bit 8 enables
FRAME_START. It resets to 0, so IRQ_EN still resets to 0x0000_00FF.

ID reads the same in both revisions. Software recognises the metal revision by writing 1 to IRQ_EN
bit 8 and reading it back, which returns 1 on release 1.2 and 0 on releases 1.0 and 1.1. The probe
is made after ``rst_n`` and before DISP_EN is first set, while FRAME_START is still clear, to avoid
raising ``irq``. Software written for release 1.0 must write 0 to IRQ_EN bits 31:8, because a 1 in
bit 8 gives an interrupt every frame on release 1.2.

JOB
~~~

=======  ======  =============================
Bits     Name    Range
=======  ======  =============================
2:0      MAP     0 to 5
12:4     STRIP   0 to 269
24:16    WEIGHT  0 to 256
=======  ======  =============================

A write with any field out of range ends with PSLVERR and changes nothing.

CMD
~~~

====  =========  ======================================================================
Bit   Name       Action
====  =========  ======================================================================
0     ARM        latch JOB and start receiving a strip. Refused with PSLVERR while
                 RENC_EN is clear, SENSE_BUSY is set or DRAINING is set
1     ABORT      stop the running job and a job armed behind it. Drain the sense link if a
                 strip is in progress
2     DRAIN_END  end a drain at once
====  =========  ======================================================================

ABORT takes precedence over ARM in one write, which then arms nothing and ends without PSLVERR. An
ABORT with no job does nothing.

PROGRESS
~~~~~~~~

Bits 7:0 give the number of blocks of the current job whose codes have been computed (0 to 240,
held after the job ends). The count returns to 0 when the next job starts, once its strip is in and
the previous job has ended. Bits 24:16 give the strip of the last compensated pixel, which holds
while pixels pass uncompensated.

MAP_BASE
~~~~~~~~

Bits 31:10 hold the map's 1 KB-aligned base address in DRAM. Bits 9:0 read 0. A new base is used
from the next burst that the fetcher or re-encoder issues, a write-back burst included.

Base-grid windows
~~~~~~~~~~~~~~~~~

GRID0 and GRID1 are the two base-grid SRAMs, one word each 4 bytes. Reads are taken at any time and
return the stored word. Writes are taken only while STATUS.DISP_IDLE and STATUS.RENC_IDLE are both
set. Otherwise they end with PSLVERR and change nothing. The grid SRAMs are not initialised: software
writes all 256 words of both before it first sets DISP_EN or arms a job.

Frame start and map changes
---------------------------

In release 1.0, software polls to pace its per-frame work, which is arming re-encode jobs in step
with the sensing front end, reading PROGRESS and changing map bases. FRAME_START lets it take an
interrupt at the first pixel of each frame instead. The event is new in release 1.2. The sampling of MAP_BASE
and the fetch schedule below are the same in both releases.

Frame-start event
~~~~~~~~~~~~~~~~~

We count ``clk`` edges from edge 0, the rising edge that samples a pixel with ``pix_valid`` and
``pix_sof`` at the port. EVENTS.FRAME_START is set at edge 1, and ``irq`` rises at edge 2 if IRQ_EN
bit 8 is set. The event takes CTRL.DISP_EN as it stands between edges 0 and 1. It is set for every
such pixel, whether or not the display path compensates it and whether or not ``pix_sol`` comes
with it.

When the display path compensates the pixel, the same pixel starts the load of strip 1. The first
read of that load (burst 0 of map 0) has ARVALID from edge 2 at the earliest, one edge after the
event can be read. Strip 0 of the frame was loaded during strip 269 of the previous frame, and is
complete before the event unless UNDERRUN is set with it. When the pixel is not compensated,
FRAME_START is set but no load of strip 1 starts. This is the case while strip 0 is still loading
after an enable or a sync error, and for a ``pix_sof`` out of place, which sets SYNC_ERR in the
same cycle.

Map bases and the fetch schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetcher takes MAP_BASE afresh for each burst. A fetch burst whose ARVALID rises at edge A
carries the base that the register held from edge A - 2. A write that reaches the register at edge
W is therefore used by every burst of that map whose ARVALID rises at edge W + 2 or later,
including a request still waiting for the read address channel. A burst already requested keeps
its address. The eight bursts of one strip of one map can thus come from two bases.

An APB write reaches its register at the fourth rising edge of ``clk`` after the rising edge of
``pclk`` that launches it, or at the fifth when the request's synchronizer misses the first. The
bridge launches a write at the end of its setup phase, unless the acknowledge of the previous
access has not yet returned low. The write is in the register before its ``apb_pready``.

The load of a strip reads burst 0 of maps 0 to 5, then burst 1 of maps 0 to 5, and so on to burst
7, 48 bursts in all. Bursts 0 to 6 are 16 beats and burst 7 is 8 beats. The AXI master takes a
fetch request at most every second cycle, because its ARVALID register must empty first. The
fetcher has four burst buffers, and burst i + 4 waits for the buffer of burst i. That buffer is free
2n + 3 cycles after the first of its n beats, since it drains into the strip store at one 32-bit
word a cycle. A burst of a dropped load writes nothing, and its buffer is free after its last beat.

The table below holds with ARREADY high, the beats of each burst back to back, and no re-encoder
reads. L is the number of rising edges from a burst's AR handshake to its first R beat, which the
system sets.

==============================  ==========================================
Read of the strip 1 load        ARVALID rises at edge
==============================  ==========================================
Burst 0 of maps 0 to 3          2, 4, 6 and 8
Burst 0 of map 4                L + 38
Burst 0 of map 5                L + 54
Burst 7 of map 5, the last (E)  max(L + 702, 2 L + 682, 11 L + 430)
==============================  ==========================================

Bursts 0 to 3 are paced by the master alone, and from burst 4 on each burst waits for a buffer. For
L up to 20 the read data channel then carries one 16-beat burst every 16 cycles without a gap,
which gives the L + 702 term. Above 20 the data channel idles before the last short bursts (the
2 L term), and above 28 the four buffers no longer cover the latency (the 11 L term). Re-encoder
reads take every second request slot while the fetch is not urgent, and they and any ARREADY wait
make the load later. The load never runs past the first pixel of strip 1, where an unfinished load
sets UNDERRUN and its rest is dropped.

The table below gives which strips of frame n read a MAP_BASE write, with edges counted from the
FRAME_START of frame n. A0 is the edge in the first table for burst 0 of the written map. P is the
edge that samples the first pixel of row 4, which is at least 3840 (four lines of 960 pixels at one
a cycle).

========================  ================================================================
Write reaches MAP_BASE    Frame n reads the new base in
========================  ================================================================
W <= A0 - 2               strips 1 to 269
A0 - 2 < W < E - 1        strips 2 to 269, and the bursts of strip 1 whose ARVALID rises at
                          edge W + 2 or later
E - 1 <= W <= P           strips 2 to 269
========================  ================================================================

In every row strip 0 of frame n keeps the old base, and frame n + 1 reads the new base throughout.
A write after edge P meets the load of strip 2 in the same way, and in general a write during
strip s meets the load of strip s + 1.

The event alone therefore does not place a map change on a frame boundary. Strip 0 of a frame is
read before its FRAME_START. A write made in answer to the event can't reach the register before
edge 5, which is already past A0 - 2 for maps 0 to 3, and in practice lands well after it. Frame n
then shows strip 0 from the old base, strip 1 from the old base or from both, and the rest from
the new one.

Changing maps between frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a clean change between frames n and n + 1, each write must land after the last burst of the
strip 269 load of frame n, which starts at the first pixel of strip 268, and no later than the edge
that samples the first pixel of strip 269, where the strip 0 load of frame n + 1 starts. The window
lies in strip 268 and is at least 3841 - E cycles long. Software uses it as follows, with no
re-encoder job running (STATUS.RENC_IDLE set) from the start of strip 268 until the writes are done,
so that the loads keep to the schedule above:

- After FRAME_START, wait until PROGRESS bits 24:16 read 268.
- Wait E more edges of ``clk``, then write the MAP_BASE registers.
- Read PROGRESS again once the last write has ended. If bits 24:16 still read 268, every write
  landed before the strip 0 load of frame n + 1 began.

If the second read returns any other strip, strip 0 of frame n + 1 may hold bursts from both bases,
and software restarts the display side. A restart places a change on a frame boundary at any time.
Software clears CTRL.DISP_EN, waits for STATUS.DISP_IDLE, writes the bases and sets CTRL.DISP_EN.
The fetcher loads strip 0 from the new bases, and compensation resumes at the first ``pix_sof``
after that load. Pixels in between pass uncompensated.

The edges above are derived from the RTL. The bench's ``frame_event`` run checks when FRAME_START
and ``irq`` rise and what a clearing write in each nearby cycle leaves. No bench test covers the
map-base bounds.

Where requests meet
-------------------

+--------------------------------------------------+---------------------------------------------------+
| Case                                             | Outcome                                           |
+==================================================+===================================================+
| Fetch and write-back on the same 128 B           | The write burst waits until the fetch burst has   |
|                                                  | all its data. Each block shows its old or its     |
|                                                  | new code, whole.                                  |
+--------------------------------------------------+---------------------------------------------------+
| Fetch and re-encoder reads in the same cycle     | Order is free. Both complete, and data is routed  |
|                                                  | by RID.                                           |
+--------------------------------------------------+---------------------------------------------------+
| APB write to a base grid while decode or the     | PSLVERR, nothing written.                         |
| re-encoder may read it                           |                                                   |
+--------------------------------------------------+---------------------------------------------------+
| APB read of a base grid during decode            | Taken; returns the stored word.                   |
+--------------------------------------------------+---------------------------------------------------+
| Decode and re-encoder on base-grid port 1        | Order is free. Decode goes first; the             |
|                                                  | re-encoder waits.                                 |
+--------------------------------------------------+---------------------------------------------------+
| ARM while a job is receiving or being read       | PSLVERR, JOB not latched.                         |
+--------------------------------------------------+---------------------------------------------------+
| ARM while the previous job writes back           | Taken. The new job receives its strip at once and |
|                                                  | reads old codes once the previous one ends.       |
+--------------------------------------------------+---------------------------------------------------+
| ABORT in the cycle that a job ends               | Order is free: JOB_DONE is set or not, and        |
|                                                  | RENC_IDLE follows.                                |
+--------------------------------------------------+---------------------------------------------------+
| Event in the cycle of its clearing write         | The bit stays set.                                |
+--------------------------------------------------+---------------------------------------------------+
| FRAME_START with its clearing write (1.2)        | The bit stays set when both fall in one           |
|                                                  | cycle.                                            |
+--------------------------------------------------+---------------------------------------------------+
| FRAME_START with an IRQ_EN write (1.2)           | When they fall in one cycle, EVENTS and IRQ_EN    |
|                                                  | change at edge 1, and ``irq`` rises at edge 2     |
|                                                  | if bit 8 was written 1.                           |
+--------------------------------------------------+---------------------------------------------------+
| IRQ_EN bit 8 set while FRAME_START is set (1.2)  | ``irq`` rises one edge after the write reaches    |
|                                                  | the register.                                     |
+--------------------------------------------------+---------------------------------------------------+
| FRAME_START with another event (1.2)             | Both bits are set. UNDERRUN can come with it at   |
|                                                  | strip 0, and SYNC_ERR for a ``pix_sof`` out of    |
|                                                  | place, after which no strip 1 load starts.        |
+--------------------------------------------------+---------------------------------------------------+
| ``pix_sof`` at edge 0 with a CTRL write that     | FRAME_START follows DISP_EN as it was before      |
| reaches the register at edge 1 (1.2)             | the write.                                        |
+--------------------------------------------------+---------------------------------------------------+
| MAP_BASE write while a strip loads               | Order is free among the bursts not yet issued.    |
+--------------------------------------------------+---------------------------------------------------+
| MAP_BASE write against a fetch burst in flight   | The burst keeps its address. Bursts of that map   |
|                                                  | whose ARVALID rises two edges after the write     |
|                                                  | lands, or later, use the new base. Each burst     |
|                                                  | is read whole from one base.                      |
+--------------------------------------------------+---------------------------------------------------+
| rst_n during an APB transfer                     | PSLVERR. The access happens once before the       |
|                                                  | reset, or not at all. When ``rst_n`` asserts less |
|                                                  | than two ``pclk`` periods before the edge that    |
|                                                  | raises ``apb_pready``, the transfer may end       |
|                                                  | without PSLVERR, its access done once before the  |
|                                                  | reset.                                            |
+--------------------------------------------------+---------------------------------------------------+
| presetn during an APB transfer                   | The transfer is abandoned. The access happens     |
|                                                  | once or not at all.                               |
+--------------------------------------------------+---------------------------------------------------+
| rst_n during an AXI burst                        | The DRAM port is reset with it. Bursts are        |
|                                                  | abandoned.                                        |
+--------------------------------------------------+---------------------------------------------------+
| rst_n during a sense strip                       | The front end's link is reset with it.            |
+--------------------------------------------------+---------------------------------------------------+
