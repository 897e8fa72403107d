Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in
it. Each finding below was shown with a concrete failing case, and the plan was changed for each. A second
review of the plan added findings 19 to 23. Findings 24 to 26 were shown on the RTL with mixed head
streams, and the design was changed for each. The last column names the bench run or flow step that covers
the finding. Bench runs are named as ``level:run``, for example ``slice:workload`` is the run
``+test=workload`` of ``tb/bfe_slice_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The first slice outline (186 x 124 um, landscape) cannot hold its macros: an 84 um BIFT macro with
       the 256x32 below it needs 128 um, and no fakeram can be turned because all its pins are on M4 on
       its long west side.
     - serious
     - Portrait outline, the larger of the 54% area and what the macro placement needs.
     - floorplan check in CI (macro edge rule, orientation), ``signoff run --early`` taps, placement
   * - 2
     - Clock insertion over budget: an 813 um trunk at 0.40 ps/um gives 355 ps at the top, and with 250 ps
       in the slice and the 5% late derate 635 ps against 595 ps.
     - serious
     - Portrait top shortens the trunk to about 770 um on M7 and M6 at double width. Budget 330 ps top
       and 200 ps slice.
     - own insertion script on flat SS timing (after the first clock tree)
   * - 3
     - A five-step walk of four extension headers takes a head every five cycles, and the next head's
       beats overwrite the window during steps 4 and 5.
     - serious
     - Walk in at most four cycles, two window registers used in turn.
     - ``slice:parser`` back-to-back four-header heads, ``slice:workload`` and ``slice:backlog`` head interval
   * - 4
     - Two working registers stall two-copy heads: two heads take 9 cycles (489 M copies/s).
     - serious
     - Three working registers, each busy 5 + 2c cycles.
     - ``slice:workload`` and ``top:workload``, copy interval at most 2.0
   * - 5
     - Complementing every byte of the power virus gives version 9, next header 0xC3 and a zero
       BitString, so every second head is dropped and IR is taken at half activity.
     - serious
     - Complement only fields that steer nothing, neighbors with complementary addresses and ports, the
       run prints its own rates.
     - ``slice:workload``, ``top:workload`` (rate figures printed in the power run)
   * - 6
     - The toggle handshake fails on a reset of one domain: a lost or repeated command, a commit with a
       cleared staging register in every slice, or a write taken while the core is in reset.
     - serious
     - Flags reloaded from the other domain in reset, never set to a constant. A command already in the
       core domain completes with its response dropped. The AXI slave holds its ready signals low while the
       core is in reset.
     - ``top:reset_core``, ``top:reset_axil``, ``top:reset_both``
   * - 7
     - An asynchronous reset assertion tears a table write: the commit address clears one edge before the
       write flag and row 0 is written with a half-cleared staging row.
     - serious
     - Synchronized assertion and release, a timed reset tree, no SRAM write in reset.
     - ``slice:reset`` and ``top:reset_*`` (tables read back), reset tree in static timing
   * - 8
     - A header chain or BitString past the window passes the parser, and bytes past the window leave
       unmasked.
     - serious
     - Drop reasons ``HEADER_PAST_WINDOW`` and ``BITSTRING_PAST_WINDOW``, window held at 120 to 128
       bytes.
     - ``slice:parser`` (chains ending at and one past the window)
   * - 9
     - Unrouted bits cost a loop turn each: with 16 valid rows an all-ones head takes 480 cycles.
     - serious
     - 256-bit valid vector in flip-flops, residue starts as BitString AND valid, no-route counted once.
     - ``slice:sparse``
   * - 10
     - A copy carried the original BitString AND F-BM: overlapping F-BMs during an update send one BFER two
       copies, and an F-BM without its own bit sends an empty copy.
     - serious
     - ``M = F-BM OR one-hot(k)``, copy and residue both taken from the residue before the update.
     - ``slice:overlap``
   * - 11
     - The IR split leaves the top short: alternating bumps feed 5,000 um2 each, about 2% against a 1.70%
       share.
     - serious
     - Slice 0.30% (2.1 mV) and top 1.85% (12.95 mV), wide M8 and M9 straps, several feed points under
       each pad.
     - ``signoff`` ir at both levels with bump sources (after routing)
   * - 12
     - A 288-bit BIFT entry with 256 bits of staging took two commits, and a head between them used a
       mixed entry.
     - minor
     - 288-bit staging, all three BIFT macros of a row written in one cycle.
     - ``slice:update``
   * - 13
     - BIFT and neighbor table are free on opposite cycles, so a neighbor commit in the BIFT's free cycle
       meets a copy's neighbor read.
     - minor
     - Commits scheduled in each macro's own free cycle, outcome stated in the interface.
     - ``slice:update``
   * - 14
     - AXI crossing skew: unmatched trees put about 450 ps of hold on the crossings.
     - minor
     - ``axil_clk`` tree built to the top ``clk`` registers' insertion.
     - flat timing at SS and FF, own skew script (after the clock tree)
   * - 15
     - Skew budgets of 40 + 30 + 30 ps leave no margin under 100 ps.
     - minor
     - 30 + 25 + 25 ps.
     - own skew script (after the clock tree)
   * - 16
     - Top cell count left out the skid buffers and the port buffers.
     - minor
     - The plan records where the top's cells go.
     - cell count at first synthesis in ``runs/``
   * - 17
     - The parse schedule read a single window register after the next head had overwritten it.
     - minor
     - Folded into 3.
     - as 3
   * - 18
     - Fixed register widths did not fit a 192-byte window.
     - minor
     - Folded into 8.
     - as 8
   * - 19
     - The reset synchronizer's plain register is the first stage to sample an asynchronous assertion and
       can go metastable, so part of the tree resets a cycle late.
     - serious
     - Two plain flip-flops between the asynchronous-clear pair and the register that drives the tree.
     - ``bfe_reset_sync`` structure, ``slice:reset``
   * - 20
     - A core reset alone makes the pending command look complete (OKAY without a write), and a short AXI
       reset lets an old acknowledge complete a new command.
     - serious
     - SLVERR for a command cut by a core reset. After an AXI reset the slave stays not ready, with the
       request flag following the acknowledge, until the core is idle.
     - ``top:reset_core``, ``top:reset_axil``
   * - 21
     - The packet buffer is never told when a handle can be freed: dropped heads and heads without a route
       leak their payload, and routed heads give no sign of their last copy.
     - serious
     - A release interface: one release per accepted head, after its last copy or at once without copies.
     - ``slice:backpressure``, ``top:traffic``
   * - 22
     - After a core reset the 256x32 still reads a row as valid while the valid vector is clear, so a
       row looks programmed and forwards nothing.
     - minor
     - A core reset invalidates every row. Row reads return the valid vector's bit.
     - ``slice:reset``
   * - 23
     - The power virus puts H in one window register and ~H in the other every time, so neither toggles.
     - minor
     - All 256 rows committed valid, a second run with heads H, H, ~H, ~H, and the worse IR of the two
       signed off.
     - ``slice:virus_pairs``, ``top:virus_pairs``
   * - 24
     - A dropped head enters the release queue only while two places are free and no completed head enters
       in the same cycle. Behind two-copy heads it waits at the parser output with its window register, so
       three two-copy heads and one dropped head take 4.24 cycles a head.
     - serious
     - A release queue of eight places that takes a completed, a passed and a dropped head in the same
       cycle. A drop needs one place to spare for the engine.
     - ``slice:backlog`` and ``top:mixes`` head mixes, one head every 4.00 cycles
   * - 25
     - A head without a routed bit takes a find cycle of its own when the token register is empty, and
       its end token passes the rewrite and the copy port, so a six-copy head followed by an empty one
       sends a copy every 2.34 cycles.
     - serious
     - Such a head is passed to the release queue beside the loop from either seed entry, and a load
       takes the lowest free working register.
     - ``slice:backlog`` and ``top:mixes`` copy mixes, max(2, 4H/C) cycles a copy
   * - 26
     - A load needs four cycles before its head can enter the loop, and the engine let only two loaded
       heads wait while the three working registers were held by the head in the loop and the heads
       behind it. After a long head, one-copy heads and heads without a routed bit left the next long
       head's load too late, so groups of 1, 1 and 5 copies sent a copy every 2.14 cycles while copies
       waited.
     - serious
     - A four-entry seed queue, from which a head without a routed bit is passed from any entry behind
       a routed front head, and five working registers.
     - ``slice:backlog`` and ``top:mixes`` waiting-copy mixes, 2.00 cycles a copy while copies wait
