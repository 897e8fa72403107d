Milkwort-BFE specification
==========================

Milkwort-BFE is the BIER-in-IPv6 forwarding engine of the router ASIC. Each of the chip's eight ingress
pipes feeds one replication slice. A slice parses a packet head, finds the 256-bit BIER BitString, walks it
against the bit index forwarding table (BIFT) and sends one rewritten copy of the head to every neighbor
that the BitString reaches. The packet buffer appends the payload to each copy by its handle, so only heads
pass through the engine. The design is implemented in ASAP7 at 1.1 GHz. The slice (``bfe_slice``) is a
hardened partition placed eight times under the top level (``bfe_top``), which adds the AXI4-Lite
configuration port, one retiming stage on every copy and release bus, and the counters.

The ports, registers, table formats and the outcome wherever requests meet are given in
:doc:`interface`. This document gives the structure that produces them and the budgets that the
implementation must meet.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells (planned)
     - Macros
   * - ``bfe_slice``
     - input stage, parser, head buffer, extract shifter, replication engine, BIFT, neighbor table,
       rewrite, output stage, configuration port
     - 52,000
     - 6
   * - ``bfe_top``
     - eight slices ``u_slice_0`` to ``u_slice_7``, AXI4-Lite slave, configuration bridge, copy and
       release retiming, counters, reset synchronizers
     - 45,000 of its own
     - 48, all inside the slices

The first plan counted 26,000 cells a slice and 16,000 for the top, about 224,000 in all. The first
synthesis gave 51,753 and 44,719 (see the README for the runs). Most of the slice's cells are storage that
this specification asks for: the input stage's two 1024-bit window registers and 512-bit pin register, five
1024-bit working registers, the 1024-bit rewrite register, the valid vector and the residue. The top's own
cells are mostly the skid buffers and the 48-bit counters with their adders, which the first plan left out.
The planned sizes above are corrected to match, about 460,000 cells in all, rather than cutting function. The
flow adds about 8,600 port buffers at the top, which synthesis does not count.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - func, both levels
   * - ``axil_clk``
     - ``axil_clk``
     - 1.818 ns (550 MHz)
     - func, top only
   * - ``scan_clk``
     - ``clk``, and ``axil_clk`` at the top
     - 10 ns (100 MHz)
     - shift, both levels

The two modes are ``func`` and ``shift``. In ``shift`` the tester drives the scan clock on every clock
port with ``scan_en`` and ``test_mode`` at 1. ``axil_clk`` is divided from ``clk`` by the chip's clock
generator and rises with every other rising edge of ``clk``. The two clocks are timed together, so a
crossing between them is an ordinary one-cycle path and needs no synchronizer. A signal that the core
domain hands to the AXI domain is a level held for at least two ``clk`` cycles, because a one-cycle pulse
can fall between two ``axil_clk`` edges.

Timing is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 27 ps of setup and 8 ps
of hold uncertainty and a 5% derate early and late on cells and nets. The SRAM views are typical only, so
they carry a 10% derate.

Slice
-----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - input stage
     - ``bfe_head_in``
     - registers each beat at the north pins and assembles the window in one of two window registers used
       in turn, frames heads by ``head_last``
   * - parser
     - ``bfe_parser``
     - walks the next-header chain to the Destination Options header that holds the BIER option, checks
       version, hop limit and BSL, and gives the BitString's byte offset or a drop reason
   * - head buffer
     - ``bfe_head_buffer``
     - two 64x256 SRAMs side by side as one 512-bit memory, one row a beat, 32 heads
   * - extract shifter
     - ``bfe_extract``
     - aligns the BitString from any byte offset of the window in two register stages
   * - replication engine
     - ``bfe_repl_engine``
     - residue register, 256-bit find-first-set, AND-NOT of the forwarding bit mask, valid vector
   * - BIFT
     - ``bfe_bift``
     - two 256x128 SRAMs (F-BM bits 0 to 127 and 128 to 255) and one 256x32 (neighbor index, valid)
   * - neighbor table
     - ``bfe_nbr_table``
     - one 64x256 SRAM, a neighbor's IPv6 address and egress port a row
   * - rewrite
     - ``bfe_rewrite``
     - five 1024-bit working registers, BitString insertion, destination address and hop limit, two
       register stages
   * - output stage
     - ``bfe_copy_out``
     - copy beats and releases to the south pins; a two-entry skid buffer on the copy port, so that
       ``copy_ready`` reaches no clock gate before the output stage's own
   * - configuration port
     - ``bfe_slice_cfg``
     - request register, 288-bit staging register, row commits and row reads of the BIFT and neighbor
       table

