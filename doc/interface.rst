Milkwort-BFE interface
======================

This document gives what is seen at the ports and registers of ``bfe_slice`` and ``bfe_top``. It is
complete enough to verify the design from. Cycles are cycles of ``clk`` unless ``axil_clk`` is named.
Every valid/ready interface transfers in a cycle in which both are high at the rising edge of its clock.
A sender keeps valid and the payload stable until the transfer. No port accepts a transfer while the logic
behind it is in reset.

Slice ports
-----------

All slice ports are on ``clk``. ``WINDOW_BYTES`` is a parameter of ``bfe_slice`` (128 by default, 120 and
128 are supported). A head and a copy each take ``BEATS = ceil(WINDOW_BYTES / 64)`` beats, which is 2.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``head_valid``, ``head_ready``
     - in, out
     - 1
     - head beat handshake
   * - ``head_data``
     - in
     - 512
     - 64 bytes of the head window, see `Beat format`_
   * - ``head_last``
     - in
     - 1
     - last beat of a head
   * - ``head_handle``
     - in
     - 20
     - packet handle, sampled with the first beat of a head
   * - ``copy_valid``, ``copy_ready``
     - out, in
     - 1
     - copy beat handshake
   * - ``copy_data``
     - out
     - 512
     - 64 bytes of the rewritten window
   * - ``copy_last``
     - out
     - 1
     - last beat of a copy
   * - ``copy_handle``
     - out
     - 20
     - the head's handle, on every beat of a copy
   * - ``copy_port``
     - out
     - 8
     - egress port of the neighbor, on every beat of a copy
   * - ``release_valid``, ``release_ready``
     - out, in
     - 1
     - release handshake
   * - ``release_handle``
     - out
     - 20
     - handle whose payload can be freed
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1
     - configuration request handshake
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - byte address in the slice's configuration space, bits 1:0 are zero
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rvalid``
     - out
     - 1
     - read data valid, one cycle for every read request
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``stat_head``
     - out
     - 1
     - one cycle for each accepted head
   * - ``stat_copy``
     - out
     - 1
     - one cycle for each copy sent
   * - ``stat_drop``, ``stat_drop_reason``
     - out
     - 1, 3
     - one cycle for each dropped head, with its reason
   * - ``stat_noroute``
     - out
     - 9
     - number of bitstring bits found without a route in this cycle, 0 when none
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (both 0 in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, raw active-low reset

Beat format
~~~~~~~~~~~

Beat *b* of a head or copy carries window bytes ``64b`` to ``64b + 63``. Byte ``64b + i`` is on bits
``[511 - 8i : 504 - 8i]``, so the first byte on the wire is in the most significant position. Window
bytes past ``WINDOW_BYTES`` in the last beat are ignored on heads and are zero on copies.

``head_last`` must be 1 on exactly the last beat of a head. The slice frames heads by ``head_last``. A
head whose ``head_last`` comes on another beat than beat ``BEATS - 1`` is dropped with reason ``FRAMING``.
Beats after beat ``BEATS - 1`` and before ``head_last`` are discarded.

A head is accepted when its last beat transfers. Every accepted head, dropped or not, gives exactly one
``stat_head`` pulse and exactly one release.

Head processing
---------------

Parsing
~~~~~~~

The window starts with the IPv6 header: version in byte 0 bits 7:4, next header in byte 6, hop limit in
byte 7, source address in bytes 8 to 23, destination address in bytes 24 to 39. Extension headers follow
from byte 40.

The parser walks the next-header chain with a header offset ``P`` (first 40) and a next-header value
``NH`` (first byte 6). At each header:

1. If ``P >= WINDOW_BYTES``, the head is dropped with ``HEADER_PAST_WINDOW``.
2. If ``NH`` is 60 (Destination Options) and the header holds the BIER option (below), the walk ends.
3. If ``NH`` is 0 (Hop-by-Hop), 43 (Routing), 44 (Fragment) or 60 (Destination Options without the BIER
   option), the header is skipped. If four headers have already been skipped, the head is dropped with
   ``CHAIN_LONG``. Otherwise ``NH`` becomes byte ``P``, and ``P`` grows by 8 for a Fragment header and by
   ``8 * (byte[P + 1] + 1)`` for the others.
4. Any other ``NH`` drops the head with ``NO_BIER``.

A Destination Options header at ``P`` holds the BIER option when the option type 0x3E is found at ``O``,
where ``O`` is ``P + 2`` if ``byte[P + 2]`` is 0x3E, ``P + 3`` if ``byte[P + 2]`` is 0x00 (Pad1) and
``byte[P + 3]`` is 0x3E, or ``P + 4 + n`` if ``byte[P + 2]`` is 0x01 (PadN), ``n = byte[P + 3]`` is at most
5 and ``byte[P + 4 + n]`` is 0x3E. Type 0x3E is the experimental option type with the change-en-route bit
set (IPv6 option types, RFC 4727 section 5), since the BitString changes at every hop. Bytes past ``WINDOW_BYTES`` read as
absent, so an option type that would lie past the window is not found and the header is skipped. The
option is searched at these offsets whatever the Destination Options header's own length.

The BIER header (RFC 8296 section 2) starts at ``O + 2``. Its BSL field is bits 7:4 of byte ``O + 7`` and
must be 3 (256 bits). The BitString is the 32 bytes from ``B = O + 14``. All other BIER header fields are
carried unchanged.

Checks and their reasons, in order of priority:

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Condition
   * - 7
     - ``FRAMING``
     - ``head_last`` not on beat ``BEATS - 1``
   * - 2
     - ``NO_BIER``
     - version is not 6
   * - 1
     - ``HOP_LIMIT``
     - hop limit is 0 or 1
   * - 2, 3, 4
     - ``NO_BIER``, ``CHAIN_LONG``, ``HEADER_PAST_WINDOW``
     - the first of these that the walk meets
   * - 5
     - ``BITSTRING_PAST_WINDOW``
     - ``B + 32 > WINDOW_BYTES``
   * - 6
     - ``BAD_BSL``
     - BSL is not 3

Code 0 is not used. A dropped head makes no copy and no lookup.

BitString numbering
~~~~~~~~~~~~~~~~~~~

The BitString is read as a 256-bit number with byte ``B`` most significant. Bit *k* of that number
(k = 0 to 255) stands for BFR-id *k* + 1, so BFR-id 1 is bit 0 of byte ``B + 31``. Forwarding bit masks
(F-BM) use the same numbering.

Replication
~~~~~~~~~~~

Each slice holds a valid vector ``V`` of 256 bits, one per BIFT row. When a head is loaded for
replication, its residue ``R`` is ``BitString AND V``, and ``popcount(BitString AND NOT V)`` is reported on
``stat_noroute`` once for that head. Then, while ``R`` is not zero:

1. ``k`` is the lowest set bit of ``R``.
2. BIFT row ``k`` is read: F-BM, neighbor index ``N`` and the entry's valid bit.
3. If the entry is valid, ``M = F-BM OR (1 << k)``. One copy is sent with BitString ``R AND M`` to
   neighbor ``N``, and ``R`` becomes ``R AND NOT M``.
4. If the entry is not valid (its row was invalidated after the head was loaded), ``R`` loses bit ``k``
   and 1 is reported on ``stat_noroute``. No copy is sent.

A head therefore sends one copy for every loop step with a valid entry, and every bit of the BitString
leaves in exactly one copy or is counted once as no-route. Copies of one head leave in increasing ``k``.
Copies of different heads leave in the order the heads were accepted.

Copy format
~~~~~~~~~~~

A copy is the window as received with three changes: byte 7 (hop limit) is decremented by one, bytes 24 to
39 (destination address) are the neighbor's IPv6 address, and bytes ``B`` to ``B + 31`` hold the copy's
BitString ``R AND M``. ``copy_port`` is the neighbor's egress port and ``copy_handle`` is the head's
handle. IPv6 has no header checksum, so nothing else changes.

Release
~~~~~~~

Every accepted head is released exactly once on ``release_valid``/``release_handle``. A head with copies
is released after the last beat of its last copy has transferred on the copy port. A head without copies
(dropped, without routed bits, or whose remaining rows were all invalidated) is released without a copy.
Releases of different heads may leave in any order. The slice holds at most 46 heads that are not yet
released: two in the input stage, 32 in the head buffer, four loaded for the engine and eight with a place
in the release queue. ``head_ready`` can fall while ``release_ready`` holds releases back, and copies can
stop while ``copy_ready`` is low.

Events
~~~~~~

The event outputs are one-cycle pulses. ``stat_head`` pulses at most 2 cycles after the head is accepted
and ``stat_copy`` at most 2 cycles after the copy's last beat. ``stat_drop`` pulses when the dropped head
enters the release queue, which can wait while the queue is full, and at the latest in the cycle in which
the head's release is first presented. A head's no-route bits are all reported on ``stat_noroute`` at the
latest in the cycle in which its release is first presented. ``stat_head`` counts accepted heads, ``stat_copy`` counts copies whose last
beat has transferred, ``stat_drop`` with ``stat_drop_reason`` counts dropped heads (``stat_drop_reason``
is 0 when ``stat_drop`` is 0), and the sum of ``stat_noroute`` counts no-route bits. In reset all event
outputs are 0.

Performance
~~~~~~~~~~~

With ``copy_ready`` and ``release_ready`` held high, a slice sends one copy every two cycles, takes a new
head every four cycles when each head makes at most two copies and has at most ``BEATS`` beats, and the
first beat of a head's first copy leaves at most 24 cycles after the head's first beat arrives at the top,
when nothing else is in the slice. Heads that make more copies are taken at most five cycles apart on
average until the head buffer (32 heads) is full, and then hold ``head_ready`` low.

Slice configuration space
-------------------------

A configuration request transfers on ``cfg_valid`` and ``cfg_ready``. A read request gives exactly one
``cfg_rvalid`` cycle with ``cfg_rdata``, some cycles later and before the next request is taken. A write
has no response. ``cfg_ready`` is low in reset and from the cycle after a table command is taken until the
command is done, so a request that follows a command sees its result. A read also holds ``cfg_ready`` low
until its ``cfg_rvalid``. ``cfg_addr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000 + 4i, i = 0 to 8
     - ``STAGE0`` to ``STAGE8``
     - RW
     - staging register word i (288 bits in all), 0 after reset
   * - 0x040
     - ``BIFT_COMMIT``
     - W
     - writes the staging register to BIFT row ``wdata[7:0]`` and sets ``V[row]`` to ``STAGE8[31]``
   * - 0x044
     - ``BIFT_READ``
     - W
     - loads BIFT row ``wdata[7:0]`` into ``STAGE0`` to ``STAGE8``, with ``STAGE8[31] = V[row]``
   * - 0x048
     - ``NBR_COMMIT``
     - W
     - writes ``STAGE0`` to ``STAGE7`` to neighbor row ``wdata[5:0]``
   * - 0x04C
     - ``NBR_READ``
     - W
     - loads neighbor row ``wdata[5:0]`` into ``STAGE0`` to ``STAGE7``

Reads of the command addresses and of unmapped addresses return 0. Writes to unmapped addresses are
ignored.

Table formats
~~~~~~~~~~~~~

A BIFT row is 288 bits. Bit *j* of the F-BM (j = 0 to 255) is bit ``j mod 32`` of ``STAGE(j / 32)``. The
entry word is ``STAGE8``: bit 31 is the valid bit, bits 5:0 the neighbor index, bits 30:6 are stored and
read back without meaning.

A neighbor row is 256 bits, ``STAGE7`` down to ``STAGE0``. Bits 127:0 are the neighbor's IPv6 address,
with the address's first byte on the wire in bits 127:120 (``STAGE3[31:24]``). Bits 135:128
(``STAGE4[7:0]``) are the egress port. Bits 255:136 are stored and read back without meaning.

Commits and lookups
~~~~~~~~~~~~~~~~~~~

A BIFT commit writes the F-BM halves, the entry word and ``V`` in the same cycle, and a neighbor commit
writes the whole row. A copy is therefore formed from either the whole old or the whole new BIFT row and
neighbor row, never a mix. Whether a lookup in flight at a commit sees the old or the new row is free. A
head whose first beat is accepted in or after the first cycle in which ``cfg_ready`` is high again
following a commit sees the new row in every lookup and in its load. A commit never delays a copy.

Reset
~~~~~

``rst_n`` is asserted asynchronously and is taken into the slice by its reset synchronizer. It must stay
low for at least 16 cycles of ``clk``. The outputs are as in reset from the fourth rising edge of
``clk`` after ``rst_n`` falls, and ``head_ready`` and ``cfg_ready`` are 1 from the sixth rising edge after
it rises. In reset:

- ``head_ready``, ``copy_valid``, ``release_valid``, ``cfg_ready`` and ``cfg_rvalid`` are 0, and every
  event output is 0.
- Heads and copies in the slice are discarded without a release.
- ``V`` is cleared, so every BIFT row reads back as not valid and forwards nothing until it is committed
  again. The staging register is cleared.
- The SRAM contents are kept, and no SRAM is written.

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` acts at the next rising edge of ``clk``, both
when it falls and when it rises, so that the tester owns reset.

Top ports
---------

``bfe_top`` builds its slices with ``WINDOW_BYTES`` = 128. Slice *i* uses bits ``[512i + 511 : 512i]``
of ``head_data`` and ``copy_data`` and the matching slices of the other buses (``[20i + 19 : 20i]`` of the
handles, ``[8i + 7 : 8i]`` of ``copy_port``, bit *i* of the one-bit signals).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``head_valid``, ``head_ready``, ``head_last``
     - in, out, in
     - 8 each
     - head beat handshake and framing of slice *i*
   * - ``head_data``, ``head_handle``
     - in
     - 4096, 160
     - as at the slice
   * - ``copy_valid``, ``copy_ready``, ``copy_last``
     - out, in, out
     - 8 each
     - copy beat handshake, through one retiming stage
   * - ``copy_data``, ``copy_handle``, ``copy_port``
     - out
     - 4096, 160, 64
     - as at the slice
   * - ``release_valid``, ``release_ready``
     - out, in
     - 8 each
     - release handshake, through one retiming stage
   * - ``release_handle``
     - out
     - 160
     - as at the slice
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave, 16-bit address, 32-bit data, on ``axil_clk``
   * - ``clk``, ``axil_clk``
     - in
     - 1 each
     - core clock, AXI clock (``clk`` divided by two, rising with every other rising edge of ``clk``)
   * - ``rst_n``, ``axil_rst_n``
     - in
     - 1 each
     - raw active-low resets of the core and AXI domains
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the slice
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - eight core chains and one AXI-domain chain

A copy or release leaves the top one or more cycles after it leaves its slice. The top presents a release
only after every beat of the same slice's copies that left the slice before that release has left the
top, so the rule of `Release`_ holds at the top's ports too.

AXI4-Lite register map
----------------------

The slave takes one transaction at a time. A write is taken when ``s_axil_awvalid`` and ``s_axil_wvalid``
are both high, with ``awready`` and ``wready`` high together for one cycle. Every ``s_axil_*`` output
comes from a register, so a ready rises at the earliest in the cycle after its valid is first seen high.
The slave chooses at each rising edge of ``axil_clk`` at which it offers no ready: a whole write waiting
then is taken first, otherwise a waiting read, and the ready that it then offers stays until that
transfer. A request waits from the first cycle in which its valid is seen high while no ready is offered
to it. While the core domain is in reset (``rst_n`` low) no ready is offered, so requests made then wait,
and the order applies once the core leaves reset. Address bits 1:0 are ignored. The next transaction is
taken after the response transfers.
``wstrb`` is ignored (every write is a whole word) and ``awprot`` and ``arprot`` are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000
     - ``ID``
     - R
     - 0x4246_4531
   * - 0x0004
     - ``SCRATCH``
     - RW
     - free register in the AXI domain, 0 after ``axil_rst_n``
   * - 0x0100 + 0x80 s + 8 c
     - counter c of slice s, low word
     - R
     - counter bits 31:0; the read also loads bits 47:32 into the hold register
   * - 0x0104 + 0x80 s + 8 c
     - counter c of slice s, high word
     - R
     - the hold register, bits 47:32 of the counter whose low word was read last, in bits 15:0, bits 31:16
       read 0
   * - 0x8000 + 0x1000 s + a
     - slice configuration space
     - RW
     - byte address ``a`` of the slice configuration space; a write goes to every slice whatever
       ``s`` is, a read returns slice ``s``'s word

Counters c, each 48 bits, cleared by the core reset, one set per slice:

.. list-table::
   :header-rows: 1

   * - c
     - Counts
   * - 0
     - accepted heads (``stat_head``)
   * - 1
     - copies sent (``stat_copy``)
   * - 2
     - no-route bits (sum of ``stat_noroute``)
   * - 2 + r, r = 1 to 7
     - heads dropped with reason code r

A counter read includes every event pulse of its slice that came 16 or more ``clk`` cycles before the
read's address transfer.

Responses are OKAY, except DECERR for an address that is not in the map and SLVERR for a command that a
core reset cut short. Writes to ``ID`` and to counters are ignored with OKAY. Read data is 0 with an
error response.

A write to the slice configuration space responds after every slice has taken it, and a table command
has completed in every slice by the time the next transaction is taken. Slices apply a broadcast write in
the same cycle when none of them is busy, but not always: a head in flight can see the new row in one
slice and the old row in another.

Counter reads are not atomic across words: the low and high words are a consistent 48-bit value only when
the high word is read right after its low word.

Resets at the top
-----------------

Each domain has its own reset synchronizer. ``rst_n`` must stay low for at least 16 cycles of ``clk`` and
``axil_rst_n`` for at least 8 cycles of ``axil_clk``. Either can be asserted alone, at any time. The AXI
domain counts the same in rising edges of ``axil_clk``: its outputs are as in reset from the fourth rising
edge after ``axil_rst_n`` falls, and it leaves reset at the sixth rising edge after ``axil_rst_n`` rises.

Core reset alone:

- Every slice is reset as in `Reset`_, the counters are cleared and the copy and release retiming stages
  are emptied.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` fall at most one ``axil_clk`` cycle after
  the core domain enters reset and stay low while it is in reset. A slice configuration access or a
  counter low-word read taken in that cycle gets SLVERR and does not reach the core domain.
- A transaction whose response has not been given when the core domain enters reset gets SLVERR. Its
  table action may or may not have happened.
- The first transaction after the core reset ends is taken and completes normally.

AXI reset alone:

- ``s_axil_bvalid`` and ``s_axil_rvalid`` fall, ``SCRATCH`` and the hold register are cleared.
- A transaction whose address and data transfers happened before ``axil_rst_n`` fell is carried out
  once, and its response is dropped. A transaction whose address or data transfer had not happened is
  never carried out, even when the master withdraws it in the cycles before the AXI domain enters reset.
- After the AXI reset ends, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low until
  the core domain has finished any command still in flight. The first transaction after that is taken and
  completes normally, so a reset of one domain alone neither repeats nor loses a command.

Both resets together clear both domains as above, in any order of release.
