bfe_top: scan, clock tree and routing
=====================================

Runs 4 and 5 took the top past placement for the first time, as a rehearsal on slice views that were
written from the slice's clock-tree database (``4_cts.odb``, estimated parasitics). Every slack below
therefore rests on estimated wires and on those views. The AXI4-Lite slave drives its outputs from
flip-flops now, and synthesis gave 43,494 cells of the top's own.

What the flow does
------------------

``make top-grt`` (and ``top-route``, ``top-final``) run the stages in order and redo a stage when the
content of its hooks changes. The stages add the following to run 3.

- The flow reads ``constraints/bfe_top_flow.sdc``, the functional SDC with ``scan_en`` free, so that
  the shift paths into the scan inputs are timed on ``clk`` and get hold repair.
- After global placement ``flow/bfe_top/scan_stitch.tcl`` cuts the 13,976 ``clk`` flops into eight bands
  along one path (the west strip from north to south, then the rest from west to east) and stitches
  chain i through band i and then through chain i of every slice. Chain 8 holds the 146 ``axil_clk``
  flops and replaces the tie on ``scan_out[8]``.
- ``pre_resize.tcl`` builds a reset tree along the middle channel with a branch up and down each
  column's channel (16 buffers, held from repair), and gives each slice's ``scan_en`` pin its own
  buffer before the scan enable is split into clusters (512 buffers under 16).
- ``clock_tree.tcl`` builds the clock trunk from the southwest corner up the west strip and along the
  middle channel to an H-tree, whose column buffers drive the two slices' clock pins through equal
  wires. The top's registers are split into seven groups, each with a tap for its flip-flops and one for
  its clock gates, fed from its column's node. The tree builder only builds under the taps and the
  clock gates. ``post_cts.tcl`` then delays each tap with buffers until its registers reach the slice
  pins' arrival plus the slice's own insertion (from the views), pads ``axil_clk`` to the ``clk``
  registers' mean, reads the SDC again and repairs setup.
- ``bump_pads.tcl`` puts 108 pads of 16 um on M9 at a 50 um pitch, VDD and VSS alternating, and cuts the
  other net's M9 straps 1 um clear of each pad. ``scripts/bump_sources.tcl`` feeds each pad at nine
  points (``signoff/bfe_top.bumps.toml``).

Run 4
-----

The tree was first tried on the placement of run 3. Detailed placement after the tree failed, because
the fences of placement hold only their own groups, and the tree's cells belong to none::

    [ERROR DPL-0036] Detailed placement failed.

The fences are removed at the start of the tree step. With a buffer every 80 um the trunk took 527 ps to
the slice pins; with a step of 160 um and the column buffer driving the slice pins directly it takes
413 ps on the estimate (M6 wire values for all clock nets, although the trunk is routed at double width).
The slice view gives 335.6 ps of insertion inside the slice, so the registers that talk to the slices
aim at 749 ps. The registers behind the retiming stages' clock gates sit about 260 ps below their tap
and arrive at 809 ps with no delay added, so every tap is padded to that instead::

    [WARNING FLW-0983] Registers under a tap arrive at 809.2 ps, 60.5 ps after the target
    [INFO FLW-0982] clk registers at 812.4 ps on average
    [INFO FLW-0981] clock_tap_axil_direct: 148 registers at 811.3 ps after 27 pad buffers

After the tree, setup missed by 333 ps on 49 endpoints, all on scan links that span the die: the chain
from the last flop of a band in the south strip's east end to ``u_slice_0``, and from ``u_slice_4`` to
``scan_out[3]``. The stitch now enters each chain's slices at the slice nearest the end of its band and
walks them in links of one column or one row pitch to a slice on the west side.

Global routing then stopped at pin access::

    [ERROR DRT-0073] No access point for u_slice_4/copy_data[0] (bfe_slice).

The slices stood off the top's track grid. Their pins lie on the slice's own tracks, so a slice origin
must sit where all the top's track patterns repeat, every 1.728 um across and every 8.64 um up.
``outline.tcl`` and ``floorplan.tcl`` now round the west and south strips up and the pitches down to
that grid: west strip 20.736 um, south strip 25.92 um, channels 10.8 um, die 623.2 x 472.5 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Cells of the top (synthesis)
     - 43,630
     - 43,494
   * - repair_design after placement
     - 11,676 buffers
     - 2,174 buffers, 1,000 resized
   * - Clock at the slice pins (SS, estimate)
     - ideal
     - 413 ps, 9 ps apart
   * - Top registers (SS, estimate)
     - ideal
     - 802 to 819 ps, mean 812 ps
   * - ``axil_clk`` registers
     - ideal
     - 811 ps
   * - Setup WNS after the tree (SS)
     - -369 ps (placement)
     - -333 ps
   * - Setup TNS after the tree (SS)
     - -67 ns (placement)
     - -16.1 ns
   * - Hold after the tree (FF, margin 15 ps)
     - +21 ps (placement)
     - +15 ps, 7,332 hold buffers (first tree run)

Run 5
-----

Run 5 started again from the floorplan with the slices on the routing grid and the new chain order
(``make top-grt SKIP_INCREMENTAL_REPAIR=1 TNS_END_PERCENT=10``, both settings only to reach global
routing in the time left). Chains 0 to 2 enter at ``u_slice_4``, chain 3 at ``u_slice_5``, chains 4 and 5
at ``u_slice_6`` and chains 6 and 7 at ``u_slice_7``. Placement repair added 2,048 buffers. The tree gave::

    [INFO FLW-0980] Slice pins at 412.7 ps, slice insertion 335.6 ps, register target 748.3 ps
    [WARNING FLW-0983] Registers under a tap arrive at 818.4 ps, 70.0 ps after the target
    [INFO FLW-0982] clk registers at 821.0 ps on average
    [INFO FLW-0981] clock_tap_axil_direct: 148 registers at 814.1 ps after 25 pad buffers

