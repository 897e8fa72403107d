Mutant survivors
================
``signoff run --only coverage,mutants`` was run at both levels with the benches of commit 16a233a, and again
after the benches gained a ``seeds`` run each (both passed the bars both times). Each survivor of the first
runs was traced to what it changes at the ports. Four are now caught. Five change nothing that a port shows
under any legal input and stay listed here.

The release queue then grew to eight heads with three write ports, and the engine began to pass heads
without a routed bit from either seed entry. The top's mutant run on that RTL left three survivors, listed
below by source line since their numbers follow the RTL. We applied each by hand to one slice of a copy of
the RTL (``u_slice_4``) and ran ``top:mixes`` and the slice runs against it. The pass compare sits in a
loop over the three working registers and the mutant may hit any one of them, so all three were run. The
old ``top:mixes`` passes on all of them except the slot 0 compare, which breaks copies there. The old
slice bench already caught the queue depth (``slice:backpressure``) and the slot 0 compare
(``slice:backlog``, ``slice:seeds``).

``signoff run signoff/bfe_top.toml --only mutants`` with these benches and the RTL of f2034b8 caught 29 of
30 mutants (96.7%) and 17 of 20 in control logic (85%), all three above in ``top:mixes``. The
``back_pass`` mutant was drawn in ``u_slice_0`` this time and the other two in ``u_slice_4``. The
survivors were 16, 96, 97 and 106. Numbers follow the RTL, so 106 is the skid buffer load listed as 103
below. Survivor 96 is traced in the table.

