Runs
====

All runs are of the full design at K = 3 on sky130hd at 100 MHz (the fast rows at 111.1 MHz), on a
die of 2,122.44 x 3,183.66 um (6.757 mm2), with 8 threads.

======================  =======  ==========  ==========  ========  =========  ========  ========  ==========
Run                     Commit   Stage       WNS (ns)    TNS (ns)  Hold (ns)  Overflow  DRC       Area (mm2)
======================  =======  ==========  ==========  ========  =========  ========  ========  ==========
trial, K = 4            0a5158b  placement   -12.44      -1402.8   n/a        n/a       n/a       n/a
trial                   6e0337c  placement   -0.95       -16.0     n/a        n/a       n/a       n/a
flow                    603407c  placement   -3.75       -19.9     n/a        n/a       n/a       4.797
flow                    603407c  clock tree  +0.23       0         +0.150     n/a       n/a       n/a
flow                    603407c  routed      +0.28       0         +0.096     0         0         n/a
sign-off, whole         603407c  routed      +0.32       n/a       -2.80      n/a       0         n/a
flow, grid word         8b88e62  placement   -3.005      -103.6    n/a        n/a       n/a       4.791
flow, placement repair  cea2d57  placement   +0.413      0         n/a        n/a       n/a       4.783
flow, tie fix           6447dd0  placement   +0.261      0         n/a        n/a       n/a       4.783
flow, tie fix           6447dd0  clock tree  +0.428      0         +0.148     n/a       n/a       4.817
flow, tie fix           6447dd0  routed      +0.415      0         +0.093     0         0         n/a
flow, tie fix           6447dd0  routed ECO  +0.145      0         +0.144     0         0         4.844
sign-off, slack         e8aa3dc  routed ECO  +0.231      n/a       +0.127     n/a       n/a       n/a
sign-off, slack         6447dd0  routed ECO  +0.264      n/a       +0.144     n/a       n/a       n/a
sign-off, whole         e34c8db  routed ECO  +0.264      n/a       +0.144     n/a       0         4.787
sign-off, whole         95d1792  routed ECO  +0.264      n/a       +0.144     n/a       0         4.787
sign-off, whole         9169f24  routed ECO  +0.264      n/a       +0.144     n/a       0         4.787
frozen, scaled rules    f8ba49c  final       +0.139      n/a       +0.146     n/a       n/a       n/a
kit ECO, flow           f8ba49c  kit ECO     +0.007      0         +0.037     0         0         4.847
sign-off, kit ECO       f8ba49c  kit ECO     +0.082      n/a       -0.046     n/a       n/a       n/a
kit ECO, flow           40d3539  kit ECO     +0.004      0         +0.100     0         0         4.848
sign-off, kit ECO       40d3539  kit ECO     -0.082      n/a       met        n/a       n/a       n/a
kit ECO, flow           042569f  kit ECO     +0.100      0         +0.100     0         0         4.848
sign-off, kit ECO       042569f  kit ECO     +0.149      n/a       +0.096     n/a       0         4.791
kit ECO, rebuilt        c0cded5  kit ECO     +0.100      0         +0.100     0         0         4.848
release, frozen         c0cded5  routed ECO  +0.264      n/a       +0.144     n/a       0         4.787
release, kit ECO        c0cded5  kit ECO     +0.149      n/a       +0.096     n/a       0         4.791
native, median H-tree   none     clock tree  +0.269      0         +0.068     n/a       n/a       4.847
native, quadrant runs   none     routed ECO  -0.259      n/a       +0.094     0         0         4.876
native, GR balance      none     routed ECO  +0.111      0         +0.004     0         0         4.860
sign-off, slack         none     routed ECO  +0.099      n/a       -0.113     n/a       n/a       n/a
native, flow            356265d  placement   +0.525      0         n/a        n/a       n/a       4.810
native, flow            356265d  clock tree  +0.229      0         +0.038     n/a       n/a       4.843
native, flow            356265d  routed      -0.093      -0.093    +0.004     0         0         n/a
native, flow            356265d  routed ECO  +0.098      0         +0.050     0         0         4.874
sign-off, native        356265d  routed ECO  +0.064      n/a       +0.033     n/a       0         4.817
release, native         cee874b  routed ECO  +0.064      n/a       +0.033     n/a       0         4.817
native 2, attempt 1     none     routed ECO  +0.066      0         +0.054     0         0         4.871
native 2, attempt 2     none     routed ECO  +0.025      0         +0.051     0         0         4.858
native 2, no levels     none     routed ECO  +0.059      0         +0.048     0         0         4.819
sign-off, slack         none     routed ECO  -0.006      n/a       +0.023     n/a       n/a       n/a
native 2, small levels  none     routed ECO  +0.097      0         +0.051     0         0         4.786
sign-off, slack         none     routed ECO  -0.086      n/a       +0.014     n/a       n/a       n/a
native 2, flow          ac39b7d  placement   +0.525      0         n/a        n/a       n/a       4.810
native 2, flow          ac39b7d  clock tree  +0.320      0         +0.057     n/a       n/a       4.843
native 2, flow          ac39b7d  routed      +0.093      0         +0.050     0         0         n/a
native 2, flow          ac39b7d  routed ECO  +0.103      0         +0.051     0         0         4.790
sign-off, spare 1       d39a0e8  spare base  +0.146      n/a       +0.094     n/a       n/a       n/a
sign-off, metal 1       d3dcb1e  metal       +0.145      n/a       +0.094     n/a       n/a       n/a
sign-off, spare 2       f3d6144  spare base  +0.146      n/a       +0.094     n/a       n/a       n/a
sign-off, spare         776d987  spare base  +0.146      n/a       +0.096     n/a       0         4.814
sign-off, metal         b60bf88  metal       +0.146      n/a       +0.096     n/a       0         4.814
release, spare          5cbc67b  spare base  +0.146      n/a       +0.096     n/a       0         4.814
release, metal          5cbc67b  metal       +0.146      n/a       +0.096     n/a       0         4.814
fast, trial             15813a8  placement   +0.029      0         n/a        n/a       n/a       4.823
fast, trial             15813a8  clock tree  -0.095      -0.508    +0.052     n/a       n/a       4.838
fast 1, flow            266cfb4  placement   +0.900      0         n/a        n/a       n/a       4.859
fast 1, flow            266cfb4  clock tree  +0.187      0         +0.041     n/a       n/a       4.878
fast 1, flow            266cfb4  routed      -0.529      -5.500    +0.042     0         0         n/a
fast 1, flow            266cfb4  routed ECO  -0.076      -0.217    +0.050     0         0         4.840
sign-off, fast 1        266cfb4  routed ECO  -0.381      -20.81    +0.014     n/a       n/a       n/a
fast 2, flow            adc93a8  placement   +0.611      0         n/a        n/a       n/a       4.838
fast 2, flow            adc93a8  clock tree  +0.142      0         +0.040     n/a       n/a       4.879
fast 2, flow            350b353  routed      -0.444      -3.123    +0.027     0         0         n/a
fast 2, flow            350b353  routed ECO  -0.336      -7.365    +0.039     0         0         4.921
sign-off, fast 2        350b353  routed ECO  -0.317      -0.796    +0.002     n/a       n/a       n/a
fast 3, flow            68bef04  routed ECO  -0.146      -0.560    +0.051     0         0         4.922
sign-off, fast          8ef685c  routed ECO  -0.043      -0.123    +0.015     n/a       0         4.922
metal 2, flow           9f0605e  placement   +0.267      0         n/a        n/a       n/a       4.791
metal 2, flow           9f0605e  clock tree  +0.387      0         +0.150     n/a       n/a       4.838
metal 2, flow           9f0605e  routed      +0.370      0         +0.055     0         0         n/a
metal 2, flow           9f0605e  routed ECO  +0.254      0         +0.139     0         0         4.863
metal 2, kit ECO        9f0605e  kit ECO     +0.031      0         +0.094     0         0         n/a
sign-off, metal 2       9f0605e  kit ECO     +0.089      n/a       +0.082     n/a       n/a       n/a
metal 3, kit ECO        cfdce01  kit ECO     -0.215      -2.914    +0.025     0         0         4.873
metal 4, chain end      0d351a6  chain end   +0.064      0         +0.091     0         0         n/a
sign-off, metal         b8347fb  chain end   +0.089      n/a       +0.082     n/a       n/a       n/a
release, metal          70bc8d8  chain end   +0.089      n/a       +0.082     n/a       0         n/a
fast 4, flow            f1f750c  placement   +0.643      0         n/a        n/a       n/a       4.836
fast 4, flow            f1f750c  clock tree  +0.055      0         +0.047     n/a       n/a       4.874
fast 4, flow            f1f750c  routed      +0.115      0         +0.040     0         0         n/a
fast 4, flow            f1f750c  routed ECO  +0.078      0         +0.019     0         0         4.890
sign-off, fast 4        f1f750c  routed ECO  +0.081      n/a       -0.001     n/a       n/a       n/a
sign-off, fast 5        2ab2a63  input ECO   +0.081      n/a       -0.049     n/a       n/a       n/a
sign-off, fast 6        30f02b4  input ECO   +0.081      n/a       +0.022     n/a       n/a       n/a
release, fast           8620564  input ECO   +0.081      n/a       +0.022     n/a       0         4.890
release, frozen         ff67037  routed ECO  +0.264      n/a       +0.144     n/a       0         4.787
release, kit ECO        ff67037  kit ECO     +0.149      n/a       +0.096     n/a       0         4.791
======================  =======  ==========  ==========  ========  =========  ========  ========  ==========

