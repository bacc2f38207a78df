Region density
==============

The plan asks for at most 60% cell density in every region at placement. ``check-floorplan``
measures it in 300 um tiles of placeable area (rows less the keep-out rings), with taps, fill and
decap left out as in the utilization figure. The frozen layout (commit 6447dd0) reads::

    utilization at the floorplan 55.9% (1.265 mm2 of cells over 2.264 mm2 outside 12 macros and 12 keep-out rings)
    highest region density 70.2% in the 300 um tile at (0, 2400); 24 of 27 tiles over 60%

Cause
-----

The miss is in the average, not in the spread. Between the scan netlist and the placed design the
cells grow from 1.265 to about 1.49 mm2, and the placer reports a least feasible density of 0.673
over its free area. The growth is buffers and inverters, counted by cell family from the netlists:

=============  ===============  ==================
Family         Synthesis (um2)  Placement (um2)
=============  ===============  ==================
buf            6,100            87,111
inv            37,799           115,037
clkinv         459              27,352
clkbuf         3,379            30,093
bufinv         0                6,141
=============  ===============  ==================

Most of them drive the long nets between the 555 um band and the macro columns, and the rest
are the inverter pairs of timing-driven placement on the re-encoder's carry chains. With 56% at
the start fixed by the specification, no arrangement brings every tile under 60% while this much
buffering is needed.

Attempts
--------

Each attempt ran once on the frozen RTL, with its change made to the placement script for that run
only and then taken out again.

===========================================  ==============  ==============  ================
Placement                                    Densest tile    Tiles over 60%  WNS after
                                                                             placement (ns)
===========================================  ==============  ==============  ================
Timing-driven, repairs kept (frozen flow)    70.2%           24 of 27        +0.261
Timing-driven, the placer keeps no repair,   63.8%           17 of 27        -13.197
no setup repair at placement
The same, with setup repair at placement     71.1%           25 of 27        -9.940
Lower area price for timing in the placer    70.6%           24 of 27        +0.301
===========================================  ==============  ==============  ================

- With no repair kept in global placement the cells did not grow (least feasible density 0.571),
  but the densest tile was still 63.8%, because the band fills first, and the sense writer's
  column counter was spread over millimetres (-13.2 ns).
- Setup repair after such a placement gave back the same area as timing-driven placement (design
  area 4,781,955 against 4,782,631 um2) and still missed by 9.9 ns.
- A lower area price for timing changed nothing, which shows that the area goes to slew, load and
  fanout, not to timing.

The target stays open in signoff/pending with its best figure. The plan's alternative arrangement
(base grids in the band's north end and a free row across the south) was not tried: the frozen
floorplan already leaves 270 um free across the south, and moving two macros does not change the
average.