SRAMs, clock gates and the reset synchronizer sit behind wrappers (``bfe_sram_256x128``,
``bfe_sram_256x32``, ``bfe_sram_64x256``, ``bfe_clock_gate``, ``bfe_reset_sync``). The macros are the
platform's ``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeram7_64x256``. The platform ships only a
stub of ``fakeram7_64x256``, so the project has its own simulation model of it.

Head window
~~~~~~~~~~~

``WINDOW_BYTES`` sets the head window. The requirements accept 96 to 192 bytes, and two of them narrow
the range. Above 128 bytes a copy takes three beats and the engine cannot send a copy every two cycles.
Below 120 bytes four 8-byte extension headers ahead of the BIER option no longer fit (40 bytes of IPv6
header, 32 of extension headers and 48 of Destination Options header with the option, 2 + 2 + 12 + 32).
The window is therefore 120 or 128 bytes. It was set at the first synthesis to the value that comes
nearest the planned slice size; see `Sizes`_.

Residue loop
~~~~~~~~~~~~

The replication engine turns once every two cycles. In the find-first-set cycle the 256-bit
find-first-set of the residue drives the next BIFT address straight into the three BIFT macros. In the
read cycle the BIFT returns the F-BM of row ``k`` (218 ps access plus its derate and wire), and we form
``M = F-BM OR one-hot(k)``. In that same cycle the copy takes ``residue AND M`` and the residue register
takes ``residue AND NOT M``, both from the residue before the update. Every set bit therefore leaves in
exactly one copy, even while a table update changes overlapping rows, and a misprogrammed F-BM that lacks
its own bit cannot loop. A copy is issued for every ``k`` with a valid entry, so the engine gives one copy
every two cycles, 550 M copies/s a slice.

The valid bits of all 256 rows are also held in a 256-bit vector of flip-flops, written with every BIFT
commit. When a head is loaded its residue starts as ``BitString AND valid``, and the bits without a route
are counted once for the head. Unrouted bits therefore cost no loop turn. A row invalidated after its
head was loaded is caught by the valid bit read with the entry: that bit alone is cleared and counted as
no-route, and no copy is sent.

A head whose residue starts at zero (an empty BitString, or bits only in rows that are not valid) never
enters the loop. The engine passes it from any entry of its four-entry seed queue, in any cycle, also
while the loop works on another head, and the head goes to the release queue like a dropped head. The pass
frees its seed entry and its working register at once, so the head costs no loop turn and no cycle of the
rewrite or the copy port. On an idle slice the pass happens in cycle 10 of the table in
`Pipeline and latency`_, and the release is at the south pins in cycle 12.

Head flow
~~~~~~~~~

The parser must take a head every four cycles even when it carries four extension headers, so the walk
takes at most four cycles a head. The input stage keeps two window registers used in turn, so the next
head's beats never overwrite a window that is still being walked. Extension headers start on 8-byte
boundaries, which keeps each step of the walk to 16 candidate positions a beat.

The head buffer is single-ported. A head costs two write cycles on arrival and two read cycles when the
engine loads it into a working register. At the peak rate of one head every four cycles the SRAM is busy
in every cycle, so the working head is held in flip-flops for all its copies instead of being read again
for each copy. A working register stays busy from its load through the rewrite of its last copy, which is
5 + 2c cycles for a head with c copies. A load takes four cycles to bring its head into the loop, and the
buffer can start a load only every two cycles, so the loads must run ahead of the loop while a long head
is in it. Take one-copy heads that follow an eight-copy head (groups such as 1, 1, 1, E, 8, where E has
no routed bit): the loop wants a new head every two cycles, and the heads behind must already be loaded
when it does. The engine therefore lets four loaded heads wait for the loop in its seed queue, and the
rewrite has five 1024-bit working registers, one for each of them and one for the head in the loop, so
that a head change costs no cycle. Each load takes the lowest free register, and a passed head frees its
register in the cycle of the pass. When the engine is idle a new head goes from the input stage to a
working register directly.

Table commits use each macro's free cycles. The BIFT macros are idle in the find-first-set cycle and the
neighbor table in the BIFT read cycle, so a commit never delays a copy.

