Bormio-CMP specification
========================

Bormio-CMP compensates OLED TFT threshold and mobility for one 960-column half of a
1920x1080, 60 Hz panel. Each pixel's three 12-bit gamma codes enter on the west edge and
leave exactly 12 cycles later as drive codes. Each code is multiplied by its subpixel's
mobility gain, offset by its threshold and clamped. The six parameter maps are decoded on
the fly from codes in DRAM and an on-chip base grid. A sensing path takes one measured strip
at a time and writes back better codes.

The block is one flat level, ``bormio_cmp``, on sky130hd with twelve kit SRAMs. The ports and
registers are given in the interface specification (doc/interface.rst). The Python reference
model in ``model/`` follows this document bit for bit.

Map formats
-----------

Maps and values
~~~~~~~~~~~~~~~

There are six maps, numbered as below. A map value is 12 bits for each subpixel.

===  ==========  ======  ======================================================
Map  Parameter   Colour  Value
===  ==========  ======  ======================================================
0    threshold   R       signed two's complement, -2048 to 2047, drive-code LSBs
1    threshold   G       as map 0
2    threshold   B       as map 0
3    gain        R       unsigned Q1.11, 0 to 4095 (2048 is 1.0)
4    gain        G       as map 3
5    gain        B       as map 3
===  ==========  ======  ======================================================

``sat(v)`` below means saturation to the map's range: -2048 to 2047 for a threshold map and
0 to 4095 for a gain map. ``>>>`` is an arithmetic shift right (floor division by a power of
two) and ``<<`` on a negative number is multiplication by the power of two.

Pixel position
~~~~~~~~~~~~~~

A pixel has column ``x`` (0 to 959) and row ``y`` (0 to 1079) in the half panel. Its 4x4 block
is ``b = x >> 2`` in strip ``s = y >> 2``, with row ``r = y & 3`` and column ``c = x & 3``
inside the block. A strip is four pixel rows, so there are 270 strips of 240 blocks.

Base grid
~~~~~~~~~

Each map has 16x16 base points ``P(i, j)`` at column ``64 i`` and row ``72 j`` (i, j = 0 to 15).
Point 15 of each direction lies just past the panel edge. A base point is 10 bits: signed for a
threshold map, unsigned for a gain map.

One 32-bit word holds the R, G and B points of one parameter at one grid position. Base grid 0
holds the threshold points and base grid 1 the gain points, each at word address ``16 j + i``.

=======  ======================
Bits     Content
=======  ======================
9:0      R point
19:10    G point
29:20    B point
31:30    stored, not used
=======  ======================

The base value of a pixel is bilinear between the four points around it, and is scaled from the
10-bit point range into the 12-bit value range by the final shift:

.. code-block:: text

   i  = x >> 6            fx = x & 63              (i is 0 to 14)
   j  = y / 72            fy = y mod 72            (j is 0 to 14)
   wy = floor(64 fy / 9)                           (0 to 504)
   v(k) = P(k, j) (512 - wy) + P(k, j + 1) wy      for k = i and i + 1
   h  = v(i) (64 - fx) + v(i + 1) fx
   base = (h + 4096) >>> 13

The result lies in -2048 to 2046 for a threshold map and 0 to 4092 for a gain map, so it needs
no saturation. The vertical step ``v(k)`` depends only on the row, so the display path computes
it once per grid column and line, ahead of use.

Block code
~~~~~~~~~~

Every 4x4 block of every map has one 32-bit code. It holds a quantizer setting ``q`` (0 to 7)
and six kept coefficients ``L0`` to ``L5`` of the block's transform, in zigzag order. Each
coefficient is a two's complement number.

=======  ===========  ======  ==================================
Bits     Field        Width   Frequency (u, v) = (row, column)
=======  ===========  ======  ==================================
2:0      q            3       quantizer setting, step 16 << q
9:3      L0           7       (0, 0)
14:10    L1           5       (0, 1)
19:15    L2           5       (1, 0)
23:20    L3           4       (2, 0)
27:24    L4           4       (1, 1)
31:28    L5           4       (0, 2)
=======  ===========  ======  ==================================

The transform is the 4x4 Walsh-Hadamard transform in sequency order:

.. code-block:: text

   H = [ 1  1  1  1 ]
       [ 1  1 -1 -1 ]
       [ 1 -1 -1  1 ]
       [ 1 -1  1 -1 ]

   forward:  Y(u, v) = sum over r, c of H(u, r) E(r, c) H(v, c)
   inverse:  E(r, c) = sum over u, v of H(u, r) Y(u, v) H(v, c) / 16

Since the quantizer step is ``16 << q``, the inverse of a code needs no division. The decoded
value of the pixel at (r, c) of a block is:

.. code-block:: text

   R(r, c) = sum over k = 0..5 of H(u_k, r) H(v_k, c) (L_k << q)
   value   = sat(base + R(r, c))

``R`` lies within +-15,360, so it fits 16 bits.

Quantizer and least-error select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To encode a block with targets ``T(r, c)`` over bases ``B(r, c)``, the encoder forms the residual
``E = T - B``, transforms it, and tries all eight settings:

.. code-block:: text

   Y_k   = Y(u_k, v_k)                                         (|Y_k| <= 65,520)
   L_k   = clamp((Y_k + (8 << q)) >>> (q + 4), -2^(w_k - 1), 2^(w_k - 1) - 1)
   V(r, c) = sat(B(r, c) + sum over k of H(u_k, r) H(v_k, c) (L_k << q))
   err(q)  = sum over r, c of (T(r, c) - V(r, c))^2

``w_k`` is the field width of ``L_k`` (7, 5, 5, 4, 4, 4). The new code is the one of least
``err(q)``. Where two settings tie, the lower ``q`` wins. ``err`` is at most 16 x 4095^2, which
fits 28 bits unsigned.

Drive calculation
~~~~~~~~~~~~~~~~~

For each colour, with gamma code ``g`` (12 bits unsigned), threshold ``t`` and gain ``a`` of that
colour:

.. code-block:: text

   m     = (g a + 1024) >> 11          (0 to 8188)
   drive = clamp(m + t, 0, 4095)

A neutral map value is threshold 0 and gain 2048, for which ``drive = g``.

DRAM layout
~~~~~~~~~~~

Each map has its own region, which starts at its 1 KB-aligned map base. Strip ``s`` starts at
``base + 1024 s`` and holds the 240 codes of its blocks in order, 960 bytes. A 64-bit beat at
``base + 1024 s + 8 n`` holds code ``2n`` in bits 31:0 and code ``2n + 1`` in bits 63:32.

A strip is read and written as seven 16-beat bursts at offsets 0, 128, ..., 768 and one 8-beat
burst at offset 896, all INCR with 8-byte beats. Every burst is aligned to its own size, so none
crosses a 4 KB boundary. The region of a map spans 270 KB.

Display path
------------

Pixel stream
~~~~~~~~~~~~

Pixels arrive in raster order, one per cycle at most, with ``pix_valid``. The first pixel of a
frame carries ``pix_sof`` and ``pix_sol``, and the first pixel of every other line carries
``pix_sol``. ``pix_data`` holds R in bits 11:0, G in 23:12 and B in 35:24, and ``drv_data`` uses
the same layout. ``pix_valid`` low is a bubble. Bubbles flow through unchanged, and the stream
may have no blanking at all, neither between lines nor between frames.

Latency
~~~~~~~

Every pixel, compensated or not, takes exactly 12 cycles. A pixel that the block samples at a
rising edge of ``clk`` is on ``drv_*`` for the receiver to sample 12 rising edges later.
``drv_valid``, ``drv_sof`` and ``drv_sol`` are ``pix_valid``, ``pix_sof`` and ``pix_sol``
delayed by the same 12 cycles, as sampled, whether or not ``pix_valid`` is high. With ``pix_valid`` low, ``drv_data`` is don't care.

The pipeline has twelve register stages, counted from the input register:

=====  =============================================================================
Stage  Work
=====  =============================================================================
1      Input register. Position counters (x, y), block and grid cell
2      Strip-store read address taken by the macro (one read a block)
3      Wrapper capture of the code, which the macro gives after the falling edge
4      Dequantize (``L_k << q``)
5-6    Inverse transform for the pixel's (r, c). Horizontal base interpolation
7      Base plus residual, saturate
8-10   Gamma times gain, 12 x 12 bits. Stage 8 also carries the map values from the
       decode logic to the drive calculators, so it holds no more than four adder levels
