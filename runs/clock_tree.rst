Clock tree insertion
====================

The frozen layout's ``clk`` tree runs from the clock pin on the north edge, at (417, 3,183) um, to
24,359 register clock pins and the 24 clock pins of the twelve SRAMs. At ss the clock reaches the
registers 5.13 to 6.26 ns after the port's edge, with 0.59 ns of skew, against an estimate of 5.15
to 5.38 ns when the tree was built. The ``pclk`` tree reaches its 85 registers in 1.26 to 1.47 ns.
We traced where the time goes, measured both trees at every mode and corner, and built the tree
again from the frozen placement with one setting changed at a time.

Unless a table names another run, the figures are from ``make clock-tree-paths``
(``scripts/clock_tree_paths.py``) on ``build/flow/6_final.def`` (sha256 f148db078226). Its
reports are in ``build/clocktree/``: ``cells.rpt`` (cells by kind and level, root, gates, wire by
layer), ``paths.rpt`` (paths at ss, level by level) and ``corners.rpt`` (modes and corners).

Where the insertion goes
------------------------

One clock gate sets the insertion. The re-encoder's gate drives 14,893 registers, 61% of the total,
spread over 2,093 x 2,772 um from the band down to the free rows across the south of the core. The
gate stands at level 6, and its clock reaches the subtree 2.77 ns after the port's edge. Its subtree
then needs seven more levels to cover the die, so its registers arrive at about 6.2 ns. This is the
slowest branch of the tree, and every other branch, free or behind one of the eleven smaller gates,
is padded to arrive with it.

The latest register and the register with the longest path wire at ss, from ``paths.rpt``:

==========================  =========================================  ==============================
Part (ns)                   Latest register, free branch               Re-encoder register,
                            (``u_axi_master.r_data[63]``)              longest path wire
==========================  =========================================  ==============================
Port to the root buffer     0.045                                      0.045
Trunk                       2.049                                      2.049
Clock gate                  n/a                                        0.362
Gate subtree                n/a                                        2.974
Other branch levels         2.186                                      n/a
Padding                     1.551 (5 levels)                           0.316 (1 level)
Leaf buffer and its net     0.426                                      0.446
Arrival                     6.257 (15 levels)                          6.192 (13 levels)
==========================  =========================================  ==============================

The trunk is every cell that feeds at least half of the clock's sinks. Its first three cells are
``clkbuf_16`` on 1,367, 1,113 and 977 um of met4 and met3, which take the edge from the pin to the
middle of the die in 1.79 ns. Padding is a cell that drives a single tree cell over less than 100
um. The tree holds 83 of them, on nets of 0.5 to 98 um. So of the 6.2 ns on the re-encoder's path,
2.1 ns is trunk from the pin, 0.36 ns the gate, 3.4 ns its subtree and 0.3 ns padding. A free branch
reaches the same time with 0.8 to 1.6 ns of padding. The SRAM clock pins arrive at 5.77 to 6.04 ns,
each behind 0.8 to 1.6 ns of padding.

Each cell takes 0.21 to 0.64 ns at ss, where a ``clkbuf_16`` at 1.60 V and 100 C drives up to
0.26 pF of trunk. The same tree takes 3.46 ns at tt and 2.28 ns at ff.

Tree cells
----------

=============  =====  ================  ======
Cell           clk    of them padding   pclk
=============  =====  ================  ======
clkbuf_16      534    11                9
clkbuf_8       845    31                5
clkbuf_4       85     41                0
sdlclkp_4      7      0                 0
sdlclkp_2      5      0                 0
=============  =====  ================  ======