Setup after the tree still missed by 387 ps at ``scan_out[3]``. The path shows why::

    u_slice_4/scan_out[3] (bfe_slice)       261.9
    ... eight repeaters                     715.1
    output8926/Y (BUFx4_ASAP7_75t_R)        828.0   slew 257.4
    scan_out[3] (out)                      1037.5   slew 677.2

Global placement had put each scan port's buffer between its port and the slice that the RTL linked to
it, and the stitch then moved the chain's end elsewhere. The stitch now moves every scan port buffer back
to its port. This was tested on the run-3 placement but not yet run through the flow.

After the tree, setup repair (limited to the worst 10% of the endpoints) left 638 endpoints failing, TNS
-21.4 ns, and the worst at ``scan_out[3]``. Pin access then found every slice pin, so the grid fix holds.
Global routing needed extra rounds to remove overflow, with these resources reduced by the slices and
the grid::

    M6   Horizontal   1343644   907500   32.46%
    M7   Vertical     1283375   868769   32.31%

It was still in its third extra round when this record was written, so no overflow or timing at global
route is recorded for run 5.

Run 6
-----

Run 6 is the top of the first routed pass, built on commit d6c9ec6 (the RTL before the freeze) from
views of slice-4's clock-tree database, written without ``set_driving_cell``. Synthesis gave the same
43,494 cells.

Detailed placement stopped at the default reach of 500 sites and 100 rows::

    [ERROR DPL-0017] cannot place instance u_retime_1.copy_main\[256\]$_DFF_P_.

Every fence member lay inside its fence, and the fences are a third full, but global placement packs each
retiming fence's flip-flops under the copy pins. A probe with a wider reach legalized every cell, with a
largest move of 62.8 um and 7% more wire, so ``flow/bfe_top/pre_detail_place.tcl`` widens the reach.

The tree reached the slice pins at 403.6 ps, and with the view's 340.3 ps inside the slice the top's
registers aim at 743.9 ps. They arrive at 822.3 ps on average, 76 ps late, behind the retiming stages'
gates. Setup repair after the tree took 2,296 failing endpoints to 75, worst -72.5 ps at
``u_retime_7.copy_skid[94]/SI``, a scan link.

Global routing did not converge. After 5 rounds the congestion report listed 20,000 overflowing cells
(its limit), 18,878 of them with no capacity at all, most of them horizontal over slice column 0 and in the
west strip. The nets there cross a slice sideways, where only M7 runs, for example::

    net10312: _62382_/B @ (16.9, 274.3)    west strip
              wire10313/Y @ (164.5, 273.2)  channel east of u_slice_4

Repair's repeaters stand in the channels at the height of their loads, so the straight path runs over the
slice, and 5 rounds did not move such nets to a detour through the middle channel. How full that channel
is has not been read yet. The route was started again with ``-allow_congestion`` and 10 rounds, with detailed routing to follow,
bounded to rounds 0 to 3, so that the pass would reach a GDS however dirty::

    make top-grt TOP_THREADS=4 SKIP_INCREMENTAL_REPAIR=1 TNS_END_PERCENT=10 \
      GLOBAL_ROUTE_ARGS="-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose"
    make top-route TOP_THREADS=4 DETAILED_ROUTE_END_ITERATION=3

After each set of 10 rounds the router gave up the clock trees' double-width rule on more nets and began
another set::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_1
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_column_0_0

By the third set it had dropped the rule on 26 clock nets, trunk and column nets among them, after 21
rounds and about 1 hour 50 minutes, 17 minutes of it pin access. The run was stopped there to leave
the machine to the slice's sign-off, so run 6 has no global route, no detailed route and no GDS. The
top's congestion over the slices has to be removed in the floorplan and placement before another route:
repeaters kept out of the rows that line up with slices, the horizontal legs of the west strip's and
channels' nets kept in the strips and the middle channel, and the M7 straps' share of the gcells over
the slices read from the router's capacities.

Run 7
-----

Run 7 is the top of the frozen RTL (commit ad62239 onwards), on views of the frozen slice's clock-tree
database (run slice-5, 142.668 x 216.000 um). The die is 629.802 x 474.660 um.

Why run 6 did not converge
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 6's congestion report was read cell by cell. Of its 20,000 entries, 9,045 were horizontal and 9,646
vertical over the slices, all at a capacity of 0. A vertical capacity of 0 over a slice means that the
router had no M7 there either, although the slice's view obstructs only M1 to M6. Global routing of
run 6's clock-tree database was then repeated in probes of one round each (52 s):

.. list-table::
   :header-rows: 1

   * - Probe
     - M7 derated capacity
     - Vertical cells at capacity 0 over the slices
   * - as built
     - 868,769
     - 9,646
   * - slice's M6 obstruction removed
     - 868,769
     - 9,646
   * - slice's supply pins removed
     - 868,769
     - 9,646
   * - M7 straps removed
     - 945,514
     - 9,670
   * - slice master typed CORE
     - 4,831,769
     - 0 (M7 overflow 317,077 down to 21,356)

The global router gives a block-type macro no capacity on any layer up to the top routing layer, so
every head bus of the south row and every copy bus of the north row overflowed over the other row, and
the layer assignment put them on M3 and M5 (943,818 and 507,894 of overflow). Detailed routing reads
the real obstructions. ``flow/bfe_top/pre_global_route.tcl`` now types the slice master CORE once pin
access is done, and ``post_global_route.tcl`` types it BLOCK again ahead of the database write. The
repair of the routed database does the same around its incremental route (``ROUTE_OVER_MASTERS``).

