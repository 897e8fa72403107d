bfe_top: placement
==================

Two runs took the top from RTL to placement with the slices as black boxes. The
slice views came from the slice's floorplan database (139.32 x 211.68 um, no
placement, no parasitics), so every slack below is an estimate. Timing used
estimated wire parasitics and ideal clocks, setup at SS and hold at FF. Run 1
stopped in detailed placement. Run 2 (``make top-place``) gives a legal
``3_place.odb``, shown in bfe_top_placed.png.

Run 1
-----

Synthesis gave 44,719 cells of the top's own, 9,048 of them flip-flops of the
eight retiming stages. The die was 618.30 x 459.54 um with a south strip of
16.2 um. Detailed placement failed in the south third of the die::

    Total Placement Failures:       1067
    [ERROR DPL-0036] Detailed placement failed.

repair_design after global placement was stopped at 36,000 of 63,770 nets,
after more than 20 minutes, and timing-driven global placement had stopped on
the reset net::

    [CRITICAL RSZ-2008] buffering pin input4299/Y: wire step options empty

We found five causes.

- The south strip was one INCLUSIVE region whose group held 32 cells, because
  the scan swap rebuilds every flip-flop after the floorplan. Global placement
  and the legalizer keep a region's rows for its own group, so the retiming
  stages and 4,561 output buffers were pushed into the channels, where 1,067
  cells found no row.
- Only flip-flops and clock gates keep their module's name after flat
  synthesis. Even a filled fence would have held about 1,130 of the 3,560
  cells of each stage and left its muxes, inverters and port buffers outside.
- The scan enable is a single net of 14,225 pins. A stack of the stalled
  repair showed it in ``ReduceToPiElmore::reduceElmoreDfs``: every flip-flop
  that repair resized made the delay calculator reduce the whole net again.
  With that net split, repair still slowed near the end, in
  ``checkEdgeClkSlew``, where each resized flip-flop changes the slew on the
  clock net and its 2,000 sinks are timed again.
- Routability mode saw 83% of the global-routing tiles overflowed, because only
  M7 crosses the slices, and six rounds of inflation did not converge.
- After repair, the stage report (report_metrics) searched paths from all
  registers and was still running after three minutes. scan_en reaches the
  clock gates' test enables, the case in which that search is known not to end.

Run 2
-----

The fixes are in flow/bfe_top.

- The flow's own port buffering is off. pre_global_place.tcl buffers the ports
  itself and then builds EXCLUSIVE fences: one a column in the south strip,
  under the column's two slices, for u_retime_i and u_retime_i+4, and one in
  the west strip for u_counters, u_cfg_bridge, u_axil_slave and both reset
  synchronizers. Named cells seed the fences. A free cell joins a fence when
  every cell it shares a net of 32 pins or fewer with is in that fence or free,
  and at least one is in it.
  This puts 7,118 cells in each column (1,197 um2) and 20,427 in the west strip.
  4,321 cells stay free, mostly the head port buffers.
- The south strip is sized from those 1,197 um2 at 45% over the slice width,
  19.44 um (config.mk). The die grows to 618.30 x 462.78 um.
- pre_resize.tcl splits the scan enable by location into 512 clusters of 32
  pins or fewer, under 16 buffers, and gives the clocks an ideal slew of 30 ps
  for the repair session.
- pre_detail_place.tcl moves the repeaters that repair put over a slice
  (10,160 cells) to just outside the nearest slice edge, and adds every free
  cell that lies in a fence to that fence (3,483 cells, a tie cell among
  them).
- Routability mode and the stage reports are off (GPL_ROUTABILITY_DRIVEN = 0,
  SKIP_REPORT_METRICS = 1). Timing-driven mode stays off.

Placement blockages over the slices were tried too. They broke global
placement, which counted their area into every fence (``GPL-0304 RePlAce
diverged``), and the rows under the slices are already cut, so we left them
out.

Global placement converged to an overflow of 0.099 in every region, and the
legalizer placed every cell::

    Total Placement Failures:          0
    max displacement           10.3 u
    [INFO FLW-0012] Placement violations .

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Cells of the top (synthesis)
     - 44,719
     - 44,293
   * - South strip
     - 16.20 um
     - 19.44 um
   * - Retiming cells in the south strip
     - 32
     - 28,472
   * - repair_design
     - stopped after 30 min
     - 249 s, 11,676 buffers, 687 resized
   * - Detailed placement
     - 1,067 cells failed
     - legal
   * - Setup WNS (SS)
     - -4,283 ps
     - -883 ps
   * - Setup TNS (SS)
     - -3,878 ns
     - -651 ns
   * - Hold WNS (FF)
     - +20 ps
     - +21 ps
   * - Worst reset bound (rst_n to u_slice_7)
     - -269 ps
     - +218 ps
   * - Worst AXI output (s_axil_wready)
     - -183 ps
     - -634 ps

