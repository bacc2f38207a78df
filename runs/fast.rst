Release 1.3: the 111 MHz grade
==============================

The grade is the metal revision's RTL with ``CMP_FAST_GRADE``, synthesized and laid out on the
updated kit with ``clk`` at 9.0 ns in the slot of the 100 MHz block (``make fast``). The plan's
release 1.3 section gives the budgets that this record measures against.

Trial
-----

The trial ran before any RTL change: ``design_fast.json`` with the define still unused, synthesized
at 9.0 ns, placed with the native build's placement script, and given the native build's designed
tree (commit of this section, ``make fast-cts`` then ``make fast-classes``).

- Synthesis: 91,845 cells, 24,446 registers, 4,325,776 um2 with the macros. The floorplan check's
  starting utilization is 55.3% (1.252 mm2 of scan cells over 2.264 mm2), against the native
  netlist's 56.3%.
- Placement: -1.154 ns before setup repair and +0.029 ns after it, with ideal clocks. The repair
  aims at zero in the native script, so the placement gate of +0.45 ns is missed by the trial.
- Trial tree: after the tree stage's own repair, -0.095 ns at ss with propagated clocks, 12
  endpoints under zero.

The class table counts every endpoint under +0.45 ns after the trial tree, at ss with the scaled
layer values on the placement's wire estimate, with propagated clocks, the 5% derates, 0.3 ns of
uncertainty and the port budgets counted from the reference pin nearest the mean arrival
(``fast/classes.py``, build/fast/trial/classes.rpt). Depth counts the cells after the launching
register, and wire is the Manhattan length between the cells along the worst path. The 91 classes
by stage are grouped here by unit:

==============================  ==============================  =======  =========  =====  ======  ==============================
From                            To                              Classes  Endpoints  Worst  Depth   Wire (um)   Worst stage pair
==============================  ==============================  =======  =========  =====  ======  ==============================
re-encoder                      AXI master                      4        28         -0.095 18      1,196       ``write_beat`` to ``axi_wdata``
fetcher                         base grid SRAMs                 2        3          -0.063 27      3,563       ``buffer_busy`` to SRAM pins
re-encoder                      re-encoder                      24       97         -0.054 26      3,128       ``base`` to ``residual``
candidates                      candidates                      11       134        -0.051 14      1,852       ``distance_q`` to ``square_q``
candidates                      port                            1        1          -0.040 17      4,749       ``square_q`` to ``scan_out[7]``
decode                          decode                          2        3          +0.027 21      145         ``col_sign2`` to ``residual``
port                            AXI master                      9        112        +0.085 8       586         ``axi_wready`` to ``axi_wdata``
display control                 decode                          15       41         +0.130 24      895         ``fraction_pipe`` to ``h_product``
re-encoder                      re-encoder clock gate           1        1          +0.143 16      4,067       ``busy`` to the gate
port                            re-encoder                      3        3          +0.170 8       2,839       ``scan_in`` to ``late_base``
fetcher                         fetcher                         1        27         +0.179 23      1,207       ``buffer_drained`` to ``store_data``
port                            sense buffer                    3        3          +0.217 11      2,152       ``sns_last`` to ``sns_ready_q``
re-encoder                      port                            1        1          +0.313 15      3,844       ``middle_residual`` to ``scan_out``
decode                          drive                           2        5          +0.314 17      498         ``value`` to ``partial``
re-encoder                      candidates                      5        12         +0.342 19      360         ``late_residual`` to ``distance_q``
fetcher                         fetcher clock gate              1        1          +0.347 21      2,563       ``buffer_busy`` to the gate
grid reader                     decode                          4        10         +0.352 19      260         ``weight_delay`` to ``step_low``
drive                           drive                           1        1          +0.413 18      144         ``scaled`` to ``drive``
fetcher                         AXI master                      1        1          +0.414 23      1,778       ``budget`` to ``axi_araddr``
==============================  ==============================  =======  =========  =====  ======  ==============================

The classes fall into four kinds:

- Wire-bound: the re-encoder's write data into the AXI master (1.2 to 1.7 mm), the re-encoder's
  ``base`` to ``residual`` (3.1 mm), the candidates' stages (1.2 to 1.9 mm inside candidate 1), the
  fetcher's grid-port request (3.6 mm). Their depth is moderate and their wire long, so they are
  left to placement, which repairs to 0.5 ns in the grade.