The horizontal entries over the slices were nets from the configuration bridge. Its column stages sat
in the west-strip fence, and each drives about 80 pins at the foot of its slice's west edge, so their
nets crossed the slices sideways. ``pre_global_place.tcl`` now gives the stages of columns 1 to 3 a
fence of their own in the channel west of their slice, 40 um up from the slice's foot (105 to 168
cells each, 5 to 8% of the fence).

Placement and tree
~~~~~~~~~~~~~~~~~~

Run 7a placed the top with both changes on the 20 um west strip. The tree reached the slice pins at
408.6 ps, and with the view's 357.8 ps the registers aim at 766.4 ps. They arrive at 885.6 ps, 119 ps
late. Setup repair after the tree then ran 2,400 moves without passing -111.3 ps and was stopped. A
timing report of that database shows why the last 100 ps do not move::

    u_counters.events[63]$_DFF_P_/CLK                       902.3   clock network delay
    ...
    u_counters.g_count[4].g_drop[5].value[44]$_DFF_P_/D     1725.2  data arrival time
    clock network delay (propagated)                        773.4   at the capture flop
    slack (VIOLATED)                                         -62.0

The drop counters' clock gates have their registers clocked 129 ps before the event register that
launches into them, and the retiming stages' skid gates (``u_copy_skid_gate/ENA``, -111.4 ps) have the
same fault. The tree balances a gate's branch only coarsely against its tap. ``post_cts.tcl`` now stops
setup repair after 1,000 moves. In run 7b (below) the tree reached the slice pins at 418.8 ps and the
registers at 891.9 ps, and repair ended at -105.0 ps on 2,648 endpoints (TNS -83.6 ns), again at a
retiming skid gate (``u_retime_5.u_copy_skid_gate``).

Global routing
~~~~~~~~~~~~~~

With the slices typed CORE, the router's M7 capacity rose from 868,769 to 4,900,142. After 5 and 10
rounds overflow stood at 177,955 and 177,934, half of it in the west strip's vertical tracks (86,242 and
109,056), where the counters, bridge and AXI slave sit at the strip's middle height, 18,700 cells in a
strip 20.7 um wide. The route was stopped, and the strip widened to 40 um (41.472 um on the grid, die
650.538 x 474.660 um). Run 7b placed and built the tree again on it:

.. list-table::
   :header-rows: 1

   * - Overflow after
     - Run 7a (20 um strip)
     - Run 7b (40 um strip)
   * - 5 rounds
     - 177,955, west strip 86,242
     - 84,971, west strip 22,216
   * - 10 rounds
     - 177,934, west strip 109,056
     - 95,084, west strip 27,041
   * - horizontal, over the slices (5 rounds)
     - 45,204
     - 58,305

The west strip now holds its own, but run 7b does not converge either, and it was stopped after 10
rounds to leave the machine to the slice's sign-off. The nets that still cross the slices sideways are
the top's own trees and repeater chains, whose cells stand in the channels at the height of their
loads:

.. list-table::
   :header-rows: 1

   * - Net
     - From
     - To
   * - ``clock_branch_south_1_1``
     - (189, 120) channel west of ``u_slice_5``
     - (340, 120) channel west of ``u_slice_6``
   * - ``net9319`` (scan enable tree)
     - (340, 141)
     - (191, 141)
   * - ``net10390`` (repeater chain)
     - (39, 174) west strip
     - (186, 101)
   * - ``net8930`` (``test_mode``, 12 pins, no buffer)
     - (1, 324) west edge
     - every slice's ``test_mode`` pin

The tree's column branches run from channel to channel at the height of the slices' clock pins, the
scan enable and reset trees cluster their buffers across columns, and repair's repeaters follow straight
lines. Each of them has to keep its horizontal legs in the middle channel or the strips. The top still
has no global route, detailed route, GDS or routed sign-off.

Run 8
-----

Run 8 started from an empty build folder on a new machine, so every stage was rebuilt from the committed
files. The slice rebuilt through detailed routing gave the same violation counts as run slice-5 in every
round (32,709 down to 28), so slice-5's figures stand for the rebuilt slice. Run 8 has five parts: a
check of where the top's nets cross the slices, then 8b to 8e.

Sideways crossings
~~~~~~~~~~~~~~~~~~

``flow/bfe_top/sideways.tcl`` cuts every net into the edges of a minimum spanning tree over its pins and
counts the edges that join two points of one slice row across a slice with no strip or middle channel
between their heights, so that their route has to leave the edge's box. On an early placement with run
7's scripts (views from the slice's floorplan) 108 edges needed such a detour, 15,192 um of them over the
slices, driven by repair's repeaters (52), slice pins whose loads stood in the west strip (37), the
``test_mode`` buffer (6) and logic of the west strip. ``flow/bfe_top/corridors.tcl`` now gives every such
net a buffer in a corridor (the south strip, the middle channel or the north strip) for each zone and row
of its far loads, at the x of that zone, after placement repair and again after the tree's repair. On
the same placement 123 buffers on 108 nets left no edge that needed a detour. ``clock_tree.tcl`` groups
the top's registers by zone and corridor in the same way, so that no tap's branch or subtree crosses a
slice (the channels' configuration stages now hang straight below or above their column's node).

The first run of the pass put buffers on ``clk`` itself, whose loads the tree step then did not find::

    [ERROR FLW-0972] clk reaches 0 slice pins, not 8

Nets with a register's, a clock gate's or a slice's clock pin are now left to the tree.

Run 8b, 40 um west strip
~~~~~~~~~~~~~~~~~~~~~~~~

