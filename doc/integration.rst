Integration notes
=================

These notes are for the chip team that places ``bfe_top``. The ports and registers are specified in
:doc:`interface` and the budgets in :doc:`specification`.

Clocks
------

``clk`` (1.1 GHz) enters at the southwest corner of ``bfe_top`` from the chip's clock spine. The top's
clock tree is budgeted at 330 ps to the slices' clock pins and the slices at 200 ps inside, so the chip
would see about 530 ps from the corner entry to any flip-flop, against the neighbors' 595 ps. The slice's
first tree takes about 370 ps at SS (estimated wires), so the insertion is not met yet.

``axil_clk`` must be ``clk`` divided by two in the chip's clock generator, with its rising edges on every
other rising edge of ``clk``. The two clocks are timed together and the configuration bridge has no
synchronizers, so an ``axil_clk`` that is not phase-locked to ``clk`` breaks the configuration path.
The ``axil_clk`` edge may reach its pin up to 50 ps before or 50 ps after the ``clk`` edge reaches the
corner pin. The crossings between the two clocks are ordinary one-cycle paths, so the top is timed with
that offset added to their setup and hold uncertainty, and a wider offset can lose, repeat or corrupt
table writes and counter reads.

In scan shift the tester drives the 100 MHz scan clock on both ``clk`` and ``axil_clk``, with ``scan_en``
and ``test_mode`` at 1 and ``rst_n`` held high. The slice's eight chains are stitched by its flow and
reordered by clock leaf once its clock tree is built. At the top, chain i (0 to 7) runs through the top's
own core flip-flops and then chain i of every slice, in an order that follows the placement, and chain 8
holds the AXI-domain flip-flops.
The chains invert, because the ASAP7 scan flip-flop has only an inverted output.

Resets
------

``rst_n`` and ``axil_rst_n`` are raw asynchronous resets, each synchronized inside the top. Hold
``rst_n`` low for at least 16 ``clk`` cycles and ``axil_rst_n`` for at least 8 ``axil_clk`` cycles. Either
can be pulsed alone. A core reset clears the valid bits of every BIFT row, so software must commit the
tables again after it, even though the SRAMs keep their contents. A core reset also discards the heads in
the slices without releasing them, so the packet buffer must be reset with the core.

Packet buffer and traffic manager
---------------------------------

Heads enter on the north edge and copies leave on the south edge, each slice on its own bus slice. The
packet buffer receives one release for every head that a slice accepted, dropped ones included, after the
last beat of the head's last copy has left the top. It can free the payload then. Copies of one slice keep
the order of their heads. Releases of different heads can come in any order.

Port budgets at the top are 410 ps for the heads and ``head_ready``, 455 ps for the copies, releases and
their ready inputs, and 727 ps of the ``axil_clk`` period for the AXI4-Lite port, all from the mean clock
arrival at the top's registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Power
-----

The top's grid ends in bump pads on M9 at a 50 um pitch, alternating VDD and VSS over the whole outline.
M8 and M9 carry power only. Signals route up to M7 at the top and M6 inside the slices. The static IR drop
is shared out as 2.1 mV in the slice and 12.95 mV at the top at the power virus's power, 15.05 mV in all
against the 15.1 mV that the 3% limit at 1.25 times that power allows.

Views
-----

The hand-off views (GDS, abstract LEF, Liberty, netlist, SPEF and SDC of each level) come from the routed
databases with ``make handoff``. The slice's abstract LEF and its Liberty views are the ones that ``make
top-views`` writes for the top's own flow, one corner a session and without a driving cell on the clock
port. The top's timing uses that Liberty view, so its slack leaves out paths inside the slices, which
flat timing of both levels' netlists has to cover.

There is one hand-off SDC for each level, mode and sign-off corner (SS, TT and FF), named after all three
(``bfe_slice_func_ss.sdc``, ``bfe_top_shift_ff.sdc`` and so on). OpenSTA writes each from the routed
database with the level's constraints read and only that corner's Liberty loaded, so it needs no other
file. It holds the clocks, propagated, with their uncertainty, and the derates, drivers, loads, case
analysis and exceptions. The clock pin offset stands in the top's func SDC as inter-clock uncertainty.
The top's Liberty model keeps no register-to-register arc, so a chip-level run sees the crossings only
through the netlist and this SDC.

Our constraints count each port budget from the clock arrival at the register nearest the mean of the
level's registers. The hand-off SDC folds that arrival into a plain number, as OpenSTA takes it: the late
arrival for a maximum delay and the early one for a minimum, added to an input delay and taken from an
output delay. The arrival is that of the file's own corner, so each file gives the port timing of our
sign-off at that corner, and a chip-level run must read the file of the corner that it times. For
example, the top's func files on run top-21 give these delays (ps) for a head input (budget 410 ps) and
a copy output (budget 455 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Early arrival
     - Late arrival
     - ``head_data[0]`` min, max
     - ``copy_data[0]`` min, max
   * - SS
     - 714.3
     - 816.8
     - 714.3, 1226.8
     - -714.3, -361.8
   * - TT
     - 551.7
     - 633.6
     - 551.7, 1043.6
     - -551.7, -178.6
   * - FF
     - 459.6
     - 528.8
     - 459.6, 938.8
     - -459.6, -73.8

Read at FF, the SS file would make the hold of every input and the setup of every output look better
than they are, at the top by 255 to 327 ps and by 288 to 379 ps (run top-21). ``make check-handoff``
fails unless the hand-off holds exactly one SDC for each level, mode and corner, and reads each in plain
``sta`` with its level's netlist and the Liberty of its corner alone (at the top, the slice's Liberty
view of that corner).