- Fan-out-bound: display control's fraction, grid cell and row selects and the grid reader's weight,
  each one register driving all six decoders (0.3 to 1.3 mm, 19 to 29 levels, of which about 0.9 ns
  is the buffer tree). Each decoder gets its own copy.
- Logic-bound in a stage: the decoders' ``col_sign2`` to ``residual`` (21 levels over 145 um, a
  three-term sum with two conditional negations) and ``v_left_5`` to ``base``. The negations and the
  rounding constant move into stage 5.
- Ports: the scan ports, whose last and first flops were up to 4.7 mm from the north pins, and the
  AXI and sense inputs that fan out from the pin (below).

The RTL changes in the plan's growth budget follow from this table. None is in the re-encoder.

Port paths
~~~~~~~~~~

The worst path of each port group after the trial tree (``make fast-ports``,
build/fast/trial/ports.rpt). Launch and capture are the clock arrivals at the two ends with the
derates: for an input, the launch is the reference pin's late arrival, against which the budget
counts, and the capture the port register's early arrival. Buffers is the delay of the buffers and
inverters along the path.

==========  ====  ==========================================  =======  =======  ======  =======  =====  ======
Ports       Side  Register                                    Launch   Capture  Budget  Buffers  Wire   Slack
                                                              (ns)     (ns)     (ns)    (ns)     (um)   (ns)
==========  ====  ==========================================  =======  =======  ======  =======  =====  ======
pix_*       in    ``gamma[1][14]``                            8.267    7.566    4.0     1.801    201    +1.757
drv_*       out   ``drv_data[5]``                             8.362    8.267    4.5     0.982    819    +2.250
axi_*       in    ``u_axi_master.axi_wdata[58]``              8.267    7.460    5.0     1.416    586    +0.085
axi_*       out   ``u_axi_master.axi_araddr[23]``             8.390    8.267    5.0     1.816    3,049  +0.746
sns_*       in    ``u_sense_buf.sns_ready_q``                 8.267    7.581    4.0     1.665    2,152  +0.217
sns_*       out   ``u_sense_buf.sns_ready_q``                 8.379    8.267    4.0     2.241    4,734  +1.535
scan_out*   out   candidate 1 ``square_q[672]``               8.345    8.267    5.0     2.890    5,610  -0.040
irq         out   ``u_regs.irq_q``                            8.271    8.267    5.0     1.089    1,439  +1.877
==========  ====  ==========================================  =======  =======  ======  =======  =====  ======

Each input pays 0.69 to 0.81 ns between the reference pin's late arrival and its register's early
arrival, because the port registers sit on early leaves near the west edge and the two derates
split apart over 8 ns of tree. Buffering from the pin takes 1.4 to 1.8 ns where a pin fans out to a
bus of registers (``axi_wready`` to 64 data registers, ``sns_last``). Neither can come from logic.
The scan ports lose most: the last flop of chain 7 and the first flops of the southern chains are
up to 5.6 mm of wire from the north pins, so the grade ends and starts each chain at a flop beside
its pins. The AXI and sense inputs are left to placement, which now repairs to 0.5 ns.

Attempts
--------

Attempt 1: display path, placement margin, scan ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changes of the growth budget (commit df0b8f1), placement repaired to 0.5 ns with ideal
clocks, and each chain started and ended at the flop beside its scan pins (commit 266cfb4).

- Synthesis: 91,615 cells, 24,523 registers (+77 on the trial), 1.254 mm2 of scan cells, 55.4%.
- Placement: +0.900 ns with ideal clocks, against the gate's +0.45 (the trial read +0.029).
- Tree stage: +0.187 ns after its repair and its area recovery to 0.3 ns of margin. After the tree
  no endpoint is under zero and 145 are under +0.45 ns, worst ``write_beat`` to ``axi_wdata``
  (+0.040 ns).
- Routing: 0 DRC violations, 0 antenna violations. Routed setup -0.529 ns, then the routed ECO's
  three rounds gave +0.077 ns on the router's extraction. Its area recovery took 79,700 um2 and
  setup to -0.045 ns, and the last rounds ended at -0.076 ns.
