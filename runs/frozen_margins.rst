ECO census of the frozen layout
===============================

The late kit update bans every ``dlygate*``, every ``dlymetal*`` and every cell ending in ``_16``,
and raises wire capacitance by 12% on met1 to met3 and by 8% on met4 and met5. It will be taken by
ECO on the signed-off layout (final DEF sha256 f148db07...). Before that ECO we measured the frozen
layout as it stands. Nothing in the layout or the flow was changed.

The census is ``make frozen-margins`` (``scripts/frozen_margins.py``, commit f8ba49c), which writes
``build/census/frozen_margins.rpt`` and one record a scene. Every figure below is from its last run,
four scenes in parallel at 4 threads each, 288 s wall. Each scene took 231 s to 285 s, of which the
extraction took about 115 s on the loaded machine.

Method
------

Each scene is timed in a session of its own, one mode and one corner, with the parasitics extracted
from the routed layout by the kit's own rules (maximum at ss, nominal at tt, minimum at ff). The
constraints are read after the tree is marked built, as the flow reads them, so that the port
budgets take their reference pins. The SRAMs have a typical Liberty only, which every corner reads.

The sessions reproduce sign-off on the same layout to a few picoseconds:

============  ======================  ==================  ===============================
Scene         Setup (ns)              Hold (ns)           Sign-off on 95d1792
============  ======================  ==================  ===============================
func_slow     +0.268 (row_even[35])   +0.631              setup +0.264, same endpoint
func_typical  +2.497                  +0.280              hold at tt +0.279 (shift)
func_fast     +3.327                  +0.145              hold at ff +0.144
shift_fast    +17.070                 +0.145              hold at ff +0.144
============  ======================  ==================  ===============================

Banned cells
------------

The layout holds 1,338 banned instances. The routed netlist and the final DEF, counted as text,
give the same number.

=============  =========  ==============  =========
Cell           Instances  Cell            Instances
=============  =========  ==============  =========
clkbuf_16      628        dlygate4sd3_1   302
inv_16         137        dlygate4sd1_1   50
bufinv_16      99         dlygate4sd2_1   26
clkinv_16      59         bufbuf_16       27
buf_16         10
=============  =========  ==============  =========

The role of an instance is decided by the first rule that applies:

- Clock tree: it is reached from ``clk`` or ``pclk`` through buffers, inverters and clock gates. The
  trace covers 1,490 instances, and the layout's own clock-network query marks exactly the same
  banned ones.
- Hold repair: it is a delay cell, or it is named ``hold*``.
- Otherwise its cell is followed through synthesis, placement, tree, routing and the routed ECO. A
  cell that became banned after the stage that inserted it is credited to setup repair, which sizes
  every cell last in placement, tree and routing. No such cell became banned in the routed ECO,
  which ran no setup repair.
- A cell inserted with its banned size is credited by name. ``load_slew*`` and ``wire*`` are slew
  and capacitance repair. ``rebuffer*`` numbered below the port buffers (48434) came from the design
  repair inside timing-driven placement and counts as slew and capacitance repair too. ``rebuffer*``
  above that number and ``remap*`` are setup repair. A cell kept from synthesis is logic.

=======================  ===========  =========  =====
Role                     Delay cells  _16 cells  Total
=======================  ===========  =========  =====
Clock tree               0            543        543
Hold repair              378          0          378
Slew/capacitance repair  0            170        170
Timing (setup) repair    0            245        245
Logic                    0            0          0
Not placed               0            2          2
=======================  ===========  =========  =====

Of the hold repair, 332 are ``hold*`` cells and 46 are port and placement buffers that hold repair
sized into delay cells. Of the setup repair, 244 were sized up after insertion (217 ``rebuffer*``,
12 ``load_slew*`` and 15 synthesized cells) and one, ``rebuffer51665``, was inserted as
``clkbuf_16``. No synthesized cell kept a banned size, so logic is empty. The two cells not placed
are ``antbuf66994`` and ``antbuf67014`` (``buf_16``), repeaters that antenna repair inserted at
routing.

The banned cells lie in 71 of the 300 um tiles, counted from the die origin. The two west columns
(x below 600 um) hold 1,030 of them, every delay cell but 10 among them. The densest tiles are
these, and the report lists all 71:

====  ========  ==========  ===========  =========  =====
Tile  x (um)    y (um)      Delay cells  _16 cells  Total
====  ========  ==========  ===========  =========  =====
1,9   300-600   2700-3000   36           89         125
0,9   0-300     2700-3000   43           52         95
1,8   300-600   2400-2700   28           54         82
1,5   300-600   1500-1800   33           40         73
1,6   300-600   1800-2100   4            60         64
0,7   0-300     2100-2400   14           49         63
====  ========  ==========  ===========  =========  =====

Hold on delay cells
-------------------

The worst hold path of every endpoint was scanned for delay cells, and each path that holds one was
reported again to sum the delay of its delay cells (arrival at the output less arrival at the
input). The slack less that sum is what would be left if the cells were taken out with nothing in
their place, ignoring the small change of wire and pin load.

==========  =========  ========================  ==========================================
Scene       Endpoints  Left below 0 ns           Worst
==========  =========  ========================  ==========================================
func_fast   447        94                        -0.221 ns, ``u_axi_master.r_data[36]``
shift_fast  447        94                        the same 447 paths and figures
==========  =========  ========================  ==========================================