The registers hang from leaves at levels 13 (14,893, all behind the re-encoder's gate), 14 (513),
15 (8,157), 16 (743) and 17 (77). ``pclk`` has four levels and no padding.

The root is placed well. ``clkbuf_0_clk`` stands 10 um from the pin, the first trunk buffer 1.3 mm
south of it at (484, 1,867) um, and the third level at (571, 1,503) um, next to the registers'
centroid at (463, 1,431) um.

The clock-tree stage moves the gates itself. The re-encoder's gate stood at (289, 2,527) um after
placement and at (314, 1,263) um after the tree, 676 um from the centroid of its registers. The
sense buffer's gate is 466 um from its 93 registers, which span 897 x 2,554 um. The other ten
gates stand within 6 to 114 um of their registers' centroid.

Modes and corners
-----------------

Insertion over the register clock pins in ns from the port's edge, from ``corners.rpt``. Minimum
is the earliest early arrival and maximum the latest late one, with the SDC's derates. The mean is
that of the midpoints between early and late, from which the port budgets count. Port registers
capture an input or launch an output through combinational logic alone: 463 on ``clk`` and 79 on
``pclk``. Port capacitance is the root buffer's pin and the wire to it, from each corner's own
extraction with the kit's rules (max, nom, min).

=====  ======  =====  =====  =====  =====  =========  ===========  =================
Clock  Corner  Min    Mean   Max    Skew   Port skew  Port (fF)    Model min, max
=====  ======  =====  =====  =====  =====  =========  ===========  =================
clk    ss      5.125  5.744  6.257  0.593  0.345      9.98         2.840, 3.503
clk    tt      2.840  3.169  3.455  0.317  0.180      9.76         1.579, 1.914
clk    ff      1.884  2.097  2.279  0.196  0.108      9.66         1.068, 1.287
pclk   ss      1.264  1.393  1.466  0.069  0.008      27.39        0.807, 0.849
pclk   tt      0.702  0.775  0.816  0.040  0.004      25.52        0.455, 0.481
pclk   ff      0.469  0.519  0.547  0.029  0.003      24.10        0.310, 0.329
=====  ======  =====  =====  =====  =====  =========  ===========  =================

Mode ``shift`` gives the same figures and the same port registers as ``func``, because the modes
differ only in constants, which leave the clock network as it is. The model columns are the clock
tree paths (rise, zero input transition) of the first hand-off models, which lacked the wires (see
below).

The first hand-off models carried the trees without their wires. ``flow/handoff.tcl`` extracted
the layout and wrote the SPEF, but did not read it back before it wrote the model, so the model's
clock paths and pin capacitances were those of a layout with no wire (``clk`` at ss 2.84 to 3.50 ns
and 7.9 fF, against 5.13 to 6.26 ns and 10.0 fF extracted). The script now reads the SPEF back,
and ``make handoff`` on commit f8ba49c wrote these clock tree paths (zero input transition, late
arrival, no derate) and pin capacitances:

=====  ======  ===============  ========
Clock  Corner  Model min, max   Pin (fF)
=====  ======  ===============  ========
clk    ss      4.934, 5.389     10.4
clk    tt      2.749, 2.965     10.0
clk    ff      1.858, 1.999     9.9
pclk   ss      1.204, 1.258     25.4
pclk   tt      0.673, 0.704     23.1
pclk   ff      0.454, 0.476     21.8
=====  ======  ===============  ========

The model's range is narrower than the table above by about 0.2 ns at its low end and 0.9 ns at its
high end at ss. The model takes the clock paths without the SDC's derates and clock uncertainty,
and we did not reconcile the rest of the difference, so the integrator should balance against the
mean figures above rather than the model's maximum.

Settings
--------

Each run built the tree again from ``build/flow/3_place.odb`` with ``flow/cts.tcl`` changed in one
place, in ``build/exp_cts_RUN/``. The runs ``base`` and ``wirerc`` wrote the frozen run's
``4_cts.def`` byte for byte. The figures are the tree builder's summary and the stage's
closing slack in ``4_cts.log``, and the cell counts of ``4_cts.def``, all at the clock-tree stage
on estimated wires. Latency, skew and leaf slew are those of ``clk``. Buffers counts the ``clk``
buffers that the tree builder made, ``clkbuf_16`` those of the ``clk`` tree in the DEF, and hold
buffers those that the stage's repair put in.

===========================  ==================================  =========  =====  =========  =======  =========  ======  =======
Run                          Change                              Latency    Skew   Leaf       Buffers  clkbuf_16  WNS     Hold
                                                                 (ns)       (ps)   slew (ps)                      (ns)    buffers
===========================  ==================================  =========  =====  =========  =======  =========  ======  =======
Frozen run (``build/flow``)  none                                5.15-5.38  232    208        1,464    534        +0.428  695
base                         none, repeated                      5.15-5.38  232    208        1,464    534        +0.428  695
wirerc                       clock wire RC of met4               5.15-5.38  232    208        1,464    534        +0.428  695
distance                     buffers every 500 um                5.79-5.99  204    164        1,673    989        +0.455  987
diameter250                  cluster diameter 250 um             5.01-5.23  214    166        1,439    1,000      +0.502  556
size32                       cluster size 32                     4.93-5.18  254    196        1,670    344        +0.312  616
size40                       cluster size 40                     4.85-5.09  241    277        1,268    271        +0.284  578
size48                       cluster size 48                     4.29-4.69  399    269        1,203    209        +0.449  540
size56                       cluster size 56                     4.56-4.78  216    356        1,145    179        +0.458  608
size64                       cluster size 64                     4.48-4.83  359    318        1,120    181        +0.501  501
cluster                      cluster size 64, diameter 250 um    4.36-4.72  361    325        1,085    153        +0.380  488
clockslew                    SDC clock-path slew limit 0.3 ns    4.85-4.99  140    231        1,638    239        +0.399  568
maxslew                      leaf slew aim 0.3 ns                3.99-4.47  480    306        1,496    177        +0.460  504
``build/exp_clone``          gates copied                        4.86-5.14  284    164        1,682    653        +0.441  667
size64clone                  gates copied, cluster size 64       4.51-4.92  416    322        1,411    167        +0.308  395
gatemove                     gates at their registers' centroid  4.92-5.13  214    166        1,721    653        +0.440  711
noinsertion                  balance without the gates' delay    3.08-6.60  3,527  166        1,663    668        -0.503  4,101
nobuf16                      no clkbuf_16 in the buffer list     7.14-7.32  172    164        2,526    12         +0.224  1,264
===========================  ==================================  =========  =====  =========  =======  =========  ======  =======

- Clock wire RC adds nothing. Between tree cells the routed clock runs 56.9 mm on met4 and 53.0
  mm on met3 (``cells.rpt``). The platform's ``set_wire_rc -clock -layer met3`` prices clock wire
  at 45% more capacitance per um than met4, but the run with met4 wrote the same DEF. The tree
  builder and the stage's estimates price a clock trunk by the layers it will be routed on.
- Clustering adds the most. By default the leaves are sized for a slew of 163 ps at the
  registers, about 21 registers a leaf (1,157 leaf buffers). Clusters of 48 to 64 registers take
  two to five levels out and 0.5 to 0.7 ns off, for 130 to 170 ps more skew and a leaf slew of 270
  to 320 ps. The cluster diameter alone saves 0.15 ns. A higher slew aim gives the most (0.9 ns)
  with the most skew.
- The buffer list adds nothing. ``clkbuf_16`` carries the long trunks, and without it the tree
  is 1.9 ns later and 1,062 buffers larger. This run is for information only.
- Root placement adds nothing. The root stands at the pin and the trunk runs straight to the
  registers' centroid. Buffers every 500 um add 0.6 ns.
- Gate placement adds about 0.25 ns. Moving the gates to their registers' centroid before the tree,
  or letting the tree builder copy them, saves 0.25 ns for 220 to 260 more buffers.
- Balancing the tree without the gates' own delay leaves 3.5 ns of skew and fails setup.

Recommendation
--------------

We keep the frozen tree. No setting adds to the insertion beyond what the floorplan sets (the
north pin, and one gate in front of 61% of the registers spread over the whole die), except the
default cluster size. Its saving of about 0.6 ns at the clock-tree stage would need a new route,
ECO and sign-off, and the block has no limit on latency or skew.

If the tree is ever built again, ``-sink_clustering_size 48`` is the change to make. The kit
update was taken by ECO on this tree instead (runs/kit_eco.rst). At the clock-tree stage it gave a latency of 4.29 to 4.69 ns (0.86 and 0.69 ns less), 399 ps
of skew (167 ps more), 1,203 buffers (261 fewer), 209 ``clkbuf_16`` (325 fewer), WNS +0.449 ns
(0.021 ns more) and 540 hold buffers (155 fewer). Sizes 40 to 64 saved 0.3 to 0.7 ns with skew
and leaf slew that did not follow the size, and 48 had the lowest leaf slew of those that saved more
than 0.5 ns. Its leaf slew of 269 ps must then be checked on the routed layout by ``make
clock-tree-report`` against the 0.5 ns limit.

Not checked
-----------

- Every setting ran once, at the clock-tree stage only, with estimated wires. None was routed, so
  the routed latency, skew and slew of a changed tree are unknown. Cluster sizes 32 to 64 did not
  rank in the order of size, so a difference of less than about 0.2 ns between two runs means
  little.
- The SRAMs have a typical Liberty only, which every corner reads, so their clock pins load the
  tree as at tt in every corner.
- Port registers are found through the netlist with the mode's constants. Paths that the SDC
  excepts are still counted.
- The model's clock paths at ss (4.93 to 5.39 ns) lie under the 5.13 to 6.26 ns of the table. The
  two extractions and the model's treatment of derates were not compared in full.