- ``signoff run signoff/bormio_cmp_fast.toml --only slack,electrical`` (build/signoff/fast_a1):
  setup -0.381 ns at ss, 159 endpoints under zero, hold +0.014 ns, and 19 clock pins over the
  0.5 ns slew limit.

The misses, from sign-off's endpoint table:

==========================================================  =========  ========
Class                                                       Endpoints  Worst
                                                                       (ns)
==========================================================  =========  ========
``sns_valid`` to ``u_sense_buf.write_data_q`` (enable)      16         -0.381
``axi_rvalid`` to ``u_axi_master.r_id_q``, ``r_last``,      23         -0.342
``r_data``, ``r_valid_q``
``axi_arready`` to the outstanding counters                 5          -0.330
``axi_wready`` to ``axi_wdata``, ``axi_wstrb``, spare       107        -0.213
data and strobes, ``axi_wlast``
``pixel_sol`` to strip store 4                              1          -0.125
fetcher ``store_write`` to base grids 0 and 1               3          -0.109
sense buffer to the re-encoder's and its own gate copies    2          -0.074
``axi_awready``, ``sns_last``                               2          -0.045
==========================================================  =========  ========

The ports lose because placement could not see their cost. With ideal clocks each input had its
budget from the clock edge, so placement left ``u_sense_buf.write_data_q`` beside the sense-buffer
macros, 4 mm from the ``sns_*`` pins, behind 3.5 ns of buffers, and the tree then took 0.96 ns
between the reference pin's late arrival (8.25 ns) and the register's early arrival (7.29 ns). The
slew misses sit on one net: the routed touch-up copied the sense buffer's leaf root in band 16
twice and placed the second copy at its loads' centre, 480 um from the gate copy that drives both,
and the gate copy's net then read 0.79 ns. The area recovery cost 0.12 ns of setup for area that
the grade has no goal on.

Attempt 2: input budgets at placement, no area recovery, near copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers one cause of attempt 1 (commit adc93a8):

- Placement reads the functional inputs' budgets 0.8 ns tighter (pixel and sense 4.8 ns, AXI
  5.8 ns), the cost that the trial tree put on them, so that placement and its repair see the port
  paths as they will be after the tree. Sign-off still reads the true budgets.
- The tree stage and the routed ECO size no cell down, since the grade has no area goal.
- A touch-up copy of a leaf-tree cell stands within 50 um of the cell.

Results:

- Placement: +0.611 ns with ideal clocks and the tightened inputs. ``u_sense_buf.write_data_q``
  now stands 130 um from ``sns_valid``.
- Tree stage: +0.142 ns after its repair. After the tree the port classes are at +0.36 ns and
  above, and the worst class is the re-encoder's ``write_beat`` to ``axi_wdata`` (-0.135 ns, 1.6
  mm), since the AXI master's data registers moved to their pins.
- Routing: setup -0.444 ns, then -0.336 ns after the routed ECO on the router's extraction.
- ``signoff run signoff/bormio_cmp_fast.toml --only slack,electrical`` (build/signoff/fast_a2):
  electrical passes, hold +0.002 ns, setup -0.317 ns at ss with 7 endpoints under zero (-0.80 ns
  in all), and no port among them.

==========================================================  =========  ========
Class                                                       Endpoints  Worst
                                                                       (ns)
==========================================================  =========  ========
fetcher ``buffer_busy`` to base grid 0 ``csb1``             1          -0.317
sense buffer ``receiving_q`` to its gate copy in band 0     1          -0.135
candidate 1 ``code_quantized`` to ``row_even``              2          -0.102
re-encoder ``write_buffer`` to ``axi_wdata``                2          -0.070
display control ``row_pipe`` to decode 0 ``sum_rows``       1          -0.052
==========================================================  =========  ========

The worst two pay the tree's skew. The base grids' read-port clock pins hang from a clkbuf_4 of
the channel region and arrive at 5.99 ns, against 8.19 ns at the fetcher and display-control
registers that drive their selects, and decode 0's registers arrive at 6.67 ns against 8.10 ns at
``row_pipe``. The routed ECO's rounds left the worst path as it was (no cell changed in its last
rounds), since its launch and capture differ by the tree and not by logic.