11     Plus threshold, clamp to 0 to 4095
12     Output register
=====  =============================================================================

Compensation and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the display path is not compensating, ``drv_data`` equals ``pix_data`` 12 cycles late.
Compensation is either on or off for a whole frame at its start, and is switched only at a
``pix_sof`` or when it stops for a disable or a sync error.

Compensation starts cleanly:

- Setting CTRL.DISP_EN makes the fetcher load strip 0 of all six maps. Compensation begins at the
  first pixel with ``pix_sof`` and ``pix_sol`` after that load has finished. Until then pixels
  pass uncompensated and neither UNDERRUN nor SYNC_ERR is set. A fetch error during that load
  sets FETCH_ERR and makes strip 0 of that map neutral.
- ``rst_n`` clears both enables. Only a later write of CTRL.DISP_EN starts the fetcher, after
  software has rewritten the map bases and, after power-up, the base grid.
- After a sync error the display path passes pixels uncompensated and the fetcher restarts as
  after an enable: it finishes the bursts it has issued, drops the rest of the strip in
  progress and loads strip 0.
- Clearing CTRL.DISP_EN stops compensation from the next pixel sampled. The fetcher finishes the
  bursts it has issued and then sets STATUS.DISP_IDLE. An enable written before that takes
  effect once the display side is idle.

Strip fetch
~~~~~~~~~~~

The strip store of each map holds two strips of 256 words: strip ``s`` is at word ``256 (s & 1) + b``.
While strip ``s`` is shown, the fetcher loads strip ``s + 1`` of all six maps into the other half.
The load of strip ``s + 1`` starts at the first line of strip ``s`` (row ``4 s``). During strip 269
the fetcher loads strip 0 of the next frame.

A strip must be loaded before its first line starts. At the first pixel of row ``4 s`` the display
path takes strip ``s`` of a map as neutral (threshold 0 or gain 2048) for all four rows if:

- its load has not finished (underrun, EVENTS.UNDERRUN), or
- any beat of its load came back with RRESP other than OKAY (EVENTS.FETCH_ERR).

The fetcher then drops the rest of that strip's load, finishes its issued bursts, and goes on
with strip ``s + 1``.

Sync checks
~~~~~~~~~~~

While compensating, the display path counts columns and rows. Any of the following sets
EVENTS.SYNC_ERR and stops compensation from that pixel on:

- ``pix_sol`` on a pixel whose column count is not 960 (a short line, counting from the previous
  ``pix_sol``), or a 961st pixel in a line (a long line);
- ``pix_sof`` anywhere but at the first pixel after row 1079 is complete, or ``pix_sol``
  on the pixel after row 1079 without ``pix_sof``;
- ``pix_sof`` without ``pix_sol``.

Compensation then restarts as after an enable. While the display path is not compensating, the
stream is not checked, and a ``pix_sof`` without ``pix_sol`` neither starts compensation nor sets
an error. A bubble's ``pix_sof`` and ``pix_sol`` are not checked and start neither compensation nor
FRAME_START.

Re-encoder
----------

Jobs
~~~~

Software writes the job (map 0 to 5, strip 0 to 269, weight 0 to 256) to JOB and arms the sense
buffer with CMD.ARM. An out-of-range field ends the APB write with PSLVERR and leaves JOB as it was.
The fields are latched at arm. Arming is refused with PSLVERR while CTRL.RENC_EN is clear, while
the sense link is draining, or until the previous job has finished reading the sense buffer.

The sensing front end then sends exactly 3,840 16-bit values of the strip in raster order (row 0
columns 0 to 959, then rows 1, 2 and 3), the last with ``sns_last``. A sensed value is a signed
16-bit number in the map's units. ``sns_last`` on any other value, or value 3,840 without it, sets
EVENTS.SENSE_ERR, and the job writes nothing back and ends. An early ``sns_last`` ends the strip at
that value. After a value 3,840 without ``sns_last`` the values are discarded through the next
``sns_last`` as a drain (STATUS.DRAINING).

Once the strip is in, the re-encoder reads the strip's old codes over AXI, decodes each block and
forms the target:

.. code-block:: text

   D(r, c) = old decoded value
   S(r, c) = sensed value
   T(r, c) = sat(D + ((w (S - D)) >>> 8))

It then encodes T as given under Quantizer and least-error select, trying K settings a cycle, and
writes the new codes back to the strip's addresses. The blend weight ``w`` is 0 to 256, so 256
takes the sensed value and 0 keeps the decoded one. The re-encoder handles one block every
``ceil(8 / K)`` cycles. K is a parameter of the top, 1 to 4.

Buffers and bursts
~~~~~~~~~~~~~~~~~~

The re-encoder has two 32-code read buffers. It issues an old-code read only when a buffer is free
for the whole burst, and writes back in the same bursts as it read (32 codes, the last 16 codes).
A block whose old code came back with RRESP other than OKAY is not written back: its four byte
strobes are low, and EVENTS.RENC_RD_ERR is set. RRESP belongs to a beat, so a bad beat keeps both of
its blocks (2n and 2n + 1) unwritten. A write response other than OKAY sets
EVENTS.RENC_WR_ERR. At the end of the job, after the last write response, EVENTS.JOB_DONE is set.

Abort and disable
~~~~~~~~~~~~~~~~~

CMD.ABORT and clearing CTRL.RENC_EN both stop the job. The re-encoder issues no new burst, finishes
every burst it has started (a write burst with all its beats), and then sets STATUS.RENC_IDLE.
A job that has issued all eight write bursts when it stops ends with JOB_DONE after its last write
response.

If the sense link has a strip in progress when the job stops, the sense writer keeps ``sns_ready``
high and discards values through that strip's ``sns_last`` (STATUS.DRAINING), so that the next job
never takes the aborted job's values. Arming is refused while draining. CMD.DRAIN_END ends a drain
at once, for a front end whose measurement was never started. The sensing front end's link must be
reset together with ``rst_n``.

Sharing AXI
-----------

RREADY is held high whenever the clk domain is out of reset. Each reader issues a read burst only
when it has room for all of it: the fetcher has four 16-beat buffers and drains each into its strip
store at one 32-bit word a cycle, and consecutive fetch bursts go to different maps. Read data of
the two IDs (0 fetch, 1 re-encoder) may interleave and is routed by RID. A beat whose RID has no
burst outstanding, including any RID other than 0 and 1, is dropped and sets EVENTS.STRAY_BEAT.

Read requests alternate burst by burst between the fetcher and the re-encoder. The fetcher takes
absolute priority only when its remaining bursts, at 48 cycles each, would not finish before its
strip's first line.

The re-encoder holds a write burst while a fetch of the same 128 B is in flight, so the fetch never
waits and each block shows either its old or its new code.

Units
-----

=================  =====  ==================================================================
Unit               Clock  Job
=================  =====  ==================================================================
cmp_apb_bridge     pclk,  APB slave, 4-phase request and acknowledge into clk
                   clk
cmp_regs           clk    Control, status, map bases, job, events, base-grid window
cmp_axi_master     clk    64-bit AXI4 master: fetch reads, re-encoder reads and writes
cmp_strip_fetch    clk    Loads the next strip of all six maps into the strip stores
cmp_decode (6)     clk    Code read, dequantize, inverse transform, bilinear base, add
cmp_drive (3)      clk    Gamma times gain, plus threshold, clamp
cmp_sense_buf      clk    Sense link into the four sense-buffer macros
cmp_reencode       clk    Blend, forward transform, K candidates, least-error select, write
cmp_candidate (K)  clk    Quantize, reconstruct and sum sixteen squared errors for one setting
=================  =====  ==================================================================

Memories, clock gates and synchronizers stand behind the wrappers ``cmp_sram_512x32``,
``cmp_sram_256x32``, ``cmp_clock_gate``, ``cmp_sync`` and ``cmp_reset_sync``.

Memories
~~~~~~~~