On views of the rebuilt slice's clock-tree database, the tree reached the slice pins at 424.6 ps and the
registers at 833.4 ps (target 782.4 ps). Setup repair ended at -93.4 ps on 78 endpoints (TNS -1.9 ns),
and hold repair, now run after it, at -28.2 ps. Global routing overflow fell to 67,044 after 5 rounds and
45,830 after 10, against 84,971 and 95,084 in run 7b. Read by region from the router's congestion
report, 23,438 of the 45,830 were vertical in the west strip, in a band from 180 to 220 um up across the
strip's whole width, where the gcells held 28 to 34 wires against a capacity of 27: the cut through the
middle of the strip's 18,700 cells. Another 16,614 were horizontal over the western 20 um of ``u_slice_4``
at the same height: the router spilled the strip's vertical wires onto M7 over the slice, which it can
reach only sideways. The route was stopped, the west strip widened to 60 um (60.480 um on the grid, die
669.546 x 474.660 um) and the reserve on M5 and M7 cut from 25% to 10%, since neither carries pin access
at the top.

Run 8c, 60 um west strip
~~~~~~~~~~~~~~~~~~~~~~~~

Run 8c is on views of the routed slice (``6_final.odb``, rebuilt slice-5). Figures after the tree, at SS
on the placement estimate::

    [INFO FLW-0980] Slice pins at 433.5 ps, slice insertion 341.1 ps, register target 774.6 ps
    [WARNING FLW-0983] Registers under a tap arrive at 842.1 ps, 67.4 ps after the target
    [INFO FLW-0982] clk registers at 843.1 ps on average
    setup repair  final  WNS -98.896  TNS -5033.6 (433 endpoints), worst u_retime_7.copy_skid[105]/SI
    hold repair   final  WNS -33.185  TNS -319.8 after 802 buffers (8,155 endpoints before)

``bfe_top_placed.png`` shows run 8c's placement: the west strip's cells in a block at mid-height, the
retiming stages in the south strip and the configuration stages at the slices' feet in the channels. The
placement pass added 381 corridor buffers and the pass after the tree 56. The sideways report before
global routing listed 16 edges, none with a detour over 4 um. Overflow after 5, 10, 20 and 25 rounds was
1,514, 977, 835 and 801, of which 200 lay in one gcell beside ``u_slice_1``'s clock pin on the net
``clock_column_1_0`` (usage 200 against a capacity of 0), the rest in the gcells that hold the slices'
west-edge pins and in the west strip. After 30 rounds the router dropped the non-default rule of one
clock net and began another set of rounds (GRT-0273), as in run 6. The run was stopped there.