The fast rows are the 111 MHz grade at 9.0 ns (runs/fast.rst). Its trial row at the clock tree
is the class table's figure at ss with the functional constraints. The numbered sign-off rows ran
slack and electrical alone (``--only``), the row on 8ef685c is the whole ``--record`` run, and their TNS
is sign-off's sum over the missing endpoints. The rows from metal 2 and fast 4 on are the two
layouts rebuilt with the re-encoder's withdrawal of requests (runs/renc_withdraw.rst). Their hold
is the worst over ff and tt, since the grade's fast 4 and 5 missed at tt. The sign-off row of the
rebuilt metal revision recorded its figures with ``--record`` on the figure checks alone. The two
release rows on 8620564 and 70bc8d8 are the ``--release`` runs of the grade and of the metal
revision on clean clones, after their figures were recorded. The release rows on ff67037 ran the
frozen block and the ECO layout again with the release bars, in one ``make signoff``.

Rows with the commit none ran the native build on clock-tree scripts between commits 8284d03 and
356265d that were not committed, and the rows of the second native build (native 2) between
commits f04fee4 and ac39b7d. runs/native.rst and runs/native2.rst describe each of them. The
spare and metal rows of release 1.2 are sign-off runs on layouts of ``make spare`` and ``make
metal`` (runs/release_1_2.rst): the numbered ones ran some checks alone (``--only``), and the first
spare base and metal revision failed the slew limit at ss and the second spare base the clock-pin
slew at tt.