================  =================================  ============================================
Instance          Macro                              Use
================  =================================  ============================================
strip store 0-5   sky130_sram_2kbyte_1rw1r_32x512_8  port 0 fetch write, port 1 decode read
base grid 0, 1    sky130_sram_1kbyte_1rw1r_32x256_8  port 0 APB, port 1 decode and re-encoder
sense buffer 0-3  sky130_sram_2kbyte_1rw1r_32x512_8  port 0 sense write, port 1 re-encoder read
================  =================================  ============================================

Sense buffer ``r`` holds row ``r`` of the strip, with column ``x`` at word ``x >> 1``, even columns in
bits 15:0 and odd columns in bits 31:16.

The macros give read data after the falling edge of the clock, so each wrapper captures it in a
register at the next rising edge. That register is placed at the macro's read-data pins. A 1rw1r
macro returns undefined data when one port writes the word that the other reads, so the base grid
is written only while both its readers are idle (see the base-grid window in the interface
specification).

Clocks, resets and modes
------------------------

=====  =====  ===================  =====
Clock  Port   func                 shift
=====  =====  ===================  =====
clk    clk    10 ns                40 ns
pclk   pclk   20 ns, asynchronous  40 ns
=====  =====  ===================  =====

In mode ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high.

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each asserts asynchronously and is
released through its own two-flop synchronizer, which ``test_mode`` bypasses.

- ``rst_n`` alone clears every register of the clk domain (CTRL, map bases, JOB, EVENTS, IRQ_EN to
  its reset value) and every pipeline valid. The SRAM contents are kept. While it is asserted
  ``drv_valid``, ``sns_ready``, ``irq`` and every AXI valid and ready are low, pixels are dropped,
  and an APB transfer ends as the interface specification gives (section "Where requests meet").
- ``presetn`` alone returns the APB side to idle. A transfer in progress is abandoned: the
  register access behind it happens once or not at all, and never with a partly cleared address
  or data, because the bridge's payload registers have no reset and change only when a request
  or a response is launched. ``apb_pready`` is low while it is asserted.
- The APB side launches a request only while the returned acknowledge is low, so a reset of
  either side never pairs a new request with an old acknowledge.

Each reset must stay asserted for at least 4 periods of ``pclk`` and 8 of ``clk`` (80 ns with the
functional clocks), which covers both synchronizers, the handshake and the longest register access.
``rst_n`` must be asserted together with the reset of the DRAM controller's port, because AXI4 has no
way to abandon a burst.

Clock gates (``sky130_fd_sc_hd__sdlclkp``, test enable on ``scan_en``) sit in front of each decode
stream, the drive calculators, the re-encoder and its candidates, the fetcher and the sense writer.

Both clock pins are on the north edge, and each clock is balanced over its own tree inside the
block. At ss the ``clk`` tree reaches its 24,359 registers 5.13 to 6.26 ns after the pin's edge,
5.74 ns on average, with 0.59 ns of skew (2.84 to 3.46 ns at tt and 1.88 to 2.28 ns at ff). The
insertion comes from distance and from one clock gate. The re-encoder's gate stands in front of 61%
of the registers, which are spread over almost the whole die. The clock takes 2.4 ns from the pin
to this gate and 3.8 ns from the gate through its subtree to the registers, and every other branch
of the tree is padded to arrive with it. ``pclk`` reaches its 85 registers in 1.26 to 1.47 ns at
ss. The port budgets count from the mean arrival at the registers, and the block's timing models
give the insertion of both trees, against which the chip's clock tree balances the block. The
trace, the figures at every corner and the settings tried are in the run record of the clock tree.

Scan has eight chains, stitched by location after global placement, with lengths within 2%. A lockup
latch joins the pclk flops to the clk flops in the one chain that holds both.

Floorplan
---------

The die is 2,122.44 um wide and 3,183.66 um tall (1.5 to 1, 6.757 mm2), with the core 10 um inside
it. The outline was set at RTL freeze from the scan netlist by ``flow/floorplan.py --fit``, which
searches for the narrowest die that gives 56% utilization by the definition below.

Utilization is the standard-cell area of the scan netlist at the floorplan (every flip-flop counted
as its scan twin, taps, fill and decap left out) over the core area less the macros and their
keep-out rings. With 1.265 mm2 of cells over 2.264 mm2 it is 55.9%. Sign-off's own utilization
counts macros and taps over the whole core, so the project measures this figure by script
(``check-floorplan``).

Macros
~~~~~~

The macros stand in two columns of six rows, all in orientation R0, so that port 1 read data is on
each macro's north face.

- The west column holds strip stores 0 to 5, north to south, next to the logic band, so that AXI
  read data runs straight east to their port 0 pins.
- The east column holds base grids 0 and 1 in the two north rows and sense buffers 0 to 3 below
  them. The base grids, 479.78 um wide, are flush with the column's east side.
- The east column ends 60 um inside the core (2 x 683.10 + 60 + 60 = 1,486.50 um for both columns
  with the channel between them and the clearance), and a 60 um channel separates the west column
  from the band. The band is therefore 2,102.20 - 1,486.50 - 60 = 555.70 um wide, 555.48 um once
  the columns snap to the site grid.
- The rows repeat every 483.00 um. A row's top edge sits 0.8 um above a line of the 6.9 um SRAM
  routing grid, and 483.00 is the smallest such pitch that leaves at least a 60 um channel over a
  416.54 um macro (66.46 um). The stack is 5 x 483.00 + 416.54 = 2,831.54 um tall, with 61.5 um to
  the north edge of the core.
- Below the stack, 270.3 um across the whole core stay free for logic, in which the re-encoder
  spreads beyond the band's south end.

Keep-outs and capture strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's row slot is surrounded by a keep-out ring. The ring reaches the middle of each channel
between macros, 30 um out toward the band and toward the open space north and south of the stack,
and the core edge on the east, where only 60.26 um are left. The rings are soft blockages, so that
repair and clock buffers can still stand on the long wires through them, and a check after
placement moves any logic cell out of them.
Soft blockages 40 um deep also cover the channel mouths on the band's east side.

Every face with read-data pins that feed registers gets a capture strip: four rows (10.88 um),
2 um off the face and 10 um beyond the pins' span, as a placement region that holds the wrapper's
capture registers. The capture register then stands within 90 um of its pin (18 um at most in the
frozen layout), which keeps each dout net well under 22 fF of wire.

Pins and power
~~~~~~~~~~~~~~

The functional buses are on the west edge (met3) and APB, clocks, resets, interrupt and scan on the
north edge (met2), in the order of the interface specification, 40 um from the corners and with a
4 um gap between groups.

The grid has met1 rails under the rows, met4 straps (1.6 um wide, 54.4 um pitch) running north to
south and met5 straps (1.6 um wide, 27.2 um pitch) running east to west over the macros, which they
join at the macros' met4 rings. The met5 straps run to the west and east edges, where the chip grid
joins them, and the IR-drop check feeds the grid at exactly those ends (116 straps a rail). Signals
route on met1 to met5.

Placed density
~~~~~~~~~~~~~~

Placed density must be spread evenly over the free area. No 300 um tile of placeable area may hold
more than 10 points above the placed average, and global routing must leave no edge over its full
capacity. The fault this guards against is a band packed far above its neighbours while the
channels stay nearly empty.