All 94 start at input ports (48 on the AXI read and write-response channels, 38 on the pixel
inputs, 8 on the sense data), where hold repair placed the delay cells just behind the input
buffers. None of the 253 endpoints whose path starts at a register would fail. The worst::

    endpoint                                  startpoint     cells  delay  slack  left
    u_axi_master.r_data[36]$_DFFE_PP_/D       axi_rdata[36]  2      0.780  0.559  -0.221
    u_axi_master.r_data[39]$_DFFE_PP_/D       axi_rdata[39]  2      0.750  0.538  -0.212
    u_sense_buf.write_data_q[15]$_DFFE_PP_/D  sns_data[15]   2      0.516  0.349  -0.167
    gamma[1][8]$_DFF_P_/D                     pix_data[8]    1      0.404  0.248  -0.156

Their replacement must therefore keep the hold delay, with buffers in place of the delay cells.

Slew and capacitance near the limits
------------------------------------

A net counts when its load is at least 88% of the driver's Liberty max_capacitance, or the slew at
any of its pins at least 88% of the limit that static timing applies there, which is the SDC's
0.5 ns everywhere. Loads were read at all 140,149 drivers and slews at all 467,792 pins. At ss one
net counts, and tt and ff add none:

=====  ====  ==========================================  ===============  ===============
Scene  Nets  Net (driver)                                Load / limit     Slew / limit
=====  ====  ==========================================  ===============  ===============
ss     1     ``net62709`` (``load_slew67154/X``, buf_2)  0.0587 / 0.1987  0.455 / 0.5 ns
tt     0     highest load 17.4%, highest slew 58.9%
ff     0     highest load 16.5%, highest slew 40.6%
=====  ====  ==========================================  ===============  ===============

The slew of ``net62709`` is 91.1% of its limit at ``rebuffer55568/A``. The highest load at ss is
that same net at 29.5%, so capacitance keeps a wide margin.

Setup of long-wire paths
------------------------

We took the worst setup path of each of the 60,498 endpoints at ss and summed the routed length of
the nets on its data path, each net whole. This is the wire that the ECO's capacitance loads. By
that measure 18,284 paths run over 1 mm (17,985 setup, 264 recovery and 35 output), and 15,705 by
the sum of driver-to-sink Manhattan distances. None is below the 0.2 ns margin:

===================================================  =========  =========  =========
Endpoint                                             Routed     Manhattan  Slack
===================================================  =========  =========  =========
``g_candidate[0].u_candidate.row_even[35]``          2,323 um   1,661 um   +0.268 ns
``g_candidate[2].u_candidate.inverse_q[249]``        1,346 um   918 um     +0.308 ns
``g_candidate[2].u_candidate.inverse_q[250]``        1,350 um   913 um     +0.374 ns
``g_candidate[2].u_candidate.row_even[35]``          2,222 um   1,645 um   +0.392 ns
``u_reencode.difference[117]``                       2,034 um   1,753 um   +0.412 ns
===================================================  =========  =========  =========

The worst keeps 0.068 ns over the margin. The routed length of its path was also summed from the
final DEF's routes as text (2,323.0 um).

SRAM read paths
---------------

The macros launch read data on the falling edge, and the capture registers take the rising edge.
At ss the worst path of each macro is 3.575 ns (``u_base_grid_1``, ``dout1[29]``) to 4.000 ns
(``u_strip_store_5``). The ``dout0`` ports of the strip stores and sense buffers drive no load.

Clock-pin slew at tt
--------------------

The worst slew at any clock input of the tree is 253.89 ps, at ``clkbuf_4_4__f__000771_/A``,
against 150 ps. 882 of the 1,478 buffer and inverter inputs of the tree are over 150 ps, and none of
the sinks:

=====================  ======  ===========  ========
Clock inputs of        Pins    Over 150 ps  Worst ps
=====================  ======  ===========  ========
buffers and inverters  1,478   882          253.89
clock gates            12      0            126.53
registers              24,444  0            138.57
macros                 24      0            135.95
=====================  ======  ===========  ========

Sign-off's 139.24 ps agrees with the sink figure (138.57 ps at
``u_strip_fetch.buffer_data[1][586]``), so sign-off evidently reads the register and macro pins
only. Within the tree the inputs behind long trunk wires run well over 150 ps
(``clkbuf_1_0_0_clk/A`` 253.78 ps).

Checks and what was left out
----------------------------

- Each figure was checked by a second means where it was cheap. Loads and slews read pin by pin
  agreed with static timing's 40 worst checks, each hold slack with its path report, the worst
  clock slew with the slew report, and the banned count and the routed length with the text of
  the routed netlist and DEF. The census fails when the ``clk`` port drives nothing, and
  ``make frozen-margins-negative`` shows it on a copy of the layout generated with that port open.
- In one session holding both modes, the func checks came out with ideal clocks and the shift input
  ports without their reference pins (hold -1.75 ns at ``gamma[1][1]``). Every scene here has a
  session of its own for that reason.
- The routed ECO stage left only its database, so its cells were taken from the final layout, which
  is written from it unchanged.
- A resize and an insertion in the same stage cannot be told apart from stage snapshots, so a cell
  inserted and sized up in one stage is credited to the step that inserted it. The design repair
  inside timing-driven placement also buffers for timing, so its 103 cells counted as slew and
  capacitance repair may include some of that kind.
- Hold and long-wire paths are the worst path of each endpoint only. The SRAM paths rest on the
  typical-only Liberty.