Run 1's figures are from global placement without repair. Run 2's are from
``3_place.odb``.

Utilization of the strips in run 2, cell area against the strip's area:

.. list-table::
   :header-rows: 1

   * - Area
     - Cells (um2)
     - Area (um2)
     - Utilization
   * - Retiming fence, each column
     - 1,232 to 1,241
     - 2,671
     - 46.1 to 46.5%
   * - West fence
     - 3,696
     - 9,261
     - 39.9%
   * - South strip, with the channel mouths and taps
     - 4,975
     - 11,373
     - 43.7%
   * - North strip
     - 167
     - 4,645
     - 3.6%
   * - Channels
     - 1,215
     - 22,274
     - 5.5%

Worst paths
-----------

The worst setup paths are the 48-bit event counters in u_counters. The path
from head_count[0] to head_count[47] of g_count[3] ripples through about 30
half adders (HAxp5) and arrives at 1,726 ps, against 843 ps required. The cells
sit together in the west fence, so placement cannot mend this. The counters
need a faster adder from synthesis or a split carry in the RTL.

The AXI ready outputs miss by up to 634 ps. s_axil_wready starts at
u_core_reset_sync.reset_q, passes two chains of three repeaters along the west
fence and leaves with its 727 ps output budget. The west fence is 20 um wide and 460 um
tall, and its cells spread over most of that height.

Time per stage
--------------

Run 2, with 2 threads for the floorplan, 4 for global placement and 8 after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 1 min 31 s
   * - Floorplan (with scan swap and setup repair)
     - 4 min 6 s
   * - Global placement (fences 185 s, placer 109 s)
     - 7 min 40 s
   * - Repair (repair_design 249 s)
     - 4 min 54 s
   * - Detailed placement
     - 3 min 40 s

What failed or was not checked
------------------------------

- The scan enable still breaks the slew limit (165 ns at
  u_retime_3.copy_skid[367]/SE). Each slice's scan_en pin carries 10,677 fF in
  its view, because the views come from the unrepaired floorplan database, and
  the tree clusters put those pins together with flip-flops. Views from the
  placed slice, and the slices' own pins kept out of the clusters, should cure
  it. Functional timing does not see it (scan_en is held at 0).
- Setup at SS misses by 883 ps, on the counters and the AXI outputs above.
- The top's own scan chains are not stitched yet.
- The stages of top.mk do not follow changes to config.mk and the hooks. Run 2
  needed ``clean_floorplan`` and ``clean_place`` by hand.
- No clock tree, routing, sign-off or early check was run on the top.

Run 3
-----

Run 3 changed two inputs. The slice views were written again from the placed slice database
(bfe_slice_place.rst), and synthesis of the top went without the stock adder map (``ADDER_MAP_FILE`` empty,
``SYNTH_ARGS = -noabc``, as in the slice), because the counters' 48-bit increments had been mapped as
ripple chains of half adders. The top then has 43,630 cells of its own. Timing was read from
``3_place.odb`` with estimated parasitics and ideal clocks::

    worst slack max -369.26
    tns max -67425.83
    worst slack min 20.54

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Setup WNS at SS
     - -883 ps
     - -369 ps
   * - Setup TNS at SS
     - -651 ns
     - -67 ns
   * - Hold WNS at FF
     - +21 ps
     - +21 ps
   * - Worst counter endpoint
     - -883 ps
     - -202 ps (``g_drop[2].value[31]``)

The worst paths are now the AXI ready outputs (-369 ps). ``s_axil_awready`` and ``s_axil_wready`` are
gated in logic by the core domain's reset level, so a path launched by the core reset register on a ``clk``
edge must cross the west strip and leave within 182 ps of the ``axil_clk`` edge (909 ps less the 727 ps
budget). Placement cannot give that. The fix is in the RTL: the AXI side should read the core's state
from a register of its own clock and drive its ready outputs from flip-flops. The reset inputs of
``u_slice_6`` and ``u_slice_7`` miss their 338 ps bound by 32 and 49 ps, because the net crosses the
whole die from the west edge. The picture ``bfe_top_placed.png`` was of this run; it later showed the
placement of run top-8c, and now shows run top-16's (``bfe_top_route.rst``).