We first set an absolute 60% for every tile. That bound cannot be met on this die. Utilization
starts at 56%, and placement adds about 0.22 mm2 of buffers and inverters (17% of the scan
netlist's 1.265 mm2) on the long wires of a 2.1 mm wide die dominated by macros, so the average
over the free area alone is 56% x 1.17, about 66 to 67%. An even spread of that average, with
room for the tiles beside the macros' read ports, is what the rule asks for.

Tiles start at the die origin, and a tile counts only where at least a quarter of it is placeable.
The frozen placement averages 66.3%, and its densest tile (the band's north end) reads 70.2%, 3.9
points above the average (``check-floorplan`` at commit 9169f24). The floorplan check measures
the spread, and the flow check reads the global routes' overflow.

Release 1.1 on the updated kit
------------------------------

Release 1.1 builds the same RTL again with the kit update applied from synthesis on, and with a
clock tree designed from the floorplan. The kit-update ECO of release 1.0 patched a tree and a
netlist built for the old kit. It reaches the registers 7.07 to 8.96 ns after the pin's edge at
ss, with 1.14 ns of skew, 2,190 tree cells and 1,831 hold buffers. Release 1.1 aims to take that
latency, skew and power back, and once it signs off its layout replaces the ECO layout as the one
to integrate. It is built by ``make native`` into a separate folder and shares no stage output
with the frozen and ECO builds, which keep their DEF digests.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These stay as in release 1.0:

- the RTL as frozen at commit 8b88e62, the constraint files and both modes
- the outline, the pins with their shapes and order, and the macro placement and orientation
- the power grid and the eight scan chains

Sign-off's [frozen] table starts from the frozen final DEF and keeps ports, pins, pin order and
outline. Logic is not kept, because synthesis runs again.

These change:

- Every banned cell and the clkdlybuf4s family are dont-use in synthesis, scan insertion,
  placement, the clock tree and every repair, so that no stage's netlist holds a banned instance.
  o21ai_0 is barred as well, because its next size, o21ai_1, has the same area.
- Every stage estimates or extracts with the scaled rules. That covers the layer RC and pattern
  rules of the flow, the min, nom and max rules of sign-off's corners, the project's scripts and
  the hand-off SPEF.
- The clock tree is the one described below.
- The clock insertion at the ports moves, and every port budget counts from it. Release 1.1 is
  therefore an interface-timing change for the chip, whose tree must be balanced again against
  the insertion that the integration notes and the hand-off Liberty give at each corner.

Standard-cell area is bounded by the ECO layout's 1,564,250 um2, and power by 185.0 mW on the
bench workload at tt. We do not push area below that. Upsizing the weak drivers costs more than
the buffers that placement puts behind them, and the netlist must stay within the floorplan check's
57% on the fixed outline.

Clock tree of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section and the two after it describe the tree of the first native build (commit 356265d).
The second build replaces its distribution, as the section on the second build below describes.
The tree above the leaves is built by script from the floorplan and the placed registers, and the
clock-tree builder makes only the leaf trees.

- Regions. The placed clock pins are sorted into the logic band west of the macros, the free rows
  south and north of the macro stack, and the two macro columns with their channels. The band is
  cut by count into twelve regions along its length, the south row into four and the north row
  into two, each time at the median along the longer side. A macro column is cut wherever two
  clock pins in order of height lie more than 100 um apart, so that each capture strip with the
  macro pins beside it forms a region. The native placement gives 32 regions: twelve in the band,
  four and two in the south and north rows, and seven in each column.
- Trunk. The root clkbuf_8 stands at the ``clk`` pin on the north edge, at (416, 3,183) um. The
  trunk of clkbuf_8 runs on met4 and met5 to the centroid of every register, about (458, 1,430) um.
- Distribution. At the centroid one clkbuf_8 serves each quadrant of regions, and from it one
  buffered run goes to each tap of the quadrant, so that every tap is reached along a monotone
  path. A run starts with its own clkbuf_8 at the centroid and has a clkbuf_8 repeater wherever
  600 um of wire have passed since the last cell. Runs keep the clock layers of the other clock
  nets (met3 up): held to met4 and met5 between the grid's straps, they read a third more
  capacitance in sign-off's extraction than in the router's.
- Taps. A clkbuf_8 at each region's centroid drives one clkbuf_4 for the region's free registers
  and a copy of every clock gate that has registers in the region. A copy stands at the centroid
  of its registers, or 50 um from the tap toward it where that is nearer, so the tap's own net stays
  short. The copies share their gate's enable and test enable, and sign-off's equivalence takes
  them as cloned gates. The re-encoder's gate gets one copy in each of the 16 regions that hold its
  registers, and every other gate one copy per region too, since even the smaller ones spread their
  registers over several regions: 53 copies of the twelve gates in all.
- Leaves. Below each copy and each free buffer the clock-tree builder makes the leaf tree, with
  clkbuf_4 and clkbuf_8, clusters of at most 24 sinks, an aim of 0.21 ns at the register pins at ss,
  a skew bound of 0.15 ns and a buffer at least every 500 um.
- Balance. The branches below the taps end at different times, because the taps lie at different
  distances and the leaf trees differ in depth. Each branch is timed at ss, and each one that ends
  early gets a chain of clkbuf_4 in front of its first cell, one for each 0.2 ns by which it is
  early, so that all end near the latest. This is done on the placement's estimate after the leaf
  trees, and again on the global routes before their repair.

A leaf clkbuf_8 takes at most about 80 fF of clock pins and scaled wire. At 80 fF the tt Liberty
gives it 148 ps of output slew, under the 150 ps aim, and the ss Liberty 0.232 ns.

We first cut the registers into eight regions at their medians and fed them by a three-level
H-tree, as the architecture planned. Median cuts over a die whose registers sit in a narrow band,
a south row and sparse capture strips gave regions up to 1.9 mm across, whose leaf trees took 4 to
6 ns, and branch points at count-weighted centroids sent the clock out and back. The regions above
follow the floorplan instead, and the distribution reaches each tap along the shortest way.

Repeater spacing
~~~~~~~~~~~~~~~~

Repeater spacing on the trunk and the H-tree is set by the slew at ss. A clkbuf_8 driving met4
into the next clkbuf_8, in steady state:

==========  =================  ===================
met4 (um)   Stage delay (ns)   Far-end slew (ns)
==========  =================  ===================
400         0.391              0.198
600         0.486              0.278
750         0.557              0.338
900         0.627              0.395
==========  =================  ===================

The first native layout placed repeaters 750 um apart, the longest wire whose far-end slew stays
under 0.35 ns at ss on this estimate. Routed, those runs read up to 0.61 ns at ss, over the SDC's
0.5 ns, because the router takes the runs' ends down to the cells' pins and the antenna repair
loads them. Repeaters now stand at most 600 um apart, 0.278 ns on the estimate.

Insertion estimate
~~~~~~~~~~~~~~~~~~

The latest branch is the one to the re-encoder registers at the south-east end of the south row
(region south_3, tap at about (1,952, 124) um). Its way from the pin is 1,795 um of trunk and a run
of 2,800 um from the centroid, 4.6 mm in all, the longest of the die: every tree on this floorplan
pays it. The figures come from the ss Liberty (ss_100C_1v60) with the scaled met4 values (0.157
ohm and 0.160 fF a micron), timed in OpenSTA with each wire as ten RC segments.

===============  ==============================  =========  ============
Level            Cells and load                  Stage      Arrival
                                                 (ns)       (ns)
===============  ==============================  =========  ============
Root             port and clkbuf_8, 598 um       0.413      0.413
Trunk            2 clkbuf_8, 598 um each         0.972      1.385
Quadrant         clkbuf_8 into the run buffers   0.300      1.685
Run              5 clkbuf_8, 560 um each         2.350      4.035
Tap              clkbuf_8 into the gate copy     0.300      4.335
Gate copy        sdlclkp_4, 60 fF                0.491      4.826
Leaf levels      3 clkbuf_8, 80 fF each          1.311      6.137
Late derate      5% on every cell and wire       0.307      6.444
===============  ==============================  =========  ============

The aim of at most 6.0 ns of clk insertion at ss (latest late arrival) is therefore out of reach by
about 0.4 ns for this branch on the estimate alone, and every other branch is balanced to it. The
placement's estimate of the built tree gave 6.44 ns for the same branch. At tt the stages take about
0.56 times as long.

A gate copy at 60 fF takes 0.499 ns from CLK to GCLK at ss (0.10 ns at CLK), with 0.303 ns of
output slew. A clkbuf_4 at the same load takes 0.415 ns, which is why the free registers of a
region start behind a clkbuf_4.

==============================  ============  ==========  =======================
Figure, at the scaled rules     Aim           ECO layout  Native layout (356265d)
==============================  ============  ==========  =======================
clk insertion at ss, latest     6.0 ns        8.96 ns     8.41 ns
Skew over all registers at ss   0.5 ns        1.14 ns     1.13 ns
Skew over port registers at ss  0.35 ns       0.43 ns     0.97 ns
Clock-pin slew at tt            under 150 ps  143.8 ps    147.4 ps
==============================  ============  ==========  =======================

Insertion and skew are the project's own figures, from its clock-tree report, and the ECO
layout's insertion and skew are the floor that the native layout must beat. The native layout
misses the aims, and its run record gives the causes and the three attempts. The slew aim at the
register pins at ss is 0.21 ns, since 0.24 ns read 155 ps at tt in sign-off.

Release 1.1, second build
-------------------------

The first native build kept the updated kit at every stage, the interface and the floorplan, and
passed slack, hold, scan, equivalence and the floorplan checks at the scaled rules. It missed
sign-off on four items: standard-cell area (1,590,628 against 1,564,250 um2), power (192.9 against
185.0 mW, of which the clock 24.3 mW), one port register's skew (0.546 against 0.5 ns) and one data
pin's slew (0.5215 against 0.5 ns). Its padded tree reached the registers 6.59 to 8.41 ns after the
pin's edge at ss. The second build keeps the kit set-up, synthesis, floorplan, pins, macros, grid,
scan chains, gate copies by region and leaf sizing from the tt slew. It replaces the distribution
above the leaves and recovers area on the routed layout, and each change rests on a cause traced
on the first build's layout.

Causes traced on the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock-run capacitance. Sign-off's extraction reads the tree's runs 10% above the router's, not a
  third (12,077 against 10,950 fF over 140 runs, trunk 424 against 386 fF). Two thirds of the
  difference is coupling to the power grid, which sign-off's extractor credits with 8.9% of the
  runs' capacitance and the router's with 3.0%. The rest sits on met3 and was not traced further.
  The third came from comparing with the route stage's pattern-rule extraction, which reads the
  runs 21% low at the median. The runs keep the ordinary clock layers, the route stage now reports
  on the max rules, and the global-route estimate, which reads the runs 10% above sign-off, judges
  the balance.
- The slew at ``rebuffer39986/A``. The routed ECO's own extraction read it at 0.496 ns, inside the
  limit but over the 0.45 ns that its 10% margin asks for. Repair had warned that it could not meet
  the margin on that wire (a buf_12 already), and the rounds ended because they count only misses
  of the limit itself. Sign-off read 3.2% more capacitance on the net and 0.5215 ns at the pin.
  Over the 5,635 pins above 0.3 ns, sign-off's slew over the ECO's is 0.990 at the median, 1.064 at
  the 90th percentile, 1.143 at the 99th and 1.335 at most, and 1.089 at the median on the clock
  runs. The routed ECO now ends with a slew guard that holds the margin itself (below), and its
  clock touch-up works to 0.40 ns.
- The hand-off model's ``pclk`` path. The model counts no driver at its pin, by design, while the
  measured arrivals carry the buf_4 of the functional constraints driving 103 fF of pin wire to a
  root buffer 496 um away. That adds 0.33 ns of driver delay and 0.19 ns of slower edge at ss.
  ``pclk`` now gets a clkbuf_8 at its pin, as ``clk`` has, and the comparison places each model
  behind the same driving cell before it reads the model's table.
- The placement's wire estimate. Over the 59,796 nets that placement buffered, sign-off's
  extraction is above the estimate, not below it: total capacitance 1.042 times at the median and
  1.228 times at the 90th percentile, wire capacitance 1.113 and 1.381 times. The routed length is
  within 0.5% of the Steiner length at the median, so the gap is capacitance a micron (0.216 fF
  routed against the estimate's 0.193). An estimate at the 90th percentile of the nets over 100 um
  needs 0.29 fF a micron, and placing the native netlist with it added 122,972 um2 at placement.
  That value is not taken. The placement keeps the kit's scaled layer values, and the routed
  repair and recovery work on the extraction.

Distribution
~~~~~~~~~~~~

``native/clock_tree.tcl`` builds the distribution from the placed registers, the macros and the
channels, which it finds by query. Every tap is reached through the same number and kind of
buffers, with the same stage length level by level.

- Regions. The band is cut by count into 24 regions of about 850 registers, the south row into
  four and the north row into two. In each macro column, each capture strip forms a region.
- Routes. Distances are counted on a 10 um grid of the places clear of the SRAMs, so that a run
  follows the channels. A run is a number of stages of one length, each an L between free places.
  A run shorter than its level's length zigzags: each next buffer stands on the ring at the stage
  length around the last one, nearest its share of the remaining route.
- Hubs and feed. The taps are grouped around five hubs by k-means on the routed distance, each hub
  at the free place with the least distance to its furthest tap, and the grouping whose longest
  run from hub to tap is shortest is kept. The trunk ends at the feed, the free place with the
  least route from the pin through it to the furthest hub.
- Levels. The trunk runs from a clkbuf_8 at the pin to the feed. At the feed one run starts for
  each hub, and at each hub one run for each of its taps, every run with its own clkbuf_8 at its
  start. Every run of a level takes the stage count that the level's longest run needs at 600 um,
  and that stage length. The last buffer of a tap's run is the tap.
- Branches. A tap drives one clkbuf_4 for its region's free registers and a copy of each gate that
  holds at least 200 registers in the region. A gate's smaller groups join its nearest copy within
  600 um, or get a copy that the gate's other small groups within reach join.
- Leaves. Below each copy and free buffer the clock-tree builder makes the leaf tree as in the
  first build (clkbuf_4 and clkbuf_8, 24 sinks, 0.21 ns at ss, 0.15 ns of skew).
- Levels in the small trees. A branch that ends 0.4 ns or more before the latest gets one more
  level at the top of its leaf tree: the loads of its first buffer are split in two by place, each
  half behind a clkbuf_8 at its centroid, and a branch that has such a level already grows it as a
  tree, never as a chain. This runs in up to four passes on the placement's estimate and again on
  the global routes.
- Trim. A branch still early by more than 0.1 ns gets one buffer in front of its first cell,
  clkbuf_1, 2, 4 or 8, whichever brings it nearest the latest. A branch never has more than one,
  and no chain of padding is built.
- ``pclk`` keeps the builder's small tree behind a clkbuf_8 at its pin.

Insertion estimate
~~~~~~~~~~~~~~~~~~

``make native-tree-estimate`` estimates two distributions level by level on the placed registers,
with the first build's routed stages at ss and the late derate (0.27 ns and 2.4 ps a femtofarad
of load for a clkbuf_8, 0.23 fF a micron of routed clock wire), the branch points' loads, the
routes around the macros, and 1.9 ns from a gate copy's input to the latest register of an
850-register leaf tree, to which every branch is balanced. Power counts the distribution's wire
at 0.324 mW a picofarad and 10.5 uW a cell at tt, from the first build's instance table.

=================  ==============================  =============  =============
Level              Hubs (A)                        A, arrival     B, arrival
                                                   (ns)           (ns)
=================  ==============================  =============  =============
Trunk              4 clkbuf_8, 2,150 um (B 1,810)  2.590          2.402
Feed               into 5 runs (B 2 spine runs)    2.967          2.715
Runs               3 stages, 1,680 um to the hubs  4.735          6.492
                   (B 8 stages, 2,780 um)
Hub                into up to 13 runs              5.283          -
Runs to the taps   2 stages, 900 um                6.340          -
Tap                into the gate copies            6.704          6.856
Copy and leaves    850-register leaf tree          8.604          8.756
=================  ==============================  =============  =============

Topology A is the hub tree above. Topology B is a spine along the band's east edge, fed at the
height that makes the longest way from the feed shortest, with a rib from the spine to each tap,
every rib as long as the longest way leaves it. A reaches the registers at 8.60 ns with 48.4 mm of
distribution wire in 151 cells, 5.19 mW. B reaches them at 8.76 ns with 84.3 mm in 207 cells, 8.46
mW, because most ribs fold to reach near taps over the longest way. We build A. Both miss the aim
of 7.5 ns: the way from the pin to the south-east taps is 4.6 mm, eight or nine stages of 0.55 to
0.6 ns, and a leaf tree of 850 registers takes 1.9 ns. Leaf trees of about 200 registers would
take about 1.3 ns, at about 100 taps and twice the distribution's wire and power.

Power budget
~~~~~~~~~~~~

From sign-off's instance table of the first build (bench workload at tt), summed by class:

==========================  ========  =============  =================================
Class                       Cells     First build    Second build, estimate
                                      (mW)           (mW)
==========================  ========  =============  =================================
Leaf trees                  1,946     13.68          13.68
Gate copies                 53        0.40           0.40
Distribution                166       5.48           5.19
Padding                     819       4.72           0
Levels and trims            0         0              2.5 (about 350 clkbuf_8 at 7 uW)
Clock                                 24.27          21.8
Registers                   24,445    26.77          26.77
Placement buffers           38,696    6.29           6.0 (recovery)
Hold and later repair       9,204     0.92           0.92
Other logic                 61,435    3.53           3.5
SRAMs (table and fixed)     12        131.11         131.11
Total                                 192.88         190.1
==========================  ========  =============  =================================

The budget does not close: 190 mW against 185.0. The leaf trees carry every register's clock pin
and draw 13.7 mW alone, a matched distribution to taps 4.6 mm from the pin draws about 5 mW, and
the levels that bring the small trees to the large ones' delay cost about 2.5 mW. Closing 185.0
would need the clock at about 16.4 mW. We expect a miss of about 5 mW and record it.

Area budget
~~~~~~~~~~~

Each lever's yield, measured on the first build's layout (runs/native2.rst):

=========================================  =================================================
Lever                                      Measured yield
=========================================  =================================================
Padding taken out                          -6,148 um2
Levels and trims in its place              about +5,000 um2 (350 clkbuf_8, 70 small cells)
Placement wire estimate at 0.29 fF/um      +122,972 um2 at placement, not taken
Routed recovery (sizing down, removing     -82,443 um2 before the rounds that restore the
buffers), 0.3 ns of setup margin           slew margin
=========================================  =================================================

With the routed recovery the budget closes: about 1.51 to 1.53 mm2 against 1,564,250 um2, if the
rounds after it give back under half of what it takes.

Clock-gating checks
~~~~~~~~~~~~~~~~~~~

A copy's enable is launched by registers whose clock arrives one balanced leaf tree after the
copy's own clock, 1.4 to 1.9 ns at ss, and the two share the distribution only down to their
common run. The enable path may therefore take the period less the uncertainty (9.7 ns), less the
copy's setup (about 0.2 ns), less that leaf delay, less the late and early derates on the arms the
two do not share (5% of about 4 ns each way). That is about 7.2 ns for the clock-to-output, the
logic and the wire to the farthest copy, against about 3 ns for the re-encoder's enable over
1.9 mm. Balanced leaves raise the copies' clock in the small regions, which gave the first build's
worst end, so no launching register needs its clock from the copy's tap.

Release 1.1, closed without release
-----------------------------------

The second build (commit 1f0daf1, runs/native2.rst) passed 29 sign-off checks and every project
script except the clock-tree report. It missed the power goal (195.0 against 185.0 mW) and the
tree's aims (8.49 ns latest arrival at ss against 7.5 ns, 1.30 ns of skew against 0.5 ns), each
after three attempts. Those items stay in signoff/pending, the native build stays buildable and
unreleased, and no further attempt is planned on this floorplan. The south-east registers lie
4.6 mm of wire from the north-west ``clk`` pin, and the leaf trees alone draw 12.8 mW. Moving the
pin would be an interface change.

Release 1.2: spare cells and a metal revision
---------------------------------------------

The ECO layout, the layout to integrate until this release, has no spare cells, so a change of
function after its masks would need every layer again. Release 1.2 puts spare cells into the ECO layout's base
layers (the spare base) and then takes one change of function on them in metal and via layers
alone (the metal revision). The change adds the FRAME_START event, EVENTS bit 8, and its enable,
IRQ_EN bit 8, as given in the interface specification (doc/interface.rst, section "Frame start
and map changes"). The RTL holds it behind the define ``CMP_FRAME_EVENT``, which
``design_metal.json`` sets for the sources and the bench. ``design.json`` stays release 1.0's
design, and synthesis without the define gives release 1.0's netlist bit for bit (sha256
2c8da6a5 at commit 5ca7c04).

Both steps start from databases that ``make kit-eco`` rebuilds, and neither changes the pins,
their order and shapes, the outline, the grid or any existing cell's place and size.

Gate-level mapping of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After synthesis only registers and ports keep their RTL names, so the mapping finds the nets that
it needs by tracing from named registers, and rebuilds the rest from the bridge's registered
address and data bits. ``metal/plan.py`` holds the mapping gate by gate, and its tracer stops
with a failure when a cone does not have the structure that it expects.

================================  ===================================================================
Existing net                      Found by
================================  ===================================================================
IRQ_EN write strobe               the o22a that loads IRQ_EN bit 0, the input beside its own Q
EVENTS clear strobe (inverted)    the o21ai that keeps EVENTS bit 0, the input that is not write data
old ``irq`` and read-data bit 8   the nets on the D pins of ``u_regs.irq_q`` and ``u_regs.rdata_q[8]``
``grid_wait_q[3]`` inverted       an odd-parity copy of the register's Q through buffers and inverters
write data bit 8, address 11:2    even-parity copies of ``u_apb_bridge.bus_wdata_q[8]`` and
                                  ``bus_addr_q``
``pix_valid``, ``pix_sof``,       even-parity copies of the pixel input registers and
DISP_EN                           ``u_regs.disp_en_q``
================================  ===================================================================

The change then takes 25 gates and two registers:

- FRAME_START: the frame start (and2 and nand2), the kept value (inv of write data, o21ai with the
  clear strobe) and the set that wins (nand2), into a new register.
- IRQ_EN bit 8: one mux2 on the write strobe, into a new register.
- ``irq``: the old D net inverted, nand2 of FRAME_START and its enable, nand2 of the two.
- Read data bit 8: address bits 11:4 all zero (four nor2, two nand2, or2, inv), the mux2 that
  selects FRAME_START at 0x008 and the enable at 0x00C on address bit 2, two and2 for address
  bit 3 and no grid word in flight, and the old D net joined by inv and two nand2.
- A buf_4 behind each new register, since their loads stand in other islands.

By kind that is eight nand2, four nor2, four inv, three and2, two mux2, two buf_4, one or2 and
one o21ai. A first mapping took 22 gates, with five nor2 in the address decode and no buffers. Its
fifth nor2 found no room in the decode's island and drove 164 um, its o21ai 103 um, and the new
registers 213 and 230 um, each over its reach (below). The decode now ends in or2 and inv, and each
register drives a buf_4 (``make metal-plan``, build/metal/plan.log).

Slew reach
~~~~~~~~~~

A spare gate drives wire to existing cells, and slew, not delay, sets how far it can reach. The
table gives the wire length at which a kind's output slew at an sdfrtp_1 D pin reaches 0.45 ns
(10% under the 0.5 ns limit) at ss with the kit update's scaled layer values (``make
spare-reach``, spare/reach.py). Met2 reaches about 1.5 times further, because its scaled
capacitance is 0.153 fF/um against met3's 0.241, so the met3 column is the one we plan with.

==========================  =============  =============  ====================
Kind                        met3 (um)      met2 (um)      at 150 um of met2
==========================  =============  =============  ====================
nor2_2, a21oi_2, o21ai_2    81 to 93       131 to 149     0.45 to 0.50 ns slew
xnor2_2                     73             120            0.53 ns slew
sdfrtp_1 (Q)                133            210            0.34 ns slew
nand2_2, and2_2, or2_2,     216 to 225     340 to 354     0.21 to 0.23 ns slew
mux2_2
inv_2                       252            399            0.19 ns slew
buf_4                       421            655            0.13 ns slew
==========================  =============  =============  ====================

A nor2, aoi or oai therefore feeds only gates of its own island, a nand2, inv or mux2 can cross to
the next island, and a buf_4 carries a signal across two. The fixed ends of this change (pixel
input registers, bridge, register file, ``irq``) lie 0.1 to 0.5 mm apart.

Islands
~~~~~~~

An island holds, by the mapping: four each of nand2_2, nor2_2 and inv_2, two each of and2_2,
or2_2, a21oi_2, o21ai_2, mux2_2 and buf_4, one xnor2_2, one sdfrtp_1 (the registers' own scan
flop), two diode_2 for the antennas of new nets and two conb_1 ties, 30 cells. The change above
fits in four islands with room to spare.

- Pitch: 170 um over the core, so that every point is within 120 um of a grid island, inside a
  nand2's or inv's reach of a buffer or gate.
- Dense islands: 13 more, at the k-means centres of the APB bridge (2), the register file (4),
  ``irq`` (1), the pixel input registers (2), the display control state machine, the re-encoder's
  phase registers, the sense buffer's state and the AXI master's outstanding counters (1 each).
  Each holds a second scan flop, and a grid island within 100 um of one is dropped.
- Placement: ``spare/islands.py`` finds runs of fill cells in the rows by query and puts each cell
  at the free place nearest the island's centre, within 60 um across and 30 um up and down (twice
  that for a dense island), the widest first. A conb_1 keeps one free site on each side. Only fill
  is taken off, and the stage fills the rest of each run again. Fill inside the macros' keep-out
  rings is not used, since only buffers and clock cells may stand there.