Every accepted head is released once to the packet buffer (see :doc:`interface`), after its last copy or
at once when it makes none. The release queue holds eight heads. A head reserves its place when the engine
takes it into the loop or passes it, or when the parser drops it, so a completed head always finds room
and the copy path never waits for the queue. The engine takes or passes at most one head a cycle, and it
may do so while fewer than eight places are reserved. A dropped head is taken from the parser while fewer
than seven are, which keeps a place for the engine in the same cycle. The queue accepts a completed, a
passed and a dropped head in the same cycle, so none of them waits for another. The queue sends at most
one release every two cycles, and while ``release_ready`` is low the reservations stop the engine and the
parser, and then head acceptance.

A buffered head is taken from the input stage in one cycle: row 0 is written at once and row 1 waits in a
512-bit register for the next free cycle. Taking it in two cycles would hold a window register for nine
cycles, and the input stage would then take a head only every 4.2 cycles while the buffer holds a backlog.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The requirement is at most 24 cycles from a head's first beat at the top's inputs to its first copy's
first beat at the top's outputs, without contention. The top adds one retiming cycle on the copy bus, so
the slice has 23.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0, 1
     - head beats registered at the north pins
   * - 2
     - window complete in its window register
   * - 3 to 6
     - parser: position tables from the window, then the walk, two header steps a cycle in the last one
   * - 7
     - parse result; with a working register free and the buffer empty the head goes straight into it and
       into the first extract stage
   * - 8
     - second extract stage
   * - 9
     - BitString AND valid queued for the engine, no-route count started
   * - 10
     - find-first-set cycle, BIFT address
   * - 11
     - BIFT read cycle, M, copy BitString and new residue
   * - 12
     - neighbor row read, BitString inserted and hop limit decremented
   * - 13
     - neighbor address in, first beat registered at the output
   * - 14
     - first copy beat at the slice's south pins
   * - 15
     - top retiming stage, first copy beat at the top's outputs

The benches measure 14 cycles at the slice and 15 at the top (``first_copy_latency_cycles``), against 24.

Throughput
~~~~~~~~~~

The copy and head rates of a slice are given under Performance in :doc:`interface`.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - AXI4-Lite slave
     - ``bfe_axil_slave``
     - ``axil_clk`` domain, ID and scratch registers, counter hold register, transaction control
   * - configuration bridge
     - ``bfe_cfg_bridge``
     - moves commands between the AXI and core domains by a toggle handshake, broadcasts table writes to
       all slices and collects read data from one
   * - copy retiming
     - ``bfe_copy_retime``
     - one stage on each copy bus, a two-entry skid buffer so that valid and ready are both registered,
       and the same on the release bus; each copy register is clocked through one gate for every 32
       bits, and each skid register takes every beat that arrives while it is empty
   * - counters
     - ``bfe_counters``
     - ten 48-bit counters a slice, read through the bridge

Table writes are broadcast, so every slice holds the same tables. The configuration broadcast and the
slices' events are pipelined so that no top path between the west strip and a slice spans more than one
slice column in a cycle. Most of the top's own cells are the skid buffers: two entries of 541 bits on each
of eight copy buses, 8,656 flip-flops with their select muxes.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The AXI side owns a request flag and the core side an acknowledge flag. A command is pending while the
two differ. The core takes a pending command when it is idle and, once every slice has finished it, sets
its flag to the request flag as it reads it then. Neither flag is ever reset to a constant, because a
constant would repeat or lose a command when one domain is reset alone:

- In a core reset the acknowledge flag is reloaded from the request flag and the core's busy flag
  clears. The AXI side sees the core domain in reset and answers the pending transaction with SLVERR.
  Its ready outputs are registers and fall one ``axil_clk`` cycle later, so a command taken in that
  cycle is answered with SLVERR too. Nothing new is taken until the core is out of reset.
- In an AXI reset the request flag is reloaded from the acknowledge flag, unless the core is also in
  reset, in which case it holds so that the pair settles. A command that the core has already taken
  completes in the slices. Its response is dropped. After the AXI reset ends, the slave takes no new
  transaction until the core reports that it is idle, so a late acknowledge can never complete a newer
  command.

Resets
------

Each level has one reset synchronizer for each clock. Two flip-flops with an asynchronous clear catch the
raw reset. Two plain flip-flops follow them, so that an assertion that falls near a clock edge resolves
before it is used, and a plain register after them drives the reset tree. Both assertion and release are
therefore synchronous, and the tree is timed as an ordinary one-cycle path. Every other flip-flop takes the
reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset. Without the plain
stages an assertion close to an edge could reach part of the tree a cycle late and write a half-cleared
table row. In ``test_mode`` the synchronizers are bypassed so that the tester owns reset. SRAM contents
survive a reset, and no SRAM is written while its domain is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``clk``: slices, bridge core side, counters, retiming
     - 16 ``clk`` cycles
   * - ``axil_rst_n``
     - ``axil_clk``: AXI slave, bridge AXI side
     - 8 ``axil_clk`` cycles