``signoff run signoff/bfe_slice.toml --only lock,design,bench,coverage,mutants`` on the RTL of 951a8ab
caught 29 of 30 mutants (96.7%) and 19 of 20 in control logic (95%), with every line and branch covered.
It left survivors 24 and 108, and the same run with the parser heads named in the table gave the same
figures and survivors. For these two and for top 96 we built the mutated design beside the real
one, drove both with the same inputs and compared every output in every cycle: the whole slice over the
twelve slice runs, and the AXI slave alone under random AXI traffic with core and AXI resets. None of the
three changes anything that the specification fixes, so they stay listed here. The same check on the RTL of
7db35c3 (one-hot token select, registered working-register enables) caught 29 of 30 and 19 of 20 again,
with every line and branch covered, and left survivors 24 and 107, where 107 is the ``push`` mutation
listed as 108 below. On the RTL of 7036732 (a direct load's clock enable formed in the rewrite) it caught 28
of 30 and 19 of 20, again with every line and branch covered, and left 25 (the parser bit listed as 24
below), 107 and a new survivor 0, listed below.

The top's mutant run on that RTL (CI of commit 45352ab) caught 28 of 30 and 15 of 20 and left 16, 24,
91, 96, 97, 102 and 104. Survivor 91, ``buffer_idle`` stuck at 0 in slice 7's ``direct_ready``, loads
every head through the buffer, which passed the latency runs' bound of 24 cycles. The latency runs now
require the pipeline table's cycle on idle slices (14 at the slice, 15 at the top): with ``direct_ready``
held at 0 in every slice, ``top:latency`` fails at 19 cycles and ``slice:latency`` at 18. On commit
d07a619 the top run caught 28 of 30 and 16 of 20 and left 16, 24, 96, 97, 102 (the entry 7 compare of the
dropped head's place, listed as 101 below) and 104, and the slice run caught 28 of 30 and 19 of 20 with
survivors 0, 25 and 107. Every line and branch of the slice is covered, and 99.8% of the top's lines and
99.1% of its branches.

``signoff run signoff/bfe_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of 6fbfd90,
in which the working registers take their clock enables from ``buffered_load``, caught 28 of 30 mutants
and 15 of 20 in control logic. Besides 16, 95, 96 and 104 (listed below as 16, 95, 96 and 103) it left
24, 101 and 102. Yosys unrolls the loops over slots and queue entries, so each of these hits one copy of
the expression: 24 the slot 3 compare, 102 the slot 1 compare and 101 the entry 7 compare. We applied
them by hand to a copy of the RTL in every slice, 24 and 102 at every slot and 101 at entry 7 (and at
entry 6 for comparison), built the top bench with Verilator and ran ``top:mixes``, which now holds copies
back with every working register busy before it holds releases back. Only the slot 0 copy of 24 and 102
changes the copies, and that copy was already caught by the older copy mixes.

A reset synchronizer whose first two flip-flops clear to ``2'b01`` instead of ``2'b00``
(``rtl/bfe_reset_sync.sv``, the asynchronous clear) leaves reset one cycle early at both levels. The benches
of commit fcb5933 passed it in every run (``signoff run --only bench`` on a copy of the RTL with that line
changed: 15 of 15 items at the slice, 16 of 16 at the top), because they held the outputs at their reset
values only while ``rst_n`` was low. Since commit c1ddcdb the slice bench holds every output at its reset
value through the fifth rising edge of ``clk`` after ``rst_n`` rises and requires ``head_ready`` and
``cfg_ready`` at 1 after the sixth (after the first in ``test_mode``), and the top bench does the same for
``head_ready`` on every slice; on the same copy every run fails at both levels (12 of 12 runs at each).
signoff's mutant check with those benches (``make ci-function-slice ci-function-top`` on commit c1ddcdb)
caught 28 of 30 and 19 of 20 at the slice (survivors 0, 25 and 107) and 29 of 30 and 16 of 20 at the top
(survivors 24, 96, 97, 102 and 104). The AXI domain's release edge (the sixth rising edge of ``axil_clk``)
is not checked exactly by the top bench.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Outcome
   * - slice 26
     - one bit of the engine's lowest-bit search stuck at 0 in one 16-bit group
     - caught by ``slice:seeds``: heads that wait behind a busy one, with the lowest bit at every position
   * - top 27
     - one constant bit of the same search inverted in slice 3
     - caught by ``top:seeds``
   * - top 30
     - the BitString-past-window flag of header position 14 inverted in slice 6
     - caught by ``top:seeds`` (BIER headers swept over bytes 96 to 120 with every padding)
   * - top 106
     - the output stage takes a head without copies over a held copy in slice 5
     - caught by ``top:seeds`` (empty heads behind held copies)
   * - slice 21
     - bit 1 of the BitString offset for a header at byte 104 stuck at 1
     - survives: from byte 104 the BitString always ends past the 128-byte window, so the head is dropped
       and the offset is never used
   * - top 16
     - the clock of slice 4's ``STAGE8`` clock gate inverted
     - survives: the load moves to mid-cycle, and every input of that load is steady over the whole cycle,
       so every read returns the same value (``top:registers`` reads all nine words of every slice)
   * - top 95
     - the slice's command register loads on every cycle except command writes
     - survives: the bridge holds address and data steady until its next command, so the register ends with
       the same value
   * - top 97
     - the reset of the engine's no-route count registers lost in slice 5
     - survives at the top: the registers settle to zero within a few cycles of a 16-cycle reset because
       their inputs are zero in reset; ``slice:reset`` checks the event outputs in reset
   * - top 103
     - the copy skid buffer's main register loads while the stage is empty
     - survives: it changes the copy payload only while ``copy_valid`` is low, which the interface leaves free
   * - top, ``bfe_rewrite.sv:83``
     - bit 0 of the slot constant inverted in the pass compare of a working register, so a passed head
       frees the wrong register
     - caught by ``top:mixes`` and ``slice:backlog`` with copy mixes 6 1 0 and 8 0 1 0. At slot 1 the
       loop runs dry (``copy mix 6 1 0: one copy every 2.62 cycles ... on slice 4, expected 2.00``) and a
       reloaded register gives copies and releases of the wrong head (``slice 4: release of handle 0x0195c
       shown while no head of that handle is due``). At slot 2 the register leaks and both rates fall
       (``copy mix 8 0 1 0: one copy every 2.56 cycles ... on slice 4, expected 2.00``). Slot 0 breaks
       copies in the older copy mixes already
   * - top, ``bfe_copy_out.sv:148``
     - bit 1 of the queue depth inverted in ``release_space``, so the engine reserves up to ten places in
       the eight-place release queue
     - caught by ``top:mixes``, which holds releases back for 400 cycles under routed, empty, unrouted
       and dropped heads (``slice 4: release of handle 0x01b94 shown while no head of that handle is
       due``, then ``slice 4: 1 heads accepted and never released``), and by ``slice:backpressure``
   * - top, ``bfe_repl_engine.sv:233``
     - ``!seed_live[1]`` stuck at 0 in ``back_pass``, so an empty head in the second seed entry waits
       for the head in front of it to be taken
     - caught by ``top:mixes`` and ``slice:backlog`` with copy mix 6 1 0, where the empty head sits behind
       a one-copy head and the loop runs dry (``one copy every 2.43 cycles ... on slice 4, expected
       2.00``)
   * - slice 24
     - bit 1 of the BitString offset that the walk's fifth step reads for a header at byte 104 stuck at 1
     - survives, like slice 21: the fifth step finds a BIER option at byte 104 only behind four skipped
       headers, and its BitString then starts at byte 120 or later and ends past the window, so the head is
       dropped and its offset is never loaded. ``slice:parser`` now sends such heads with every padding.
       Four of them change the parse result's offset, and no slice output differed in any cycle of the
       twelve slice runs
   * - slice 108
     - ``pending_valid`` stuck at 0 in the release queue's ``push``, so a completed head alone does not
       raise ``release_valid`` at once
     - survives: a completed head that enters an empty queue alone is presented one cycle later. The
       interface requires the release after the last beat of the head's last copy and gives no bound after
       it. Over the twelve slice runs, and eight seeds of a run that stalls copies in bursts under heads of
       zero to five copies, dropped and unrouted heads with ``release_ready`` held high, only
       ``release_valid`` and ``release_handle`` differed, and copies, ``head_ready``, the configuration
       port and the events were the same in every cycle. Where ``release_ready`` stayed high
       (``slice:workload``, ``slice:backlog`` and three seeds of the stall run) each release came 0 or 1
       cycle late
   * - top 96
     - ``~s_axil_wvalid`` stuck at 1 in the write offer, so the slave goes back to idle in every cycle of
       the offer without a transfer
     - survives: the offer passes a cycle without a transfer only while its ready is held low for a core
       reset. The mutated slave then alternates between idle and the offer, picks the same waiting write
       each time, and raises ``awready`` and ``wready`` up to one ``axil_clk`` cycle later after the core
       leaves reset. The interface fixes the order of waiting requests, which stays the same, and the
       earliest rise of a ready, not the latest. In 200 random runs of the slave alone, every first
       difference was this late ready with a whole write waiting. ``top:axil_order`` offers writes and
       reads through a core reset, and passed with the mutant in that mutant run
   * - slice 0 (RTL of 7036732)
     - ``allocate_slot == 3'(slot)`` stuck at 1 in a direct load's working-register enable
     - survives: the enable is still held to slots whose busy flag is clear, so a direct load also writes
       its window into the other free working registers. A free register's window is never read before a
       load into it writes it again, so no port can show the change. This was reasoned from the RTL and
       not simulated
   * - top 24
     - ``load_start`` stuck at 1 in the slot 3 ``buffered_load`` term of slice 6, so working register 3
       is clocked in the cycle after any cycle without a load while slot 3 is the lowest free slot
     - survives: ``allocate_slot`` names slot 3 only while it is free, and a free register is loaded again
       before any token or pass reads it. The slot 0 copy is the harmful one, because ``allocate_slot``
       falls back to 0 when all five slots are busy. With the mutation at every slot of every slice
       ``top:mixes`` fails (``slice 0 copy of 0x00dd8 beat 0: byte 0 expected 0x67, seen 0x6f``), already
       in copy mix 6 0. In a slice bench built on a copy of the RTL with the mutation at one slot,
       ``slice:backlog`` and ``slice:backpressure`` fail at slot 0 (``head 0x80e80 ended by a copy of
       the later head 0x535ee``) and pass at slot 3, as does ``slice:seeds``
   * - top 102
     - ``load_start && load_valid`` stuck at 1 in the slot 1 ``work_enable`` term of slice 6, so working
       register 1 is clocked in every cycle in which slot 1 is the lowest free slot
     - survives, as top 24: slot 1 is then free. The slot 0 copy fails ``top:mixes``, ``slice:backlog``
       and ``slice:backpressure`` in the same way, and at slot 1 those slice runs and ``slice:seeds`` pass
   * - top 101
     - the entry 7 compare of the dropped head's place inverted in slice 0's release queue, so every
       dropped head is also written into entry 7
     - survives: a drop needs fewer than seven reserved places and every head in the queue holds one, so a
       drop lands at place 6 at most and entry 7 is never live when it is written. Entry 7 is loaded
       correctly when a completed or passed head is placed there. The stale value can reach the slice's
       ``release_handle`` only while ``release_valid`` is low, and the top's retiming stage loads a handle
       only with ``release_valid``, so no top port changes. ``top:mixes`` drops heads while releases are
       held back and passed with the mutation in every slice. At entry 6 the same inversion also passed