- An island needs a chain neighbour for its flop that keeps the limits below. Islands in the
  channels between macro columns and on the east strip have none and are left out.

The spare base holds 99 islands (13 dense), 2,983 cells and 22,703 um2 of cell area, 3.2% of the
synthesized netlist's 92,934 cells and 2.2% of the 134,564 placed instances (``make spare``,
build/spare/islands.log).

Spare flops, chains and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 112 spare flops are scan flops, so they must be on the chains for the scan flush and the
floorplan check. Each goes into a chain just ahead of an existing flop B: it takes B's scan input
net, drives B's scan input, and sits on B's clock leaf and scan-enable net, with its data held low
and its reset held inactive by the island's tie. The link into the spare repeats the old link into
B on the same leaf, and the spare's own link to B is one clock-to-output on that leaf, so shift
hold is as before. B is never a chain's first flop or a synchronizer's stage. The spare adds wire
to B's scan source and scan-enable nets and drives B's scan input, so these limits hold at ss:

- the spare within 90 um (Manhattan) of B and of B's scan source, inside the scan flop's reach of
  133 um on met3 with room for detours
- B's scan source a register or a buffer of drive 2 or more, at most 0.3 ns of slew before, and
  with 0.4 ns of setup slack for the added wire
- B's scan-enable net at most 0.35 ns of slew before