The minimum lengths cover the synchronizer (five stages), one full handshake of the bridge (a command in
the core domain finishes within a few cycles once its slices are idle), and both phases of ``axil_clk``. A
core reset clears the valid vector, so every BIFT row must be committed again before it forwards. The
clock edges at which each domain enters and leaves reset, and the outcome of each reset alone and of both
together as seen at the ports, are given in :doc:`interface`.

Floorplan
---------

Slice
~~~~~

The slice is a portrait rectangle near 1.5:1 with data flowing from north to south. Portrait is chosen
because every fakeram has all its pins on the west side of its long edge (M4, horizontal), so no macro
can be turned, and the 84 um BIFT macros with the 256x32 below one of them need 128 um of height
(84 + 2 + 42) with the halo.

- North band, full width: input stage, the two window registers and the parser. Head pins are spread
  over the whole north edge.
- West column: BIFT low half flush with the west edge with its pins facing east (mirrored), the engine
  column east of it, and the BIFT high half with its pins facing west. The 256x32 sits below the low half,
  flush with the west edge and mirrored to face the engine. Below the high half it split the rewrite stage,
  whose wires could then cross it only on M6, and global routing overflowed over it. The engine column holds only the residue loop, so the shifters never need its
  tracks.
- East column: the two head buffer banks stacked at the east edge with their pins facing west onto a
  channel that holds the buffer's registers, the working registers and the extract shifter. The neighbor
  table sits below them, facing the rewrite.
- South band, full width: the rewrite shifter and the output stage. Copy and release pins are spread over
  the whole south edge.
- West edge: configuration and events below the 256x32, test and reset above the BIFT low half, and the
  clock pin at mid-height on M6 across the low half.

Macros are flush with the core edge or at least 14 um from it, so that no short row loses its taps, with a
2 um halo. The fakeram obstructions cover M1 to M4 only, so M5 and M6 cross them. The slice routes on M1 to
M6.

Top
~~~

The top places the slices in two rows of four, ``u_slice_0`` to ``u_slice_3`` in the north row from west
to east and ``u_slice_4`` to ``u_slice_7`` in the south row. Channels between slices are 10.8 um. A west
strip (20.7 um) holds the AXI slave, the bridge, the counters and the reset synchronizers. A north
strip (about 8 um) holds the head port buffers, and a south strip (25.9 um) the copy retiming stages
and the output buffers. Heads enter on the north edge, copies and releases leave on the south edge, and
the AXI port enters on the west edge. Slices stop at M6 and the top routes M7 over them, so the south
row's head buses run on M7 straight down over the north row, and the north row's copy buses run on M7
straight down over the south row.

Sizes
-----

The outline follows from the frozen synthesis (RTL freeze, below). The macros
take 7,828 um2 a slice:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,809
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3
     - 4,668

The slice core is (cell area + tap area + 7,828 um2) / 0.54 at the 54% starting utilization, made near
1.5:1 in portrait, and raised where the macro placement needs more: 128 um of height for the west column
and 2 x 46.8 + 46.8 + 2 x 2 um plus the 14 um edge rule for the east column.

The frozen synthesis has 53,493 cells (run slice-5, ``make slice-floorplan``), and the sum is worked as
follows. Flip-flops are counted at the size of their scan twins, which they become right after the
floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, flip-flops at scan size
     - 8,029.1 um2
   * - macros
     - 7,828.4 um2
   * - taps (one 0.108 um cell every 25 um of row)
     - 0.43% of the core
   * - core area, (8,029.1 + 7,828.4) / (0.54 - 0.0043)
     - 29,601 um2, 140.48 x 210.72 um at 1.5:1
   * - macro placement needs
     - 114.69 x 178.20 um, less than the area gives
   * - core on the site and macro grids
     - 140.508 x 211.680 um, 29,743 um2
   * - die, with 1.08 um and 2.16 um margins
     - 142.668 x 216.000 um, 30,816 um2

The synthesis before the freeze (51,753 cells) gave a core of 139.104 x 209.520 um and a die of 141.264 x
213.840 um, which the first routed pass (runs slice-4 and top-6) was built on.