Run 8d and 8e, rules held back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pre_global_route.tcl`` now takes the non-default rules off their 282 nets (the trunk's and the tree
builder's root nets) and ``post_global_route.tcl`` puts them back, so that detailed routing builds those
nets at double width inside guides found without the rule. Run 8d converged to 461 overflow after 15
rounds (M4 220, M6 148, M2 81), in 11 minutes. The stage then stopped without a database on the flow's
incremental route around power recovery, which is off here::

    [ERROR GRT-0116] Global routing finished with congestion.

The hook skips that incremental route now. Run 8e then stopped in the flow's antenna step, whose
placement check fails on the slices while they are typed CORE, since they stand in no row::

    [WARNING DPL-0004] Placed in rows check failed (8).
    [ERROR DPL-0033] detailed placement checks failed.

Runs 8f and 8g stopped in ``post_global_route.tcl``: after ``repair_antennas``, which inserts nothing
since the platform has no diode cell (GRT-0246), the global routes' parasitics could not be estimated
(EST-0005). A probe showed that typing the slices BLOCK again keeps all 79,762 nets' guides. The hook
now skips the flow's antenna step, leaves antenna repair out, prints the timing at global route, puts the
rules back, types the slices BLOCK and only then checks the placement (run 8h). Each of these runs
repeated the 17-minute global route, because the stage writes no database when a later step fails.

Run 8h's first detailed route was lost with the machine after its first round (53,328 violations).

Run 8h routed
-------------

The database of run 8h's global route was routed again from the start with
``make top-route TOP_THREADS=13 TOP_ROUTE_ROUNDS=3``, in 2 hours 1 minute with 30.1 GB at its peak.
The rounds left 53,328, 33,495, 35,103 and 29,081 violations, so the route does not converge. The
router's report (``5_route_drc.rpt``) lists 26,456 of them, and
``runs/bfe_top_routed.png`` (``make top-picture-routed``) draws each as a red square over the
placement:

- 25,125 lie in the west strip beside slice 4, 21,000 of them in 40 by 40 um (x 20 to 60 um, y 180
  to 220 um). The kinds are end-of-line keep-out (10,000), shorts (7,810), end-of-line spacing,
  metal spacing and cut spacing, on M2 to M5.
- 424 lie in the south strip and 276 in the north strip, most of them on the die's edge beside the
  ports; 267 are over the slices and 74 in the middle channel.

A count of the clock-tree database's cells in that box (x 20 to 60 um, y 175 to 222 um) found 6,193
cells on 900 um2, 48% of the box, of which 4,668 are small gates (1,491 OA33x2, 561 AND4x1, 258
OA22x2) and 755 the counters' flip-flops. Traced forward, the gates feed the counters' drop counts
(``u_counters.g_count[*].g_drop[*].value``) and the read data register. The west strip's 18,713
cells lie between y 120 and 280 um at 33 to 48% of the strip's area in each 20 um band, and the
strip's two ends hold 1%: the fence spans the strip, but the placer's density target of 0.55 lets
the cells crowd around the middle channel, where their nets lead. The global router does not see it
(461 overflow left, none of it there): the misses come from the pins' density. Run top-10 below
pads the cells.

Timing at global route, read
----------------------------

A probe read run 8h's global-route database with the slices typed CORE, as the stage does, and
estimated the global routes' parasitics: setup -744.3 ps (TNS -129.6 ns) and hold -68.3 ps. It
counted 3,140 failing endpoints: 3 below -500 ps, 24 from -500 to -300 ps, 152 from -300 to -100 ps
and 2,961 above -100 ps. By endpoint:

- 1,570 slice ``head_data`` pins (worst -168.7 ps) and 69 ``head_handle`` pins, and 1,198 drop
  counts (-113.0 ps): these make most of the TNS.
- The worst, -744.3 ps, is a shift path: ``scan_in[7]`` with its 455 ps input delay, an input buffer
  and two wire buffers, each wire taking 198 to 258 ps with slews of 593 to 777 ps, to the first
  flop of chain 7, ``u_retime_7.copy_skid[105]``, in the south strip under slice 7.
- The core reset synchronizer's output reaches the bridge's registers (``count_in``,
  ``request_valid``) at -443 to -565 ps, and the retiming stages' valid flags at -324 to -402 ps.
- ``rst_n`` reaches ``u_slice_3/rst_n`` along four column buffers in the south strip, each wire
  taking 93 ps with a slew of 283 ps: -362.0 ps against the one-period bound, where the slice's view
  takes 413.5 ps at that pin.
- 1,943 pins break the slew limit (the stage's own report), the worst the inputs of six corridor
  buffers of placement at 1.9 to 3.2 ns. Those buffers come after placement's repair, and nothing
  repairs slew after them.

The placement estimate puts every signal on M7 (``layer_rc.tcl``), which is right for the buses over
the slices. In the strips the global router puts long nets on M2 to M5, whose resistance is 1.5 to
3.7 times M7's, so the buffers that repair put in after the tree stand too far apart there.

Repair on the global routes, probed (top-9)
-------------------------------------------

A copy of run 8h's clock-tree database went through global routing with the flow's repair on the
global routes' parasitics (``SKIP_INCREMENTAL_REPAIR`` 0), incremental routes allowed to end with
congestion, the slices typed BLOCK around each legalization and corridor buffers for what repair
strung across a slice:

- ``repair_design`` took 51 minutes: 1,146 buffers on 669 nets, 153 cells resized, 672 slew misses
  found. Setup then stood at -537.3 ps.
- The incremental route after it ran in 8 seconds with the congestion left, and nine nets took
  corridor buffers.
- Setup repair stopped at its 1,000 moves after 30 minutes: -298.8 ps, TNS -67.8 ns on 2,571
  endpoints. The worst stayed the shift path into ``u_retime_7.copy_skid[105]``.
- Hold repair began at -109.5 ps on 6,949 endpoints and took 12 minutes for its first 20 rounds. It
  was stopped there.

The repair halves the setup miss but costs well over 90 minutes a run, so it was not adopted. The
causes above (where the chains start, the reset trees, the layer of the estimate) are left to fix at
their source.

Sign-off of run 8h
------------------

The top's final stage (``make top-final TOP_THREADS=8``) took 5_route.odb to ``6_final.odb`` and a GDS
with the slices' GDS merged in. ``signoff run signoff/bfe_top.toml -j 4 --record`` was then started in
full. Its drc check cuts the top's GDS into 644 windows, and each took about 3.5 minutes with two at a
time, about 19 hours in all, so that run was stopped after 27 minutes. Every check but drc was run
again (``--only`` all other checks, ``-j 10``, 2 hours 8 minutes, ``--record``), and equiv and rtl
once more in a folder of their own after the configuration changes below:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict on run top-8h
   * - lock, size, design, structure, placement, crossings, bench, grid, coverage, macros, gatesim,
       parasitics, corners, power, mutants, ir
     - pass
   * - equiv, rtl
     - pass, with the slices' scan inputs held at 0 (below)
   * - antenna, frozen, rebuilt
     - N/A: the kit has no antenna rules; nothing frozen or rebuilt is listed
   * - slack
     - setup -528.4 ps at SS (``u_core_reset_sync.reset_q`` into the bridge's ``request_valid``), 3,007
       endpoints, TNS -172.8 ns; -379.2 ps at TT and -324.2 ps at FF on ``scan_in[7]`` into
       ``u_retime_7.copy_skid[105]``; hold -67.3 ps at FF (611 endpoints); removal -105.2 ps in
       shift at SS on ``rst_n`` into ``u_core_reset_sync.capture``
   * - electrical
     - 5,621 pins over the slew limit at SS, the worst the corridor buffers on ``test_mode``'s net
       (2.549 ns); one pin over the capacitance limit by 0.6 fF
   * - routing
     - 39 of 43 items fail, from the router's violations in the west strip (3,939 end-of-line
       keep-out on M2, 3,076 on M3, 887 cut spacing on V3 and so on)
   * - lvs
     - 178 shorts; 4,440 n-wells that reach no tap. The five printed lie inside ``u_slice_3``, whose own
       sign-off passed its wells; the rest of the list was not read
   * - drc
     - not judged (above)
   * - sdc, constrained, exceptions, goals, record
     - pass; the timing audit behind the first three walks the top's 9,100 ports twice at each SS
       corner and took about two hours. The record wrote the top's figures to ``runs/signoff.csv``
   * - clocks
     - port skew 90.0 ps at SS against 45.45 ps (``u_retime_1.release_handle[17]`` clocked at 746.3
       ps against a mean of 836.2 ps), 160 of 4,567 port registers over; 64.6 ps at TT and 50.2 ps at FF
   * - levels
     - open: the slice has no sign-off run of its own on this build's slice GDS, and slice-5's run is
       open, not passed

Changes to ``signoff/bfe_top.toml`` that this run called for:

- ``structure`` listed ten unread inputs: the AXI4-Lite protection and byte-strobe inputs, which the
  interface says are ignored. They are listed under ``[[allow]]``.
- ``crossings`` found ``rst_n`` reaching the slices' ``rst_n`` pins with no entry. Each slice releases
  it through its own synchronizer, which sign-off does not search inside a macro, so the entry is of
  scheme ``other`` with that reason.
- ``equiv`` and ``rtl`` found 51 slice inputs differing from the synthesized netlist and the RTL, all
  of them slice ``scan_in`` pins that the stitching after placement rewires; rtl then left the 48
  ``u_counters.read_data`` registers undecided. Listing the pins under ``[[inserted]]`` ports is refused
  (they are no ports of the top); holding them at 0 with ``scan_en`` under ``hold`` passes both checks,
  since a slice ignores its scan inputs while ``scan_en`` is 0. Only equiv and rtl were run again
  with that hold; gatesim passed on the run before it.

The project's own checks on the same databases (run top-8h with slice-5):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift-top`` on 6_final.odb of both levels)
     - 9 of 9 chains, 105,738 flops, pass
   * - flat timing (``make flat-timing``)
     - func: setup -528.4 ps at SS (TNS -313.9 ns), -361.6 ps at TT; hold -61.3 ps at SS, -53.8 ps at
       TT, -67.3 ps at FF. shift: setup met; hold -114.2 ps at SS, -94.5 ps at TT, -70.1 ps at FF
   * - clock insertion (``make clock-insertion``, SS, extracted, from the corner)
     - clk 796.4 to 1,019.8 ps over 105,658 sinks: insertion 1,019.8 ps against 595 ps and skew 223.4
       ps against 100 ps, fail. The top's own 13,978 registers spread 796.4 to 969.9 ps, each slice's
       138.6 ps; between slice pins 72.9 ps against 25 ps. axil_clk's 148 registers arrive at 894.7 to
       907.1 ps, 110.7 ps from the clk top registers against 25 ps
   * - utilization (``scripts/utilization.tcl``)
     - 90,930 cells, 10,955.2 um2, 18.5% of the area outside the slices and their keep-out
   * - SLVT share (``scripts/check_vt_share.tcl``)
     - 0 of 71,040 cells
   * - IR maps (``make ir-maps`` on sign-off's ir output; the slice's power and ir rerun first with
       ``--only power,ir``: 44.846 mW, the same VSS 1.785 mV and VDD 1.231 mV as slice-5)
     - VSS 5.926 mV (0.847%) at a leaf clock buffer of ``u_retime_7`` in the south strip, VDD 5.680 mV
       (0.811%); an estimate, since the slices' SRAMs have typical-only models
       (``runs/bfe_top_8h_ir_vss.png``)

Cell padding (runs top-10 and top-11)
-------------------------------------

Runs top-10 and top-11 started again from run 8h's floorplan, each in a build of its own, with cell
padding in global placement and legalization (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``) and ``repair_design`` ahead of setup repair after the tree.
The same count of cells in the hot box and of the west strip's 20 um bands gave, after placement's
resizing:

.. list-table::
   :header-rows: 1

   * - Run
     - Padding (sites each side)
     - Cells in the box
     - Box area
     - Densest band
     - Overflow
     - WNS / TNS at global route
     - Hold at global route
   * - top-8h
     - none
     - 5,853
     - 44%
     - 48%
     - 461
     - -701.6 ps / -122.2 ns
     - -109.7 ps
   * - top-10
     - 2 and 1
     - 4,112
     - 30%
     - 36%
     - 225
     - -444.4 ps / -182.0 ns
     - -87.7 ps
   * - top-11
     - 4 and 2
     - 3,529
     - 28%
     - 32%
     - 220
     - -523.0 ps / -233.7 ns
     - -114.5 ps

The spread lengthens the counters' nets, so TNS grows with the padding, while four sites gain little
in the box over two. The flow keeps two and one (``config.mk``).

In run top-10 the new ``repair_design`` after the tree found 22 slew misses on the placement
estimate, and the six corridor buffers' inputs still read 2.0 to 3.3 ns at global route. Their net
is ``test_mode``'s: one BUFx4 on the west edge drives the column-0 slices, three gates and six
corridor buffers up to 517 um away. The SDC holds ``test_mode`` at 0, and repair leaves such a net
alone, so ``post_cts.tcl`` now lifts the case for that repair and puts it back after it. Run top-10b
repeated the tree and global route of top-10 with that change: repair found 23 slew misses and put in
48 buffers, the worst slew at global route fell from 3.3 ns to 0.77 ns, and global routing left 223
overflow, with setup at -507.1 ps (TNS -218.1 ns) and hold at -64.3 ps.

Run top-10b's detailed route (``TOP_THREADS=12``) ended its first round with 35,242 violations,
against 53,328 for run 8h, so the padding removed about a third of them but far from all. The
route was then killed by the kernel at the start of its second round (signal 9, 29.4 GB at its peak),
when the hand-off views and CI checks were run beside it, so its violations were never written out
and where they lie is not known. The next step is to spread the west strip's logic over the strip's
whole height, which padding did not do (the strip's ends still hold 1%).

Counter bands in the west strip (runs top-12 and top-12b)
--------------------------------------------------------

With one fence over the whole west strip, global placement had packed the counters of all eight slices
into the strip's middle 180 um (y 120 to 300 um) at a third of the area, while its ends held 1%.
``pre_global_place.tcl`` now gives each slice's counters, event register and drop clock gates a band
of the strip: slices 4 to 7 from the foot of the strip up to y 180 um, slices 0 to 3 from y 290 um to
the top, and the bridge, the AXI slave, the reset synchronizers, the read registers and the read terms
that join two slices in a control fence from 180 to 290 um, beside the AXI ports. A free cell joins a
band when all its fenced neighbours are in it, and the control fence when they lie in several bands or
in a band and the control fence. The fence report of run top-12:

.. list-table::
   :header-rows: 1

   * - Fence
     - Cells
     - Share of its area
   * - counter bands (each)
     - 1,729 to 1,843
     - 11.0 to 12.1% of 2,711 to 2,792 um2
   * - control (west_strip)
     - 4,605
     - 9.5% of 6,646 um2

The densest 40 by 40 um of the strip after the resize step held 25% of its area, and the densest 20 by
20 um 42%; run top-8h's placement held 48% and 53% (``3_place.odb``, read by a probe in 10 um bins).

Run top-12 then overflowed by 24,034 at global route, 17,136 of it on M6, over slice 7 and in the south
strip beneath it. Its legalizer had emptied the middle of ``retime_column_3``: the fence's 7,000 cells
moved 15 to 19 um on average and up to 57 um, where the other three columns' cells moved under 7 um.
Scripted legalizations of the resize step's database found the cause: one scan-enable buffer of repair
stood 0.18 um west of that fence, and with one member outside its fence the legalizer gives up on the
group and lays it out from the fence's ends inward. Moved inside by hand, the same legalization moved no
cell more than 6.9 um. ``pre_detail_place.tcl`` now pulls every fence member that overlaps its fence's
edge to the nearest place inside it (46 cells in run top-12b). Run top-12b is run top-12 with that
change:

.. list-table::
   :header-rows: 1

   * - Global route
     - top-10b
     - top-12
     - top-12b
   * - overflow after 15 rounds
     - 223
     - 24,034
     - 257 (M4 127, M6 111, M5 13, M7 6)
   * - setup, TNS (SS)
     - -507.1 ps, -218.1 ns
     - -1,079.2 ps, -987.7 ns
     - -660.9 ps, -311.3 ns
   * - hold (FF)
     - -64.3 ps
     - -200.8 ps
     - -63.9 ps

Run top-12b's overflow lies mostly in the channel between columns 0 and 1 (x 200 to 240 um), where
slices 1 and 5 have their edge pins, as before; 30 lie at x 40 to 80 um, on the strip's east edge. Setup at global route is worse than run top-10b's, and a probe of
its global routes (``report_checks`` on the global routes' parasitics) counted the failing endpoints:
11 below -500 ps, 54 from -500 to -300, 635 from -300 to -100 and 2,198 above. By kind:

- 2,022 drop counter registers (worst -189.1 ps), 52 no-route counters (-179.9 ps) and 55 drop clock
  gates (-317.3 ps): the drop selection and its 48-bit increment inside each band.
- 48 read registers (-360.5 ps): the read terms now come from bands up to 180 um away.
- 47 event hop registers (-590.5 ps): the hops of columns 1 to 3 stood in the bands, so that an event
  crossed the whole way from its slice to the strip in one cycle. On the worst path, from
  ``u_slice_3/stat_copy``, 1.27 ns go in wires and buffers, and the corridor buffers' inputs read 371 to
  622 ps of slew: those nets were estimated on M7 for repair but run east and west on M2 to M6.
- The bridge's ``request_valid`` of row 1, column 3 (-683.0 ps), from the core reset synchronizer
  through logic in the strip and 500 um of wire, and the retiming valid flags (-315 to -428 ps).
- 402 ``head_data`` and 61 ``head_handle`` inputs of the slices (-126.3 ps).

Run top-12b went on to detailed routing; what that gave is below.

Run top-12b routed
~~~~~~~~~~~~~~~~~~

Detailed routing of run top-12b (``TOP_THREADS=12``, six rounds) took 1 h 59 min at a peak of 34.1 GB.
Its rounds left 36,046, 9,788, 9,412, 3,135, 2,072 and 1,749 violations; run top-8h had 53,328 after
its first round and 29,081 after four. The 1,749 left (``5_route_drc.rpt``, binned by a probe script):

.. list-table::
   :header-rows: 1

   * - Where
     - Violations
     - Kind
   * - top pins on the north and south edges
     - 563
     - 297 shorts and 266 spacing on M5 and M7, each pin against a VDD or VSS strap
   * - top pins on the west edge
     - 402
     - non-rectangular shapes (Rect Only) on M4, AXI and scan pins
   * - west strip (x 1 to 80 um)
     - 511
     - 230 shorts, 147 end-of-line keep-out on M2 to M5, 51 Rect Only, the rest spacing; most at
       y 180 um, the edge between the south bands and the control fence, and at y 289 um
   * - slice pins in the channels
     - 177
     - 175 shorts where top wires meet slice pins at the slices' west edges
   * - elsewhere
     - 96
     - 75 Rect Only on M5, spacing and shorts

Both pin kinds come from ``pins.tcl``. The north and south pins lay under straps because the blocked
spans were gathered with ``dict lappend blocked $edge $layer_name ...``, which appends the layer's name
and the span as two values under the edge, so that each layer kept only one span and no track under a
strap was refused: ``copy_data[2162]`` stood at x 97.632 to 97.656 um, on the edge of the VDD strap at
97.632 to 97.752 um. The west pins were drawn 24 nm wide in x and 96 nm long in y, across M4's
direction, so every wire that met one made a non-rectangular shape. Both are mended from run top-14 on.
The picture of the routed top with the router's violations is ``runs/bfe_top_routed.png``.

``signoff run`` on run top-12b (checks routing, lvs, placement, slack, electrical, parasitics and
corners, ``-j 8``; the final database and GDS with slice-5's GDS):

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-8h
     - Run top-12b
   * - routing
     - 39 of 43 rule items fail (29,081 router violations)
     - 33 of 37 items fail: 1,753 rule violations (441 Rect Only on M4, 366 shorts on M5, 146 spacing
       on M5, 122 on M7, the rest under 111 each) and 829 shorts; no open net
   * - lvs
     - 178 shorts; 4,440 n-wells without a tap
     - 50 shorts; 4,440 n-wells without a tap, as in run top-8h (the five printed lie inside
       ``u_slice_3``; the rest were not read)
   * - setup at SS
     - -528.4 ps, 3,007 endpoints, TNS -172.8 ns
     - -630.7 ps (``u_slice_3/stat_noroute[0]`` into the event hop
       ``u_counters.g_event[3].g_far.hop[6]``), 3,259 endpoints, TNS -266.8 ns; -407.0 ps at TT,
       -243.8 ps at FF on the same path
   * - hold
     - -67.3 ps at FF, 611 endpoints
     - -50.7 ps at SS, -50.6 ps at TT, -46.5 ps at FF (619 endpoints), ``copy_ready[2]`` into
       ``u_retime_2.release_skid_ahead[1]``
   * - removal (shift)
     - -105.2 ps at SS
     - -128.7 ps at SS, ``axil_rst_n`` into ``u_axil_reset_sync.capture[0]``
   * - output ports
     - 
     - setup -8.8 ps at SS into ``scan_out[8]``; hold -0.5 ps at FF into ``release_handle[159]``
   * - slew at SS
     - 5,621 pins over 320 ps
     - 8,312 pins over, worst 1.003 ns on ``u_retime_3.copy_skid[538]/D``
   * - placement, parasitics, corners
     - pass
     - pass

The worst slews are the copy and release nets of the north-row slices, which end on the retiming
registers in the south strip. The flow's extraction of ``u_retime_3.slice_copy_handle[18]`` holds
52 fF and one resistor of 7,034 ohm: the net leaves slice 3's pin in the middle channel (x 521.4,
y 250.5 um) and runs 225 um down to y 25.4 um on M3, whose extraction rule gives 31.3 ohm/um, in the
11 um channel just west of slice 7, rather than on M7 over the slice (12.5 ohm/um), where the
placement estimate put it. Global routing had already left 3,797 slew and capacitance misses
(``5_1_grt.log``), and no stage repairs after the global route. The setup miss is the event hop of
run top-12b's paths at global route (above).

Run top-13: event hops free, horizontal wires estimated on M4 (global route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run top-13 took three changes from the paths of run top-12b to global route, beside its detailed route:

- The event hops (``g_event`` and ``arrived``) join no fence and are not absorbed, so that the placer
  strings them between their slice and the band.
- The placement estimate of signal wires is M4 horizontally and M7 vertically (``layer_rc.tcl``): east
  and west a net runs only in the strips and channels on M2, M4 and M6, where the M7 estimate hid the
  corridor nets' slews.
- ``post_cts.tcl`` repairs slew and capacitance once more after the tree step's corridor buffers (two
  nets, two buffers in run top-13).

Its first legalization then stopped on the flow's placement check (DPL-0033): a band member and a free
cell met one site apart across the strip's edge, against one site of padding each. Legalization in run
top-13 pads no cell (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0``); global placement keeps two sites.

.. list-table::
   :header-rows: 1

   * - Global route
     - top-12b
     - top-13
   * - overflow after 15 rounds
     - 257
     - 481
   * - setup, TNS (SS)
     - -660.9 ps, -311.3 ns
     - -515.7 ps, -333.6 ns
   * - hold (FF)
     - -63.9 ps
     - -49.7 ps
   * - endpoints below -500 / -300 / -100 / 0 ps
     - 11 / 54 / 635 / 2,198
     - 0 / 25 / 825 / 2,268

No hop register fails in run top-13; the hops' last leg now ends on the band's event register
(-413.0 ps, 58 endpoints). The bridge's ``request_valid`` rose from -683.0 to -201.6 ps. The drop
counters (1,670 endpoints, -224.7 ps), the read registers (-436.3 ps) and the slices' ``head_data``
inputs (986 endpoints, -136.1 ps) are what is left. On a drop counter's worst path at global route in
run top-12b, the data took 974 ps from the event register through the drop selection and the increment,
and the drop clock gate's branch clocked the capture register 108 ps before the launch register. The
read registers' selects fan out through chains of BUFx2 with 10 loads each (288 ps of slew). Run
top-13's changes are in the flow from this pass on; its tree and global route were not carried further.

What failed or was not checked
------------------------------

- Run 8h's detailed route had not ended when this pass was landed (53,328 violations after its first
  round), and the top's timing at global route is -701.6 ps setup and -109.7 ps hold, not yet read.
- The top's registers arrive 67 ps after their target on the estimate (run 8c; 115 to 119 ps in run 7),
  against the 25 ps of the skew budget. The gated retiming and counter registers set that.
- The tree reaches the slice pins at 408.6 to 418.8 ps on the estimate, against the 330 ps budget, and
  the slice itself takes 496.5 ps on its routed wires (run slice-5), so insertion from the corner is far
  over 595 ps.
- The top's hold is repaired after the tree since run 8 (-33.2 ps left on the estimate), and the
  routed-database repair stays off.
- Run 8c onwards reads views of the routed slice; runs 4 to 8b read views of its clock-tree database.
- ``signoff run`` on the top ran in full (``-j 4``) without a routed database: lock, design, size,
  bench, coverage and mutants pass, and every layout and timing check stops on the missing
  ``6_final.odb``. Each stands in ``signoff/pending``.
- The end of detailed routing, antenna repair (none before detailed routing, as the platform has no
  diode cell), the GDS merge with the slices' GDS and the bump pads' spacing at DRC are untried at the
  top.
- The two ``[[crossing]]`` entries for ``rst_n`` and ``axil_rst_n`` are untried, because the crossings
  check reads the routed database.
- The counters' event hops (one register stage a slice column) sit in the west-strip fence rather than
  in the channels they were meant for. Their names after synthesis do not give each register's stage, so
  a fence by name was dropped.