A first spare base without the last two limits read 24 pins over 0.5 ns at ss in sign-off, worst
0.87 ns on a hold buffer (clkbuf_1) that drove a spare's scan input (runs/release_1_2.rst). No
chain takes more than 1% more flops, so the chains stay within 2% of each other (3,062 to 3,085
flops).

Among the B within reach, the script takes the leaf with the least workload activity whose
clock-pin slew at tt stays at most 140 ps after the spare, one spare a leaf. The worst leaf of the
ECO layout reads 143.8 ps against sign-off's 150 ps, about 1.6 ps a fF on average. The estimate
takes 3 ps a fF and 0.25 fF a um from the spare to the leaf's nearest sink, because a first spare
base planned with 1.6 ps a fF and 145 ps read 160 ps on one leaf in sign-off, 35 ps over its value
before where 16 ps was expected (runs/release_1_2.rst). Leaf activity is the toggle
rate of the leaf's clock gate or clock port in the ECO layout's bench workload
(spare/clock_activity.csv). The register file's and the bridge's islands take only leaves of the
register file or of the ungated clocks, because a fix there needs that clock.

A flop on a running leaf takes about 5.5 uW at tt (0.048 pJ of clock-pin energy a cycle and its
2.44 fF pin at 100 MHz). The locked bound of 187.0 mW leaves 0.88 mW over the ECO layout's
186.12 mW. The 112 flops sit on leaves whose summed activity is 34.3 running leaves, about
0.19 mW, and the gates' leakage and the ties' wire add little, so we expect the spare base near
186.3 mW.