The RTL changes after the freeze for the head and copy rates (four seed entries and five working
registers, commit 7036732) raise the synthesis to 56,828 cells and 9,241.5 um2 of cells at scan size. The
same sum then gives a core of 145.800 x 220.320 um and a die of 147.960 x 224.640 um (run slice-9, ``make
slice-floorplan``), and the top's outline follows from that die. No top has been built on it yet.

The top outline is four slice widths and three channels plus the west strip, and two slice heights and
one channel plus the north and south strips. Slice origins, channels and strips sit on the top's track grid
(1.728 um across, 8.64 um up), which pin access on the slices' pins needs. With the frozen slice
(``flow/bfe_top/outline.tcl`` on a die of 142.668 x 216.000 um) and a west strip of 60 um (60.480 um on the
grid) the top die is 669.546 x 474.660 um, 317,807 um2. The west strip was 20 um in the plan, but its
18,700 cells of counters, bridge and AXI slave overflowed its vertical tracks in global routing (run
top-7), so it was doubled, and at 40 um the wires across the middle of its cells still exceeded its
vertical tracks by up to a quarter (run top-8b), so it was widened to 60 um. With the 40 um strip the die
was 650.538 x 474.660 um, with the 20 um strip 629.802 x 474.660 um, and the slice before the freeze gave
623.214 x 472.500 um (top runs 5 and 6). The plan's first estimate was 557 by 408 um.

RTL freeze
----------

The RTL of both levels is frozen. A later RTL change needs a reason from a report, a review or a failing
test, which its run record names. The first routed pass called for these changes before the freeze
(``runs/bfe_slice_route.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - Report that called for it
   * - two-entry skid buffer on the slice's copy port (``bfe_copy_out``), so that ``copy_ready`` no longer
       reaches the rewrite stage's clock gate
     - ``copy_ready`` into ``u_rewrite/u_rewrite_gate`` at -51.5 ps after global-route repair, the only
       setup miss of run slice-4
   * - the skid register's clock gate enabled by every incoming beat, without ``copy_ready``
     - ``copy_ready`` into ``u_copy_out/u_skid_gate`` at -16.0 ps after the tree of run slice-5a, on
       placement estimates
   * - request register in the slice's configuration port (``bfe_slice_cfg``), so that the staging
       register's clock gates take their enables from flip-flops
     - ``cfg_addr`` and ``cfg_valid`` into ``u_slice_cfg/gen_stage[*].u_gate`` at up to -8.8 ps after the
       tree of run slice-5a, on placement estimates
   * - a whole write that arrives while a read waits unoffered is taken first (``bfe_axil_slave``)
     - the interface's rule for a write and a read both waiting, which the slave broke

After the freeze, the retiming stage (``bfe_copy_retime``) changed once for timing: each copy register
(541 bits) is clocked through 17 gates of 32 bits instead of one, and each skid register, of copies and
of releases, takes every beat that arrives while it is empty, so that its gate's enable no longer reads
``copy_ready`` or ``release_ready``. The report that called for it is run top-22's tree, whose worst
endpoints were these gates' enables (-146.6 ps, with the gates clocked about 190 ps ahead of their 541
registers); a random compare of 200,000 cycles against the previous module found no difference at the
ports (``runs/bfe_top_route.rst``, runs top-23 and top-24).

Port budgets
------------

Port delays count from the mean clock arrival at each level's registers. Drivers are
``BUFx4_ASAP7_75t_R`` and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Budget (func)
     - Reason
   * - top
     - ``head_*`` in, ``head_ready`` out
     - 410 ps
     - requirement for head inputs; ``head_ready`` takes the data's budget because sender and receiver
       sit at the same distance
   * - top
     - ``copy_*`` out, ``copy_ready`` in, ``release_*``
     - 455 ps
     - requirement for copy outputs, the traffic manager sits across the die
   * - top
     - ``s_axil_*``
     - 727 ps of ``axil_clk``
     - requirement
   * - top
     - other ports
     - 455 ps
     - same as the copies
   * - top, shift
     - all ports
     - 4 ns
     - scan at 100 MHz
   * - slice
     - ``head_*`` in, ``head_ready`` out
     - 560 ps
     - the top's 410 ps and up to 150 ps of top routing from the north edge
   * - slice
     - every other port
     - 450 ps
     - each faces a top register

Clock budget
------------

