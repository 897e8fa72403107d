Runs
====

Timing is at SS with the functional SDC. Before the clock tree it uses ideal clocks and estimated wires.
Overflow is the global placer's density overflow until global routing has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - slice-1
     - bfe_slice
     - placement (previous RTL revision)
     - 0 (worst +23.5)
     - 0
     - not judged
     - not kept
     - not run
     - 50,541 cells, 53.1%
     - folded into bfe_slice_place.rst
   * - slice-2
     - bfe_slice
     - placement
     - 0 (worst +33.5)
     - 0
     - not judged
     - 0.099
     - not run
     - 51,753 cells, 53.4%
     - bfe_slice_place.rst
   * - slice-3a
     - bfe_slice
     - clock tree, hold repair stopped (RSZ-0060)
     - -36.8
     - not kept
     - -47.8 (FF), 11,462 buffers
     - not reached
     - not run
     - not kept
     - bfe_slice_route.rst
   * - slice-3b
     - bfe_slice
     - global route, not converged
     - -36.8 (after the tree)
     - not kept
     - +15 margin met after the tree (3,489 buffers)
     - 1,568 cells after 20 rounds
     - not run
     - 53,563 cells before repair
     - bfe_slice_route.rst
   * - slice-3c
     - bfe_slice
     - global route; detailed route stopped in round 2
     - -70.3
     - -0.07
     - -73.8 (FF)
     - 2 cells
     - 39,080 after round 1 of detailed routing
     - +1.8% in hold repair at global route
     - bfe_slice_route.rst
   * - slice-4
     - bfe_slice
     - detailed route bounded to rounds 0 to 3, RTL before the freeze (d6c9ec6)
     - -51.5 (global route, before the stage was lost)
     - not kept
     - +6.6 (FF, global route, before the stage was lost)
     - 0 cells after 11 extra rounds
     - 31,646 after round 0 of detailed routing
     - +2.8% in hold repair after the tree
     - bfe_slice_route.rst
   * - slice-5a
     - bfe_slice
     - clock tree (skid buffer gated by ``copy_ready``)
     - +0.4 (flow), -16.0 (probe)
     - not kept
     - +15 margin met after the tree (7,669 buffers)
     - not reached
     - not run
     - 7,991 um2 of cells at scan size
     - bfe_slice_route.rst
   * - slice-5
     - bfe_slice
     - routed with GDS, frozen RTL; detailed route bounded to five rounds; full sign-off run
     - -291.6 (sign-off, extracted; -4.1 after the tree)
     - -18.33
     - -54.5 (FF, sign-off)
     - 0 after global routing
     - 28 router violations; 16 at sign-off, 1 short
     - 66,467 cells, 56.8% of the core with the macros; SLVT 20.0%
     - bfe_slice_route.rst (run slice-5)
   * - top-1
     - bfe_top
     - global placement, detailed placement failed
     - -4,283 (no repair)
     - -3,878
     - +20 (FF)
     - 0.099
     - not run
     - 44,719 own cells
     - bfe_top_place.rst (run 1)
   * - top-2
     - bfe_top
     - placement (legal)
     - -883
     - -651
     - +21 (FF)
     - not kept
     - not run
     - 44,293 own cells, south strip 43.7%
     - bfe_top_place.rst
   * - top-3
     - bfe_top
     - placement (legal)
     - -369
     - -67
     - +21 (FF)
     - not kept
     - not run
     - 43,630 own cells
     - bfe_top_place.rst (run 3)
   * - top-4
     - bfe_top
     - clock tree (global route stopped at pin access)
     - -333
     - -16.1
     - not repaired after the tree
     - not reached
     - not run
     - 43,494 own cells
     - bfe_top_route.rst (run 4)
   * - top-5
     - bfe_top
     - global route, removing overflow (not finished)
     - -387
     - -21.4
     - not repaired after the tree
     - not reached
     - not run
     - 43,494 own cells
     - bfe_top_route.rst (run 5)
   * - top-6
     - bfe_top
     - global route with overflow allowed, stopped after 21 rounds without converging (no GDS)
     - -72.5 (after the tree)
     - not kept
     - not repaired after the tree
     - 20,000 cells listed after 5 rounds (the report's limit)
     - not reached
     - 43,494 own cells
     - bfe_top_route.rst (run 6)
   * - top-7a
     - bfe_top
     - global route, 10 rounds, not converged (20 um west strip)
     - -111.3 (after the tree, repair stopped)
     - -101.5
     - not repaired after the tree
     - 177,934 after 10 rounds
     - not reached
     - 20 um west strip, die 629.802 x 474.660 um
     - bfe_top_route.rst (run 7)
   * - top-7b
     - bfe_top
     - global route, 10 rounds, not converged (40 um west strip)
     - -105.0 (after the tree, 1,000 moves)
     - -83.6
     - not repaired after the tree
     - 95,084 after 10 rounds
     - not reached
     - die 650.538 x 474.660 um
     - bfe_top_route.rst (run 7)
   * - top-8b
     - bfe_top
     - global route, 10 rounds, not converged (corridor buffers, 40 um west strip)
     - -93.4 (after the tree)
     - -1.9
     - -28.2 (FF, after repair)
     - 45,830 after 10 rounds (west strip 23,438)
     - not reached
     - die 650.538 x 474.660 um
     - bfe_top_route.rst (run 8)
   * - top-8c
     - bfe_top
     - global route, 30 rounds, then stopped as the router dropped non-default rules
     - -98.9 (after the tree)
     - -5.0
     - -33.2 (FF, after repair)
     - 801 after 25 rounds
     - not reached
     - 60 um west strip, die 669.546 x 474.660 um
     - bfe_top_route.rst (run 8)
   * - top-8d to 8h
     - bfe_top
     - global route with the rules held back: 461 overflow after 15 rounds; the stage's later steps
       stopped 8d to 8g (see the record)
     - as 8c
     - as 8c
     - as 8c
     - 461 after 15 rounds
     - 8h: routed in four rounds, 29,081 violations left (25,125 in the west strip), GDS
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (run 8h routed)
   * - top-8h signed
     - bfe_top
     - routed, GDS, sign-off without drc
     - -528.4 (SS, signoff slack)
     - -172.8
     - -67.3 (FF)
     - 461
     - 29,081; lvs 178 shorts
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (sign-off of run 8h)
   * - top-9
     - bfe_top
     - global route with repair on its parasitics (probe, stopped in hold repair)
     - -298.8 (global route)
     - -67.8
     - -109.5 before hold repair
     - as 8h
     - not reached
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (top-9)
   * - top-10
     - bfe_top
     - global route, cell padding 2 and 1, repair_design after the tree
     - -444.4 (global route)
     - -182.0
     - -87.7
     - 225 after 15 rounds
     - not reached
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (runs top-10 and top-11)
   * - top-10b
     - bfe_top
     - first detailed round, then killed for memory; top-10 with test_mode's net repaired
     - -507.1 (global route)
     - -218.1
     - -64.3
     - 223 after 15 rounds
     - 35,242 after the first round
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (runs top-10 and top-11)
   * - top-11
     - bfe_top
     - global route, cell padding 4 and 2
     - -523.0 (global route)
     - -233.7
     - -114.5
     - 220 after 15 rounds
     - not reached
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (runs top-10 and top-11)
   * - top-12
     - bfe_top
     - global route; counter bands in the west strip, one fence legalized from its ends
     - -1,079.2 (global route)
     - -987.7
     - -200.8
     - 24,034 after 15 rounds
     - not reached
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (counter bands)
   * - slice-6
     - bfe_slice
     - routed-database repair of slice-5 on the global routes, every net stripped; detailed route not run
     - -17.3 (global routes, repair), -291.6 (extracted, before)
     - -3.4 (global routes)
     - +20.0 (global routes, 8,227 buffers)
     - not applicable
     - not reached
     - +3.9% cell area
     - bfe_slice_route.rst (run slice-6)
   * - top-12b
     - bfe_top
     - routed and final GDS (slice-5's GDS); top-12 with fence members pulled inside before legalization; sign-off of every check but drc and the clock and constraint checks
     - -630.7 (sign-off, SS)
     - -266.8
     - -50.7 (sign-off, SS)
     - 257 after 15 rounds
     - 1,749 after six rounds (965 at the top's pins)
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (run top-12b routed)
   * - top-13
     - bfe_top
     - global route; event hops free, horizontal wires estimated on M4, repair after the corridor buffers
     - -515.7 (global route)
     - -333.6
     - -49.7
     - 481 after 15 rounds
     - not reached
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (run top-13)
   * - top-14
     - bfe_top
     - routed and final GDS (slice-5's GDS); top-13 with the pin script mended and a resistance-aware global route; sign-off of every check but drc and the clock and constraint checks
     - -520.2 (sign-off, SS)
     - -214.7
     - -44.6 (sign-off, SS); -14.0 at FF
     - 491 after 15 rounds
     - 1,886 after six rounds
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (run top-14)
   * - slice-6b
     - bfe_slice
     - routed-database repair of slice-5, every net routed again, database written before the extraction; sign-off of its layout and timing checks
     - -66.0 (sign-off, SS)
     - -0.964
     - +1.7 (sign-off)
     - not applicable
     - 11 after seven rounds; drc and LVS pass
     - +3.9% cell area
     - bfe_slice_route.rst (run slice-6b)
   * - top-15
     - bfe_top
     - routed and final GDS with slice-6b's views and GDS; counter read in two stages, head port buffers at their ports, north-row bus outputs buffered, two-track pin margin; sign-off of every check but drc, clocks, sdc, constrained and exceptions
     - -325.2 (sign-off, SS)
     - -90.6
     - -50.1 (sign-off, SS); -26.4 at FF
     - 211 after 15 rounds
     - 576 after six rounds
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (run top-15)
   * - top-15r
     - bfe_top
     - global routes of top-15's tree database again, with the flow's repair on the global routes and the trunk rule single-width on M4 to M6; detailed routing, no GDS
     - -149.9 (global route, SS)
     - -33.4
     - +14.8 (global route)
     - 211 after 15 rounds
     - 250 after six rounds (no Rect Only)
     - +1,663 buffers over top-15's tree
     - bfe_top_route.rst (runs top-15r and top-16)
   * - top-16
     - bfe_top
     - routed and final GDS: scan chains from the flop nearest their ports, repair on the global routes, trunk rule single-width on M4 to M6 for detailed routing; sign-off of every check but drc
     - -177.0 (sign-off, SS)
     - -44.06
     - -3.9 (sign-off, SS); -8.5 at FF; -22.0 in shift
     - 211 after 15 rounds
     - 197 after six rounds (191 shorts at the slices' west-edge pins)
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (runs top-15r and top-16, run top-16 routed)
   * - probes 16a to 16c
     - bfe_top
     - global routes of top-16's tree database without repair: strips at the slices' west edges, and the pins' routing cells without M5 and M7
     - not read
     - not read
     - not read
     - 211, 211, 233
     - not routed
     - as top-16
     - bfe_top_route.rst (pin strips)
   * - top-17
     - bfe_top
     - global routes of top-16's tree database again with the pin strips and the repair; detailed routing
     - -101.7 (global route, SS)
     - -43.4
     - +13.9 (global route)
     - 233 after 15 rounds
     - 77 after six rounds (76 shorts at the west-edge pins of u_slice_1 and u_slice_5)
     - +988 hold and 558 slew buffers on the global routes
     - bfe_top_route.rst (pin strips)
   * - top-18
     - bfe_top
     - from placement on top-16's synthesis and floorplan: pin strips, event hops one column apart, BUFx8 long-bus buffers, hold repair after the tree bounded at 30% (the first tree stage stopped at 20%, RSZ-0060)
     - -95.8 (global route after its setup repair, SS; hold repair still running)
     - -3.9
     - not read
     - 234 after 15 rounds
     - not routed
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (run top-18)
   * - slice-6b rebuilt
     - bfe_slice
     - run slice-6b built again from the committed files on a new machine, same thread counts
     - -66.0 (sign-off, SS)
     - -0.964
     - +1.7 (sign-off, every corner)
     - as slice-6b
     - 32,709 to 28 in detailed routing, then 11 after the repair's route of every net (seven rounds); sign-off drc and LVS pass
     - as slice-6b
     - bfe_top_route.rst (rebuild on a new machine)
   * - top-19p
     - bfe_top
     - test bed against the rebuilt slice's tree-stage views: scan chains reordered by clock leaf after the tree, AXI inputs' shift-kind hold check (first version), pin cells 3 um deep; through its global routes with the repair, not routed in detail
     - -135.8 (global route, SS, u_slice_3/rst_n); -97.8 after the tree
     - -3.40
     - +14.2 (global route); 357 hold buffers in the tree stage, 8,968 without the reorder
     - 230 after 15 rounds
     - not routed
     - die 669.546 x 474.660 um
     - bfe_top_route.rst (run top-19p)
   * - probes 19a and 19b
     - bfe_top
     - global routes of top-19p's tree database without repair: pin cells blocked 0.9 and 3.0 um into the slices
     - not read
     - not read
     - not read
     - 231, 230
     - not routed; 9 and 0 west-edge pins reached on M7 inside a slice
     - as top-19p
     - bfe_top_route.rst (run top-19p)
   * - probe 19g
     - bfe_top
     - top-19p's tree stage with the 16 copy clock gates split by place into 16 each (not adopted)
     - -129.1 (after the tree, SS)
     - -77.2
     - +14.1 after the tree (6,851 hold buffers)
     - not routed
     - not routed
     - as top-19p
     - bfe_top_route.rst (run top-19p)
   * - top-19
     - bfe_top
     - main build from synthesis against the rebuilt slice's views with top-19p's flow; routed (five rounds,
       0 violations), GDS, sign-off but for drc and the clock and constraint audits
     - -204.2 (sign-off, SS, ``head_data[4073]`` into ``u_slice_7``); -96.1 at global route; -97.7 after the
       tree
     - -13.95
     - met at SS, -9.3 at FF, -8.6 in shift at FF (sign-off)
     - 232 after 15 rounds
     - 0 router violations; deck not run
     - die 669.546 x 474.660 um, cells 20.0% of the free area
     - bfe_top_route.rst (run top-19)
   * - top-20, top-20b, top-20c, top-20d, top-20e
     - bfe_top
     - probes through the tree: the retiming stage's copy gates fed without ``copy_ready`` by a buffer
       read in turn, by a held data select, and by gates held at the pin (not adopted)
     - -93.2, -89.8, not finished, -134.4, -90.7 (after the tree, SS)
     - -249.8, -187.4, not finished, -48.8, -26.4 (endpoints)
     - +1.2, -55.0, not reached, -44.5, -20.1
     - not routed
     - not routed
     - as top-19
     - bfe_top_route.rst (runs top-20 to top-20f)
   * - top-20f
     - bfe_top
     - probe: the skid gate enabled by every beat, release handles on plain enables, copy handshake pins
       beside the release pins (not adopted); global routes stopped in their hold repair
     - -111.4 at global route (``u_slice_6/head_last``); -67.6 after the tree
     - -7.30 (endpoints, global route)
     - -54.4 after the tree
     - not kept
     - not routed
     - as top-19
     - bfe_top_route.rst (runs top-20 to top-20f)
   * - slice-7
     - bfe_slice
     - ECO on run slice-6b's routed database (``SLICE_ECO_STAGE=1``), routed on its second attempt after
       DRT-1231, full sign-off; not adopted
     - -69.7 (sign-off, SS, ``found_row[7]`` into ``residue_lowest[17]``), 10 endpoints
     - -0.273
     - -0.08 at FF, 1 endpoint (sign-off)
     - not applicable
     - 5 after 64 rounds; drc and LVS pass
     - 72,303 placed cells, 59.2%
     - bfe_slice_route.rst (run slice-7)
   * - top-19m
     - bfe_top
     - run top-19's routed database with the final-stage metal fixes: bump pads as bars, two short
       double-width clock pieces widened; full sign-off
     - as top-19 (sign-off, SS)
     - as top-19
     - as top-19
     - as top-19
     - deck passes on 644 of 3,216 windows (run top-19: M9.W.5 on every pad, M7.W.3 at two places)
     - as top-19
     - bfe_top_route.rst (run top-19m)
   * - slice-8
     - bfe_slice
     - release-queue RTL (design review findings 24 and 25) from synthesis through detailed routing and
       the routed-database repair (8,306 hold buffers) with every net routed again, GDS, full sign-off
       (SIGNOFF OPEN, 20 checks passed) with ``--record``
     - -68.1 (sign-off); -235.7 before repair
     - -3.25 (sign-off)
     - -39.1 at FF (sign-off)
     - 0 after global routing
     - 10 after the repair's seven rounds; sign-off: 5 shorts, 4 spacing markers
     - 54,132 cells after synthesis, 10,112 um2
     - bfe_slice_route.rst (run slice-8, run slice-8's full sign-off)
   * - slice-8e
     - bfe_slice
     - the ECO stage on a copy of run slice-8's routed database: clock-pin, hold, slew, port and setup
       edits, then a detailed route of the whole slice
     - +20.1 after the edits (new nets unextracted)
     - 0 after the edits
     - +5.0 after the edits
     - not run
     - not routed: three attempts stopped on pins without access (DRT-1231), the fourth stopped by hand
     - 845 nets to route again
     - bfe_slice_route.rst (run slice-8e)
   * - probes 21a to 21c
     - bfe_top
     - global routes without repair, against views of a clock-tree database of the previous RTL's slice:
       M3 and M5 kept out of the channels and the east margin (not adopted)
     - not timed
     - not timed
     - not timed
     - 230 (21a), 3,679 (21b), 3,024 (21c)
     - not routed
     - as top-19
     - bfe_top_route.rst (probes 21a to 21c)
   * - top-21
     - bfe_top
     - release-queue RTL against run slice-8's views, clock pin offset in the SDC; synthesis through
       detailed routing, the final stage's database and GDS, full sign-off (SIGNOFF FAIL on items that
       no pending row covered)
     - -209.9 (sign-off, extracted)
     - -16.12 (sign-off)
     - -14.7 (sign-off, FF, shift)
     - 234 after global routing
     - 5 after six rounds; sign-off: 4 shorts, 2 M7 spacing markers
     - 44,107 cells, 11,173 um2, 420.7 mW (record)
     - bfe_top_route.rst (run top-21, run top-21's full sign-off)
   * - probes 22a to 22e
     - bfe_top
     - global routes without repair on run top-21's tree: M3 and M5 kept out of the channels and the east
       margin by region adjustments (22a to 22d) or obstructed in the east margin (22e, adopted)
     - not timed
     - not timed
     - not timed
     - 6,218 (22a), 4,422 (22b), 1,881 (22c), 234 (22d, 22e)
     - not routed
     - as top-21
     - bfe_top_route.rst (probes 22a to 22e)
   * - slice-9
     - bfe_slice
     - waiting-copy RTL: four seed entries, five working registers; four syntheses, each judged after
       its tree; global route converged with a 5% M5 reserve (probe slice-9b); routed-database repair
       with the ECO stage's edits, every net routed again, GDS, full sign-off (SIGNOFF FAIL on rows that
       matched nothing, then OPEN with the rows rekeyed) with ``--record``
     - -167.1 (sign-off); +0.05 after the tree; -267.5 before repair
     - -1.04 (sign-off)
     - -17.3 at FF (sign-off)
     - 23 cells (10% M5 reserve), 0 (5%)
     - 212 after the repair's six rounds; sign-off: 47 shorts, one hotspot
     - 56,822 cells, 11,465 um2, 46.39 mW (record)
     - bfe_slice_route.rst (run slice-9, run slice-9's full sign-off)
   * - top-22
     - bfe_top
     - last RTL against run slice-9's views; east margin without rows, obstructed on M3 and M5;
       synthesis through the tree, global routing stopped with the session
     - -146.6 after the tree
     - -75.0 after the tree (endpoints)
     - +14.4 after the tree (15 ps margin)
     - 463 without repair (probe 22f); 463 in a second start, stopped in its hold repair (setup -101.7
       after its setup repair)
     - not routed
     - as top-21
     - bfe_top_route.rst (run top-22)
   * - slice-9e
     - bfe_slice
     - the ECO stage on run slice-9's routed database: edits on the extracted wires, then every net routed
       again (two pins without access stopped the route of the edited nets); the slice's product
     - -110.2 (extracted, ECO end)
     - -0.31
     - -0.9
     - as slice-9
     - 87 after six rounds
     - as slice-9
     - bfe_slice_route.rst (run slice-9e)
   * - top-23
     - bfe_top
     - copy registers clocked through 17 gates of 32 bits, skid registers loaded while empty, clock gates
       padded one by one; synthesis through the tree, global routing stopped for run top-24
     - -129.1 after the tree
     - -20.0 after the tree (endpoints)
     - +14.7 after the tree
     - not routed
     - not routed
     - as top-22
     - bfe_top_route.rst (runs top-23 and top-24)
   * - top-24
     - bfe_top
     - top-23 with one leaf buffer under each small clock gate instead of a tree; from run top-23's
       placement
     - -87.6 after the tree; -73.9 at global route; -170.7 routed (OpenSTA on the SPEF, SS)
     - -11.4 after the tree, -6.64 at global route (endpoints)
     - +14.3 after the tree, +13.2 at global route
     - 465 at global route
     - 17 after five rounds (east edge of column 0)
     - as top-22
     - bfe_top_route.rst (runs top-23 and top-24)
   * - top-25
     - bfe_top
     - against run slice-9e's views, copy handshake pins at the bus middle; synthesis through global
       routing
     - -45.5 after the tree (before its corridor buffers); -115.4 at global route (``u_slice_3/rst_n``)
     - -5.1 after the tree, -3.09 at global route (endpoints)
     - -52.5 after the tree, +15.1 at global route
     - 463 at global route
     - not routed
     - as top-22
     - bfe_top_route.rst (run top-25)
   * - top-26
     - bfe_top
     - top-25 with the release pins at the bus middle and the reset tree buffered every 80 um; floorplan
       through the final stage and a full sign-off
     - -26.9 after the tree (before its corridor buffers); -53.8 at global route; -170.1 signed off (SS)
     - -1.43 after the tree, -3.37 at global route (endpoints); -7.06 signed off
     - -76.4 after the tree, -47.9 at global route; -70.7 signed off (SS), -63.2 (FF)
     - 464 at global route
     - 18 after five rounds (east edge of column 0)
     - as top-22
     - bfe_top_route.rst (run top-26, its sign-off: SIGNOFF FAIL)
   * - top-26e
     - bfe_top
     - the top's ECO stage on run top-26's routed database (first round, session by session): edits on
       the extracted wires, then every signal net routed again after a pin without access
     - -169.0 extracted at the start; -6.6 after the edits (estimates); -234.9 routed, extracted
     - -6.93 at the start; -0.02 after the edits; -25.38 routed
     - -69.8 at the start; -50.0 after the edits; -48.6 routed
     - as top-26
     - 261 after five rounds of the second attempt (the first stopped on DRT-1231)
     - as top-22
     - bfe_top_route.rst (run top-26e)