Antennas
~~~~~~~~

The router's antenna repair inserts diodes and places them, which a metal-only change cannot do.
New nets end on small gates (sdfrtp_1 D 0.144 um2), so a gate-side piece of about 82 um of met2 or
36 um of met3 breaks the ratio of 400. The metal stage checks antennas after routing, connects a
free diode_2 of the island nearest each violating gate to its net, and routes that net again, up
to three rounds, with no insertion, placement or fill command.

Metal revision
~~~~~~~~~~~~~~

``metal/plan.py`` places the registers first, on the two spare flops of the island nearest EVENTS
bit 0 whose leaves clock the register file, so that they keep their clock and chain. Each takes
the reset net of the nearest register file flop. It then places the gates from the loads back,
each on the free spare of its kind that keeps its output wire within the kind's reach and its
inputs shortest. Every existing input joins the copy of its net nearest the gate. ``metal/metal.tcl``
takes each pin off its tie net and onto its new net, and routes only the changed nets with the
scaled rules. Sign-off's [frozen] table holds the base layers, ports, pins, pin order and outline
against the spare base, with no exception, and files.synth is the RTL with the define synthesized
again with the flow's settings.

Release
~~~~~~~

Release 1.2 is commit 5cbc67b. From a clean clone of it, ``make signoff`` rebuilt both layouts with
the recorded digests and ran ``signoff run --release`` on the spare base and the metal revision,
and the project's scripts passed on both (runs/release_1_2.rst). The metal revision therefore
replaces the ECO layout as the layout to integrate.

Rebuilt metal revision
~~~~~~~~~~~~~~~~~~~~~~

A re-encoder burst is counted when the re-encoder raises its request, and the AXI master takes it
only once the master's own address register is free and, for a write, no fetch of the same 128 B
is in flight. So a request can wait for tens to hundreds of cycles. The re-encoder withdraws a
request that the master has not taken when its job stops, and uncounts it, and raises none in the
cycle that the stop arrives. While a request waits, its base is taken again from MAP_BASE every
cycle, as the fetcher's is. This is what Abort and disable and the interface's MAP_BASE rule
require. It sits behind the define ``CMP_RENC_WITHDRAW``, which ``design_metal.json`` and
``design_fast.json`` set. ``design.json`` keeps release 1.0's design, so the frozen block, the ECO
layout, the native build and the spare base keep the old behaviour, in which a request waiting at
a stop still goes out after it with the base that it had when raised.

The change adds 388 synthesized cells, against the frame event's 25 gates, and changes the load
enables of 44 address registers, so the metal revision is built again by a new run rather than on
spares.
``make metal`` synthesizes the RTL of ``design_metal.json`` with the frozen flow's settings, runs the
frozen block's flow and then the kit-update ECO on its routed database, in ``build/metal/``. A
last scripted stage swaps the last two flops of a scan chain that the stitcher ended on a register
loaded from a tie cell, since placement's repair can feed such a register through a buffer that
the stitcher takes for logic. Its checks are the ECO layout's scripts on the final layout, and
sign-off's [frozen] table holds the ECO's rules against the revision's own routed layout, with the
reordered chain end as its one exception. The rebuilt revision has no spare islands. The
spare base, the metal change and their scripts (``spare/``, ``metal/plan.py``, ``metal/metal.tcl``,
``metal/paths.py`` and ``signoff/bormio_cmp_spare.toml``) stay in the tree outside the build, and
run at commit f13b675, where ``make spare`` and ``make metal`` build release 1.2's two layouts.

Release 1.3: a 111 MHz speed grade
----------------------------------

The same timing controller also drives a 90 Hz variant of the panel. At 1920x1080 and 90 Hz with
reduced blanking (2,000 clocks a line, about 1,127 lines a frame) each 960-column half takes
about 101.4 Mpixel/s, over the 100 MHz block's one pixel a cycle. Release 1.3 is a second speed
grade of the block with ``clk`` at 9.0 ns (111.1 MHz), 9.6% over that rate. It is a new layout on
the updated kit from synthesis on, in the same slot of the controller. The metal revision of
release 1.2 stays the layout to integrate for the 60 Hz product, and every earlier build stays as
it is.

The grade is built from ``design_fast.json``, which sets ``CMP_FRAME_EVENT`` and
``CMP_FAST_GRADE``. ``make fast`` builds it in ``build/fast/`` and ``make fast-handoff`` writes its
views. Its functional constraints (``constraints/fast/``) are release 1.2's with the 9.0 ns
period. Sign-off reads ``signoff/bormio_cmp_fast.toml``.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

- Function: the metal revision's, FRAME_START included, cycle for cycle at the ports and
  registers. The interface leaves the timing of the re-encoder's reads and write-backs free, and
  the grade may use that freedom, but this build does not (below).