Slack is at ss with 0.3 ns of setup uncertainty, hold at ff. Placement slack is after the
placement's setup repair from commit cea2d57 on, with ideal clocks; before it, and at 8b88e62, it
is the slack before any timing repair. The flow's routed figures from the routed ECO on use the
kit's extraction rules (maximum at ss, minimum at ff); earlier ones used the platform's. Overflow
0 means that global routing left no edge over its full capacity (about 1,250 edges were over the
adjusted capacity, each with free tracks). Area is the design area from the layout tool, standard
cells and macros together (for the whole sign-off run, its cell area of 1.560 mm2 plus the
macros' 3.227 mm2). The sign-off rows are the command's own extraction at every corner and
mode. The row "frozen, scaled rules" is sign-off's slack check on the unchanged frozen layout with
the kit update's scaled extraction rules, and the kit ECO rows use those rules throughout.

RTL freeze
----------

The RTL was frozen at commit 8b88e62, after the base-grid read word gained its register. The
outline was then fitted again on the frozen scan netlist (``flow/floorplan.py --fit``): 1.265 mm2
of cells need a die 2,122.44 um wide for 56%, the width already in use, so the outline stands at
2,122.44 x 3,183.66 um, 6,757,145 um2, aspect 1.5000. Later RTL changes need a reason from a
report, the review table or a failing test.

Records
-------

- Trial placement and the first sign-off run are below.
- Placement at RTL freeze, worst paths, the chain check and the constant trees: placement.rst.
- Region density and the attempts at it: region_density.rst.
- Slew, the routed ECO and the slack and electrical runs: routed_eco.rst.
- The whole sign-off run on commit e34c8db: signoff_e34c8db.rst.
- The whole sign-off run on commit 95d1792, with the project's scripts: signoff_95d1792.rst, with
  the figures in signoff.csv.
- Placement growth by step and net class: placement_growth.rst.
- The clock tree's insertion, its figures at every corner and the settings tried: clock_tree.rst.
- The whole sign-off run on commit 9169f24, which signed off the frozen block: signoff_9169f24.rst.
- The ECO census of the frozen layout: frozen_margins.rst.
- The late kit update taken by ECO, its set-up, rounds and sign-off: kit_eco.rst.
- Release 1.0, both configurations with the release bars on commit c0cded5: release_1_0.rst.
- Release 1.2, the spare base and the metal revision, with their release runs on commit 5cbc67b:
  release_1_2.rst.
- Release 1.3, the 111 MHz grade: its trial, three attempts and whole sign-off: fast.rst.
- The re-encoder's withdrawal of requests at a stop, the metal revision and the grade rebuilt with
  it, and the release runs of both: renc_withdraw.rst.

Trial placement
---------------

The first placement of the K = 4 netlist missed by 12.4 ns on the re-encoder's bilinear base, where
one column select fanned out to hundreds of product bits before a long carry chain, and by 7.6 ns on
its vertical step. The re-encoder was split to four adder levels a stage, with duplicated selects.
The next trial missed by 0.95 ns, and 0.75 ns of it was the gain grid's read data crossing more than
1 mm to the decode streams before a subtract. That word now passes one more register. After the
clock tree and repair the design met setup and hold in the functional mode.

Sign-off, commit 603407c
------------------------

The whole sign-off run passed 23 checks, including bench, coverage (99.5% lines, 99.2% branches),
mutants, equivalence, rtl, crossings, routing, antenna, DRC and LVS. It failed:

- slack: shift mode only. ``u_apb_bridge.write_data_q[25]`` to ``bus_wdata_q[25]`` missed hold by
  2.80 ns, because the shift constraints timed pclk to clk as synchronous across trees of different
  insertion delay, and the APB outputs missed output hold by 2.32 ns against clk. The shift
  constraints now time APB against pclk and leave out pclk-to-clk hold. A sign-off run of slack
  alone on the same layout then passed all 45 items.
- electrical: 85 pins over the 0.5 ns slew limit at ss, worst 0.647 ns.
- gatesim, power, ir: the bench required ``scan_out`` low, which the stitched netlist breaks. The
  check was wrong against the interface specification and is removed.
- structure: the lockup latch was not listed. It is now.
- record: no row yet in runs/signoff.csv.