The clock enters the top at its southwest corner from the chip's clock spine. The top's tree runs up the
west strip to the middle channel, splits as an H-tree along that channel and branches up and down the
vertical channels to each slice's clock pin, so every slice pin sees the same wire, about 770 um. The
trunk runs on M7 and M6 with a double-width rule, at about 0.35 ps/um with its buffers.

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion delay
     - Skew
   * - top, corner entry to slice clock pins
     - 330 ps
     - 25 ps between slice pins
   * - slice, clock pin to registers
     - 200 ps
     - 30 ps
   * - top registers against the slices' mean
     - 
     - 25 ps
   * - total
     - 530 ps against 595 ps
     - 80 ps against 100 ps

The 65 ps left under the 595 ps limit covers the 5% late derate (27 ps on 530 ps) and the corner spread.
Top registers take taps balanced to the slices' registers, and the ``axil_clk`` tree is built to the same
insertion as the top's ``clk`` registers, so the crossings see under 25 ps of skew. A clock gate with up to
64 registers within 60 um drives one leaf buffer and no tree, and each gate is padded on its own to the
registers' target, so that a gate is clocked only its own gate and buffer delay (about 75 ps) ahead of its
registers and its enable keeps the rest of the cycle. Insertion and skew are
measured from the corner entry at SS with derates, by flat timing of both levels' netlists.

Power
-----

The slice grid is M1 rails with M5 and M6 straps, and its M6 straps are its supply pins. The top adds M7
straps over everything, M8 and M9 straps for power only, and bump pads on M9 at 50 um pitch alternating
VDD and VSS over the whole outline. Because the rails alternate, each rail's bumps are 70.7 um apart on the
diagonal and each bump feeds about 5,000 um2.

The static IR drop limit is 3% of 0.63 V (18.9 mV) at 1.25 times the power-virus power. Static drop
scales with current, so at the measured power the limit is 18.9 / 1.25 = 15.1 mV. The two levels' drops
add, so the limit is shared out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at measured power
     - Of 0.7 V (TT, where power is taken)
   * - slice
     - 2.1 mV
     - 0.30%
   * - top
     - 12.95 mV
     - 1.85%
   * - total
     - 15.05 mV against 15.1 mV
     - 

The top share is the harder one, so the top needs wide M8 and M9 straps and several feed points under each
pad. The top is fed at its bumps and the slice at the points where the top's M7 straps cross its M6
pins. SRAM power for IR is the requirement's figure at full read rate (2.4 mW a 256x128, 2.0 mW a 64x256,
0.8 mW a 256x32), and the fakeram Liberty's own clock-pin energy is not counted on top of it.

Power virus
~~~~~~~~~~~

The power virus is the benches' workload run. Every slice receives a head every four cycles, each with
four 8-byte extension headers and an all-ones BitString. All 256 BIFT rows are valid, and rows 0 and 128
each own half the BitString, so each head makes exactly two copies. Successive heads complement every
field that steers nothing (traffic class, flow label, source address, entropy, BFIR-id and the bytes after
the option), while version, lengths, next-header codes, hop limit, BSL and the BitString stay fixed. The two
neighbors have complementary addresses and ports, so each copy's destination toggles too. The copy and
release outputs stay ready and the configuration port writes unused rows back to back. The run prints its
own copy and head rates before its activity is used for power.

Because the input stage uses its two window registers in turn, heads H, ~H, H, ~H would put H into one
window register and ~H into the other every time, and those registers would not toggle. A second run with
heads H, H, ~H, ~H toggles both, and the worse IR drop of the two runs is signed off for each rail and level.

Test
----

Scan is full scan with clock gating. Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after global placement. The ASAP7 scan flip-flop has only an inverted output, so the
chains invert. The slice has eight chains. The top has eight core chains, each running through its own
top flip-flops and then chain i of every slice in placement order, and a ninth chain for the AXI-domain
registers. Clock gates take ``scan_en`` on their test pin. The reset synchronizers' asynchronous-clear
flip-flops stay out of the chains.

Verification
------------

A reference model in SystemVerilog (``tb/bfe_model_pkg.sv``) is written from this specification and
:doc:`interface`, and both benches use it as their scoreboard. The slice bench and the top bench are
self-checking and each has at most twelve short runs: the power virus in both orders, latency, parser
cases, sparse, overlapping and misprogrammed tables, row updates under traffic, back-pressure, head and
copy rates of mixed streams of routed, dropped and empty heads, and resets of each domain alone and
together at their minimum lengths. The review findings that each run covers are
listed in :doc:`design_review`.