- 12 cycles of display latency and one pixel a cycle, since the controller's sync and sensing
  timing are matched in cycles. K = 3, and the re-encoder takes one block every 3 cycles.
- ID, which reads the same as on every release.
- The bench of release 1.2, which judges the grade's design file unchanged. A check that the grade
  fails stays in as a listed miss.
- The slot: outline, pins, their order and shapes, the clock pins' places, and the power grid with
  its met5 strap ends on the east and west edges (1.6 um wide at a 27.2 um pitch), which are the
  block's power pins where the chip grid joins it. Macro placement, regions and the clock tree may
  change where a report gives the reason.
- Every other target of the native build: 0.3 ns setup and 50 ps hold uncertainty, 5% OCV, hold
  at ff, APB at 50 MHz asynchronous, scan shift at 25 MHz, eight chains within 2%, signals on met1
  to met5 and the grid on met4 and met5, 3% static drop, no dlygate, dlymetal or drive-16 cell,
  and the scaled capacitance at every stage. The grade has no area or power goal.
- The port budgets in nanoseconds (pixel in 4.0, drive out 4.5, AXI 5.0 both ways, sense 4.0,
  APB 10.0, scan and interrupt 5.0 ns), because the hub's clock-to-output and wires do not shrink
  with this block's clock. Each port path therefore gives up the whole 1.0 ns, and a port path
  must start or end at a register by its pin. The crossing and reset bounds keep their 10.0 ns.

``make`` and ``make kit-eco`` keep their release digests, and ``design.json`` synthesizes to the same
netlist as before, since every change of the grade sits behind ``CMP_FAST_GRADE``.

Stage budget
~~~~~~~~~~~~

At ss with the scaled rules a scan flop's clock-to-output and setup take about 1.1 ns, the
uncertainty 0.3 ns and the late and early derates about 0.35 ns on a stage, which leaves about
7.2 ns of the 9.0 ns for logic and wire, against 8.0 ns at 10 ns. A stage holds at most four adder
levels, and three where its wires run over 1 mm. The SRAMs' half-cycle reads have 4.5 ns. They
kept about 3.6 ns of slack at 5.0 ns with the 10% derate on the macros' typical view, so they are
not the limit.

Growth budget
~~~~~~~~~~~~~

The floorplan check holds the synthesized scan netlist to 57% of the 2.264 mm2 that the macros and
their rings leave free. The trial synthesis of ``design_fast.json`` at 9.0 ns, before any RTL
change, fills 1.252 mm2, 55.3% (``make fast-synth``, the trial in runs/fast.rst). That leaves
about 38,500 um2 under 57%, about 1,460 scan flops of 26.3 um2, more than the 15,500 um2 that the
native netlist left, because the trial's netlist is 22,600 um2 smaller.

The cuts named for the re-encoder on the 100 MHz layouts were about 176 flops a candidate through
the inverse stage (528 for K = 3) and 224 across ``decoded`` to ``difference``, about 19,800 um2
before sizing. They would fit, but the trial's table (runs/fast.rst) shows no re-encoder class that
needs a cut once placement repairs to its gate. Its wire-bound classes are left to placement, and
the re-encoder keeps its stages.

The RTL changes that the trial's table asks for are in the display path, each at its narrowest
point:

===============================================  ==========================================  ======
Class (from, to)                                 Change                                      Flops
===============================================  ==========================================  ======
display control fraction to decode               each decoder registers its own fraction     +30
``h_product``                                    and grid cell, taken a stage earlier
display control grid cell to decode ``v_diff``                                               +10
grid reader weight to decode ``step_low``,       each decoder registers its own weight       +45
``step_high``
decode ``col_sign`` to ``residual``              column signs applied in stage 5, so stage   -12
                                                 6 is a plain three-term sum
decode ``v_left_5`` to ``base``                  rounding constant carried on v(i) in        +6
                                                 stage 5, so stage 6 is a two-term sum
===============================================  ==========================================  ======

That is 79 flops, about 2,100 um2, 5% of the headroom, and no stage is added. The selects are
registered on the free-running clock, so each copy holds exactly what the shared register held.

Clock tree
~~~~~~~~~~

The grade keeps the second native build's tree, built by ``native/clock_tree.tcl`` from the placed
registers: a trunk from a clkbuf_8 at the north-west ``clk`` pin, five hubs, taps by region, gate
copies by region and leaf trees of about 850 registers, with levels and one trim a branch bringing
the small trees to the large ones' delay. It is the only tree of the three native attempts that
met port skew (0.203 ns) and the clock-pin slew, and the 4.6 mm from the pin to the south-east
registers stays. Power has no bound in this grade, so its 8.7 mW of levels stays.

Its cost at 9.0 ns, estimated before it is built:

- Derate on the arms that launch and capture do not share: 5% late and early on each, about
  0.19 ns for two registers of one tap (1.9 ns of leaf tree each) and about 0.55 ns across hubs
  (5.6 ns each below the feed).
- Port paths: each budget counts from the register nearest the mean arrival, and a port register
  may sit up to the 0.5 ns of sign-off's spread from it.
- Clock-gating checks: an enable has the period less the uncertainty and the copy's setup, less
  the leaf tree of 1.4 to 1.9 ns and about 0.4 ns of derates, about 6.2 ns, against about 3 ns for
  the re-encoder's enable over 1.9 mm.

The native builds lost 0.41 to 0.46 ns of setup from placement to sign-off, so placement must leave
at least +0.45 ns with ideal clocks before the tree is built.

``make fast-tree-estimate`` gives the hub tree on the grade's placed registers: trunk 2.60 ns,
feed 2.98 ns, hubs 5.28 ns, taps 6.70 ns and the latest register at 8.60 ns at ss, with 48.2 mm of
distribution wire in 151 cells. The second native build measured 8.49 ns latest and 1.30 ns of
skew with the same construction on the same floorplan, so the estimate for the grade is 8.6 ns
latest and 1.3 ns skew at ss. Its clock power at 100 MHz was 27.4 mW, about 30.4 mW at 111.1 MHz.

The grade's clock-tree report (``make fast-clock-tree-report``) holds:

- sink clock-pin slew at most 0.5 ns at every corner, in both modes
- register clock-pin slew under 150 ps at tt
- each port register within 0.5 ns of the mean register arrival of ``clk``
- the latest register arrival and the skew of ``clk`` at ss within 0.3 ns of 8.6 and 1.3 ns

Release 1.1's aims of 7.5 ns and 0.5 ns are not targets of this grade, which misses them by
construction on this floorplan.

One change to the tree came from a sign-off report: the base grids' read-port clock pins hang from
early leaves of the channel region and arrived 2.2 ns before the fetcher and display-control
registers that drive their selects, so each takes two clkbuf_2 in a scripted stage on the routed
database (``make fast-fix``). Their read data keeps over 4.0 ns of setup slack and their inputs
over 0.56 ns of hold at ff.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Power has no locked bound. On the bench workload at tt it should be about 11% above a 100 MHz
layout with the same tree, so about 216 mW against the second native build's 195.0 mW, with the
clock near 30 mW. The static-drop check feeds the SRAMs at 6.7 mW a 512x32 macro and 4.5 mW a
256x32 macro, scaled with their access rate, and the metal revision read 0.297% at 6.0 and
4.0 mW, so the grade should read about 0.33% against 3%.

Function checks
~~~~~~~~~~~~~~~

The locked bench judges the grade's RTL, and routed equivalence proves its netlist against that
RTL, but neither compares the grade with the metal revision. Two checks do:

- ``make fast-preprocess`` preprocesses the fetcher, AXI master, registers, APB bridge, sense
  buffer, wrappers and top under both design files' defines, and requires the same text.
- ``make fast-lockstep`` runs both design files' RTL on one stimulus and compares every output and
  register every cycle while no re-encode job runs. While one runs it compares the drive outputs
  and the registers every cycle, the job's own status bits and events in order of value, and the
  AXI transactions in order and content. The stimulus places MAP_BASE writes on both sides of
  each row of the interface's map-change table.

Each has a negative case that must fail: a fetcher changed under ``CMP_FAST_GRADE``, and a fetch
schedule one edge late.
