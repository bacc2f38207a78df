Release 1.1, second build
=========================

The second native build keeps the kit set-up, synthesis of 8b88e62 with the dont-use list, the
floorplan, pins, macros, grid, eight scan chains, gate copies by region and leaf sizing from the
tt slew. It replaces the clock distribution above the leaves, adds a routed area recovery and a
slew guard to the routed ECO, and puts ``pclk``'s tree behind a clkbuf_8 at its pin. Each change
rests on a cause traced on the first build's routed layout (commit 356265d, runs/native.rst),
and the specification's section on the second build gives the distribution, its estimate and the
budgets. ``make`` and ``make kit-eco`` gave the DEF digests of release 1.0 again on this machine
(f148db07... and 4d24797d...).

Traces on the first build
-------------------------

Each trace reads the first build's layout at commit 356265d (final DEF sha256 e0d991353cef, the
DEF that sign-off read) and sign-off's own outputs of its ``--record`` run. The runs are one-off
sessions at 4 threads, outside ``make``.

Clock-run capacitance
~~~~~~~~~~~~~~~~~~~~~

The final layout was extracted with the scaled max rules in the router, as the routed ECO does,
and in OpenROAD from the DEF, as sign-off does, with one input changed at a time. Both
reproduce their SPEFs net for net before any change.

============================================  ==========  ==========  ==========
Extraction, against sign-off's                Clock runs  Trunk       All nets
============================================  ==========  ==========  ==========
Sign-off's way (DEF, cut values)              1.000       1.000       1.000
Sign-off's way, power grid removed            0.911       0.880       0.918
Router, as the routed ECO                     0.907       0.911       1.064
Router with sign-off's cut values             0.907       0.911       1.064
Router, power grid removed                    0.879       0.864       1.054
Router, pattern rules (route stage)           0.834       0.806       1.009
Global-route estimate                         1.100       0.848       1.066
============================================  ==========  ==========  ==========

Sign-off reads the 140 runs 10% heavier than the router (12,077 against 10,950 fF, trunk 424
against 386 fF). Two thirds of that is coupling to the power grid, which sign-off's extractor
credits with 8.9% of the runs' capacitance and the router's with 3.0%. The last 3.5% sits on met3
and was not traced further. The DEF or the database, the process corner, the timing mode, the
coupling threshold and the reach of neighbours change nothing. Sign-off's cut resistances change
only resistance. The first record's third was the route stage's pattern-rule extraction, which
reads the runs 21% below sign-off at the median and 30% at the 90th percentile.

Fix: the runs keep the ordinary clock layers, the route stage's timing report reads the max rules,
and the balance is judged on the global-route estimate, which reads the runs 10% above sign-off.

Slew at ``rebuffer39986/A``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO did not hold the pin under 0.45 ns. Its own extraction read 0.4960 ns, the repair
of its first round warned that it could not meet the margin on ``wire78442/X`` (a buf_12, the
largest size left), and the rounds stopped because they count only misses of the 0.5 ns limit.
The router's timer with sign-off's SPEF reads 0.5213 ns, OpenROAD's 0.5215 ns, so the timers agree
and the shift is extraction:

=================================  ==============  ==============
net71322 at ss                     Routed ECO      Sign-off
=================================  ==============  ==============
Total capacitance                  220.56 fF       227.64 fF
Coupling capacitance               74.87 fF        94.31 fF
Resistance                         1,390.8 ohm     1,428.6 ohm
Slew at ``rebuffer39986/A``        0.4960 ns       0.5215 ns
=================================  ==============  ==============

Over every pin above 0.3 ns at ss (5,635 pins), sign-off's slew over the routed ECO's is 0.990 at
the median, 1.064 at the 90th percentile, 1.143 at the 99th and 1.335 at most, and 1.089 at the
median on the pins of the clock runs (1.228 at most). The 54 cell pins over 0.4 ns in the ECO read
at most 1.083 times as much in sign-off, so a margin of 10% that is actually held covers them.

Fix: a slew guard at the end of the routed ECO finds every pin over the limit less the margin,
sizes its driver up one step, or, where the driver has the largest allowed size, puts a repeater
half way to the load, and routes again, up to two rounds. The clock touch-up works to 0.40 ns in
place of 0.45 ns and repeats until no clock cell is over it.

The ``pclk`` path of the hand-off models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed in OpenSTA with the hand-off's own SPEF, the model's ``pclk`` path equals the tree under the
model's constraints (1.106 and 1.213 ns at ss, against 1.1064 and 1.2126 ns in the Liberty), with
its minimum on the scan lock-up latch. The registers were measured under the functional
constraints, whose buf_4 driving cell charges 103 fF of pin wire to a root buffer 496 um from the
pin. At ss that adds 0.328 ns of driver delay and 0.194 ns at the root buffer from the slower edge,
0.52 ns at every sink (0.26 ns at tt, 0.16 ns at ff). ``clk`` escapes it, with its root 25 um from
the pin. Note that the first record's ``pclk`` rows (1.383 to 1.571 ns at ss) do not come from its
layout: its own report and this trace give 1.574 to 1.872 ns.

Fix: ``pclk``'s tree starts at a clkbuf_8 at the pin, and ``native-clock-tree-paths`` places each
model behind the driving cell of the functional constraints before it reads the model's table. On
the first build that brings the model to within 0.008 ns of the registers at every corner.

Placement estimate against sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net that placement buffered (59,796 nets of the 38,696 placement cells left in the final
layout) was estimated on the final placement as placement estimates it, and compared with
sign-off's ss SPEF. Extraction over estimate, by half-perimeter of the pins:

=============  =======  ==================  ==================  ==================
Length (um)    Nets     Total C, p50 / p90  Wire C, p50 / p90   Slew, p50 / p90
=============  =======  ==================  ==================  ==================
under 25       29,298   1.007 / 1.087       1.026 / 1.311       1.006 / 1.057
25 to 50       7,705    1.049 / 1.167       1.119 / 1.340       1.042 / 1.137
50 to 100      8,598    1.082 / 1.242       1.180 / 1.385       1.074 / 1.205
100 to 200     6,110    1.137 / 1.334       1.222 / 1.443       1.126 / 1.295
200 to 400     7,302    1.181 / 1.390       1.225 / 1.475       1.171 / 1.367
over 400       783      1.166 / 1.439       1.187 / 1.479       1.171 / 1.473
all            59,796   1.042 / 1.228       1.113 / 1.381       1.032 / 1.205
=============  =======  ==================  ==================  ==================

The estimate is below the extraction, not above it. The routed length is 1.005 times the Steiner
length at the median, so the gap is capacitance a micron: 0.216 fF on the routed wire against the
0.193 fF of met1 that the estimate gives every signal wire. The 90th percentile over the nets
above 100 um needs 0.29 fF a micron. Placed with that value, the same netlist took 122,972 um2
more at placement (design area 4,933,264 against 4,810,292 um2). That value is not taken: it buys
margin on every net with area that sign-off's slew limit does not ask for on most of them.

Margins census
~~~~~~~~~~~~~~

``make native-margins`` on the first build's layout (the ``frozen-margins`` steps on its DEF, 13.6
minutes) ended with "Result: complete": worst setup +0.069 ns (func, ss) and hold +0.034 ns (ff),
no banned or delay cell, 11 nets within 10% of a limit at ss, the worst ``rebuffer39986/A`` at
0.5052 ns on the census's own extraction, and SRAM reads at +3.955 ns or more.
