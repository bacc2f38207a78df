Integration notes
=================

Bormio-CMP is one hard block, ``bormio_cmp``, placed once for each 960-column half of the panel.
Its west edge abuts the timing controller's pixel hub, and its north edge carries APB, clocks,
resets, the interrupt and scan. These notes list what the chip around it must provide. Ports and
registers are in the interface specification (doc/interface.rst).

Clocks and resets
-----------------

- ``clk`` is 100 MHz and ``pclk`` 50 MHz, asynchronous to each other. In scan shift both run at
  25 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` is low in functional use.
- ``rst_n`` must be asserted together with the reset of the DRAM controller's port that the AXI4
  master uses, because AXI4 has no way to abandon a burst.
- ``rst_n`` must also reset the sensing front end's link, so that no value of an old strip is
  left waiting for the next job.
- Each reset must stay asserted for at least 4 ``pclk`` and 8 ``clk`` periods (80 ns with the
  functional clocks). Both may be asserted asynchronously. They are released inside the block
  through two-flop synchronizers.

Software
--------

- The base-grid SRAMs and the map bases are not initialised by a reset. Software writes all 256
  words of both grids and the six map bases before it first sets CTRL.DISP_EN or arms a job, and
  writes the map bases again after ``rst_n``.
- ``rst_n`` clears both enables. Compensation resumes only when software sets CTRL.DISP_EN again.
- Base-grid writes are refused (PSLVERR) unless STATUS.DISP_IDLE and STATUS.RENC_IDLE are both set.
- After CMD.ABORT the sense link is drained through the aborted strip's ``sns_last``. If the
  front end's measurement was never started, software ends the drain with CMD.DRAIN_END.

Clock trees
-----------

Both clock pins are on the north edge, and each clock is balanced over its own tree inside the
block. The chip's clock tree must deliver ``clk`` and ``pclk`` to the pins with the block's insertion
taken into account, since the port budgets below count from the mean arrival at the block's
registers, not from the pin. The chip therefore balances its own registers that talk to the block
against the pin's arrival plus the block's mean insertion, and keeps the skew it adds to the
boundary within the 0.3 ns of setup uncertainty that the budgets already hold.

Insertion of the frozen layout in ns from the pin's edge, over the register clock pins, at each
corner with the kit's extraction rules (``make clock-tree-paths`` on the frozen layout, scripts of
commit f8ba49c). Mode ``shift`` gives the same figures, because the modes differ only in constants.
Port registers are those that capture an input or launch an output through logic alone (463 on
``clk``, 79 on ``pclk``). The model columns are the clock tree paths of the timing models that
``make handoff`` writes (zero input transition, no derate).

=====  ======  =====  =====  =====  ==========  ==========  ========  ============
Clock  Corner  Min    Mean   Max    Skew, all   Skew, port  Pin (fF)  Model min,
                                    registers   registers             max
=====  ======  =====  =====  =====  ==========  ==========  ========  ============
clk    ss      5.125  5.744  6.257  0.593       0.345       9.98      4.934, 5.389
clk    tt      2.840  3.169  3.455  0.317       0.180       9.76      2.749, 2.965
clk    ff      1.884  2.097  2.279  0.196       0.108       9.66      1.858, 1.999
pclk   ss      1.264  1.393  1.466  0.069       0.008       27.39     1.204, 1.258
pclk   tt      0.702  0.775  0.816  0.040       0.004       25.52     0.673, 0.704
pclk   ff      0.469  0.519  0.547  0.029       0.003       24.10     0.454, 0.476
=====  ======  =====  =====  =====  ==========  ==========  ========  ============

The ECO layout's trees, from ``make kit-eco-clock-tree-paths`` with the scaled rules (commit
042569f). The kit's weaker clock buffers and the padding that keeps the branches in their frozen
order put about 2.2 ns more on the ``clk`` insertion. The chip's tree must balance against these
figures when it integrates the ECO layout.

=====  ======  =====  =====  =====  ==========  ==========  ========  ============
Clock  Corner  Min    Mean   Max    Skew, all   Skew, port  Pin (fF)  Model min,
                                    registers   registers             max
=====  ======  =====  =====  =====  ==========  ==========  ========  ============
clk    ss      7.073  7.899  8.957  1.139       0.427       6.43      7.090, 8.175
clk    tt      3.853  4.257  4.874  0.616       0.255       6.20      3.806, 4.379
clk    ff      2.518  2.762  3.153  0.370       0.164       6.05      2.492, 2.839
pclk   ss      1.441  1.634  1.765  0.172       0.088       25.04     1.361, 1.527
pclk   tt      0.778  0.886  0.957  0.096       0.046       23.05     0.731, 0.822
pclk   ff      0.508  0.582  0.627  0.065       0.029       21.49     0.477, 0.539
=====  ======  =====  =====  =====  ==========  ==========  ========  ============

The native layout of release 1.1, second build, from ``make native-clock-tree-paths`` with the
scaled rules (commit ac39b7d). Its tree reaches every tap through the same buffers from the pin,
and its leaf trees are balanced by levels and one trim buffer a branch. The latest registers are
the band's, and the south-east taps lie 4.6 mm of wire from the pin. At ss its mean ``clk`` arrival
is 0.12 ns and its latest 0.47 ns earlier than the ECO layout's, and its port registers lie within
0.25 ns of their mean in sign-off. It is not signed off (see the README), so it is not the
layout to integrate. A chip that integrates the native layout must balance its tree again against these
figures, because every port budget counts from the mean arrival.

=====  ======  =====  =====  =====  ==========  ==========  ========  ============
Clock  Corner  Min    Mean   Max    Skew, all   Port        Pin (fF)  Model min,
                                    registers   spread                max
=====  ======  =====  =====  =====  ==========  ==========  ========  ============
clk    ss      6.500  7.779  8.489  1.304       0.494       8.48      5.752, 7.730
clk    tt      3.536  4.235  4.600  0.692       0.274       7.94      3.115, 4.128
clk    ff      2.298  2.750  2.984  0.444       0.187       7.60      2.037, 2.692
pclk   ss      1.595  1.817  1.920  0.157       0.141       8.00      1.648, 1.805
pclk   tt      0.861  0.990  1.044  0.093       0.084       7.50      0.877, 0.972
pclk   ff      0.560  0.650  0.687  0.068       0.062       7.22      0.570, 0.639
=====  ======  =====  =====  =====  ==========  ==========  ========  ============

Mode ``shift`` gives the same figures. The model columns place each timing model behind the driving
cell of the functional constraints and read its clock tree paths at that driver's slew, which is how
the chip's timer sees them. ``pclk`` now starts at a clkbuf_8 at its pin, so the pin sees 8 fF, and
the models' ``pclk`` paths fall inside the registers' spread at every corner. The first build's
models read 0.4 ns under the registers because its ``pclk`` pin drove 103 fF of wire to a root
buffer 496 um away, which the functional driving cell pays and a model at its pin does not.

The timing models (``bormio_cmp_CORNER.lib``) carry the trees as clock tree paths. Their figures are
in the run record of the clock tree (runs/clock_tree.rst). The insertion comes from the distance
between the north pin and the registers and from the re-encoder's clock gate, which stands in front
of 61% of the registers.

Timing at the boundary
----------------------

All budgets count from the mean clock arrival at the block's registers:

==============================  ================================
Interface                       Delay outside the block
==============================  ================================
Pixel in (``pix_*``)            4.0 ns input
Drive out (``drv_*``)           4.5 ns output
AXI4 (``axi_*``)                5.0 ns input and output
Sense (``sns_*``)               4.0 ns input and output
APB (``apb_*``, on ``pclk``)    10 ns input and output
Other ports                     5.0 ns (10 ns in shift mode)
==============================  ================================

Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs see 20 fF. Every input lands in a
register and every output leaves one, so no path runs through the block from port to port.

Physical view
-------------

- Signals use met1 to met5. The block's power grid is on met4 (vertical) and met5 (horizontal)
  over met1 rails, and is fed at the ends of its met5 straps on the block's edges, where the chip
  grid joins it.
- The SRAMs run from the block's ``vccd1`` and ``vssd1``.
- Pins follow the hub's order on the west edge, north to south: pixel, drive, AXI4, sense. Each
  bus is in ascending bit order with its controls first.

Hand-off views
--------------

The block exists as five layouts. The frozen block is the signed-off layout of the original kit. The
ECO layout takes the foundry's late kit update (no dlygate, dlymetal or drive-16 cell, and 12% more
wire capacitance on met1 to met3 and 8% on met4 and met5) by ECO on the frozen block, with the same
ports, pins, pin order, outline and logic. The native layout of release 1.1 builds the same RTL on
the updated kit from synthesis on, with the same ports, pins, pin order and outline and a new
clock insertion. The metal revision of release 1.2 and the 111 MHz grade of release 1.3 follow
below. The metal revision is the one to integrate, and every view but the frozen block's is
extracted with the scaled rules. ``make handoff`` collects the frozen block's views under
``build/handoff/``, ``make kit-eco-handoff`` the ECO layout's under ``build/handoff_kit_eco/`` and
``make native-handoff`` the native layout's under ``build/handoff_native/``, with the same names.
The native pin list equals release 1.0's byte for byte, which ``make native-handoff`` checks:

========================  ==================================================================
File                      Content
========================  ==================================================================
bormio_cmp.gds            layout, the SRAMs' own GDS merged in
bormio_cmp.v, .def        routed netlist (with scan) and layout
bormio_cmp.lef            abstract: pins and the obstructions of every layer in use
bormio_cmp_pins.csv       every signal pin with its edge, layer and centre, in edge order
bormio_cmp_func.sdc       functional constraints with every value resolved
bormio_cmp_shift.sdc      scan shift constraints, likewise
bormio_cmp_CORNER.lib     timing model at slow (ss, 1.60 V, 100 C), typical and fast corners
bormio_cmp_CORNER.spef    parasitics of the same corner, from the kit's extraction rules
========================  ==================================================================

The timing models are written from the functional constraints without their input drivers, each
corner in a session of its own. Paths through the SRAMs rest on their typical-only Liberty at
every corner, so those arcs are estimates.

Release 1.2: the metal revision
-------------------------------

The metal revision adds the frame event to release 1.0's registers and withdraws a re-encoder
request that the AXI master has not taken when its job stops, so that a stopped job issues no
further burst and a waiting burst takes a new MAP_BASE. It is built by ``make metal`` from
``design_metal.json`` through the frozen block's flow and the kit-update ECO, and ``make
metal-handoff`` writes its views under ``build/metal/handoff_kit_eco/`` and checks that its pin list
equals release 1.0's byte for byte. Its ports, pins, pin order and outline are the ECO layout's.
It is signed off and released on commit 70bc8d8.
Release 1.2's first metal revision, taken in metal on the spare base at commit 5cbc67b, has the
same registers and pins but not the re-encoder change.

Register map change
~~~~~~~~~~~~~~~~~~~

- EVENTS bit 8, FRAME_START, is set when the display path takes a pixel with ``pix_sof`` while
  CTRL.DISP_EN is set. It is sticky and cleared by writing 1, like bits 7:0.
- IRQ_EN bit 8 enables FRAME_START onto ``irq`` and resets to 0, so IRQ_EN still resets to
  0x0000_00FF and ``irq`` behaves as in release 1.0 until software sets the bit.
- ID is unchanged (0x0B0C_0100 + K). Software recognises the metal revision by writing 1 to
  IRQ_EN bit 8 and reading it back as 1. Release 1.0 ignores the write and reads 0. The probe is
  best made before CTRL.DISP_EN is first set, because with FRAME_START set it raises ``irq``.
- Release 1.0's software must write 0 to IRQ_EN bits 31:8, or it gets an interrupt at every frame
  start on the metal revision.
- FRAME_START alone does not put a map-base change on a frame boundary. The interface
  specification's section "Frame start and map changes" gives which strips read a base written a
  given number of cycles after the event, and the two ways to change maps between frames.

Spare cells
~~~~~~~~~~~

The rebuilt metal revision has no spare cells, so a later change of function needs a new run of
every layer. The spare base's islands and its metal flow stay in the tree outside the build, at
commit f13b675.

Clock figures of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make metal-clock-tree-paths`` with the scaled rules on the final layout (commit 0d351a6, DEF
d986fc41), over the register clock pins. The modes give the same figures. The model columns place
each timing model behind the functional driving cell. Pin is the clock port's extracted input
capacitance, root buffer and wire. The rebuilt revision's tree is the frozen flow's with the
kit-update ECO on it, as in the ECO layout, but from its own placement. Its latest register
arrival at ss (9.323 ns) comes 0.36 ns after that of release 1.2's first metal revision
(8.959 ns), so a chip balanced against that revision must be balanced again against these
figures.

=====  ======  =====  =====  =====  ==========  ==========  ========  ============
Clock  Corner  Min    Mean   Max    Skew, all   Skew, port  Pin (fF)  Model min,
                                    registers   registers             max
=====  ======  =====  =====  =====  ==========  ==========  ========  ============
clk    ss      7.157  8.173  9.323  1.413       0.685       9.58      7.336, 8.704
clk    tt      3.902  4.415  5.053  0.740       0.369       9.06      3.941, 4.663
clk    ff      2.552  2.870  3.262  0.442       0.208       8.73      2.582, 3.016
pclk   ss      1.690  1.837  2.006  0.138       0.127       30.75     1.775, 1.902
pclk   tt      0.909  0.992  1.079  0.074       0.065       27.78     0.942, 1.008
pclk   ff      0.589  0.645  0.699  0.049       0.038       25.71     0.610, 0.653
=====  ======  =====  =====  =====  ==========  ==========  ========  ============

Release 1.3: the 111 MHz grade
------------------------------

The grade is the metal revision's function with ``clk`` at 9.0 ns (111.1 MHz), for the 90 Hz
panel, built by ``make fast`` with its views from ``make fast-handoff`` under
``build/handoff_fast/``. It drops into the same slot: its outline, pins, pin order and shapes
equal release 1.0's, and so do its VDD and VSS pins, the met5 strap ends on the east and west
edges where the chip grid joins the block. Software sees the metal revision's registers, ID and
fetch schedule cycle for cycle. Release 1.3 is signed off and released on commit 8620564, for the
90 Hz product. The metal revision stays the layout to integrate for the 60 Hz one.

What the chip changes to take the grade:

- The ``clk`` source runs at 9.0 ns, and the chip's constraints for the block's ports keep their
  budgets in nanoseconds: pixel in 4.0, drive out 4.5, AXI 5.0 both ways, sense 4.0 and APB 10.0
  ns against the mean clock arrival. The hub's clock-to-output and wires must meet them at the
  faster clock, since the block's port paths have no more room than at 100 MHz.
- The chip's clock tree balances against the grade's own timing models (below). Its latest
  register arrival at ss is 8.445 ns against the metal revision's 9.323 ns, and its earliest
  6.437 ns against 7.157 ns.
- The DRAM port's read latency counts in cycles of the faster clock, so a port that answered in L
  edges at 100 MHz answers in about 1.11 L. The fetch schedule and the map-change window of the
  interface specification hold with that L, and every edge of them comes 10% sooner in time.
- APB, reset lengths in cycles, scan at 25 MHz and the power grid are unchanged. The SRAMs draw
  about 11% more for the same workload.

Clock figures of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make fast-clock-tree-paths`` with the scaled rules on the released layout (clean clone of
commit c972ab7, DEF dca39efa), over the register clock pins. Both modes give the same figures. The
model columns place each timing model behind the functional driving cell. The grade's models reach
lower than its registers' earliest arrival because the base grids' read clocks, which the model
includes, hang from an earlier leaf. Pin is the clock port's extracted input capacitance, root
buffer and wire.

=====  ======  =====  =====  =====  ==========  ==========  ========  ============
Clock  Corner  Min    Mean   Max    Skew, all   Skew, port  Pin (fF)  Model min,
                                    registers   registers             max
=====  ======  =====  =====  =====  ==========  ==========  ========  ============
clk    ss      6.437  7.826  8.445  1.330       0.438       7.94      5.965, 7.738
clk    tt      3.511  4.264  4.586  0.706       0.232       7.45      3.222, 4.164
clk    ff      2.263  2.757  2.970  0.469       0.152       7.16      2.098, 2.728
pclk   ss      1.623  1.762  1.890  0.097       0.097       7.83      1.672, 1.758
pclk   tt      0.879  0.955  1.020  0.049       0.046       7.39      0.890, 0.940
pclk   ff      0.573  0.625  0.669  0.036       0.032       7.09      0.579, 0.616
=====  ======  =====  =====  =====  ==========  ==========  ========  ============
