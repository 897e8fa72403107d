bfe_slice: first placement of the full-size slice
=================================================

The full slice RTL (``WINDOW_BYTES`` 128) was synthesized, floorplanned and placed with scan flip-flops
swapped in and eight chains stitched, at 0.909 ns with the functional SDC (5% derates, 10% on the SRAMs,
27 ps setup uncertainty). Timing is at SS with estimated wires and ideal clocks, before any clock tree.
The run was ``make slice-place`` at commit 10d00fe with ``NUM_CORES=8``.

Synthesis
---------

Synthesis gives 51,753 cells (14,500 um2 with the six macros), against the plan's 26,000. About 11,300
of the cells are flip-flops, and most of them are storage that the architecture asks for: the two 1024-bit
window registers and the 512-bit pin register of the input stage, the three 1024-bit working registers,
the 1024-bit rewrite register and the 256-bit valid vector and residue. The extract shifter alone maps to
about 5,200 cells. A 120-byte window would save far less than the gap (see below), so the window stays at
128 bytes and the planned size is corrected to about 52,000 cells instead of cutting function.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 139.104 x 209.520 um, set by 54% utilization (the macros alone need 114.7 x 178.2 um)
   * - utilization, placed (cells, taps and macros over the core)
     - 53.4%
   * - global placement overflow
     - 0.099 (routability mode reverted to its least congested state, RUDY target not reached)
   * - setup WNS / TNS at SS
     - 0 / 0, worst slack +33.5 ps
   * - SLVT share
     - 24.0% (12,290 of 51,204 cells)
   * - scan chains
     - 8, of 1,358 or 1,359 flip-flops each
   * - time
     - synthesis 2.5 min, floorplan 4 min, placement 13 min (global placement 6.5 min)

The worst path runs from ``copy_ready`` (450 ps input budget) through the output stage's handshake into
the enables of the rewrite stage's 1024-bit register, 17 cells with a fanout-23 buffer::

     450.00  450.00 v input external delay
      17.09  467.09 v copy_ready (in)
      ...
      53.87  691.86 v u_rewrite/place7056/Y (BUFx3_ASAP7_75t_L)
      67.59  790.34 v u_rewrite/_19138_/Y (OA211x2_ASAP7_75t_SL)
      21.37  811.78 ^ u_rewrite/_19139_/Y (AOI21x1_ASAP7_75t_R)
             811.81   data arrival time
             882.00   clock edge less uncertainty
      -36.68  845.32  library setup time

The checks of the floorplan and scan rules, the SLVT share and ``signoff run --early`` (lock, placement
taps, sdc, constrained, exceptions) all passed on this database.

Open points
-----------

- The routability mode did not reach its congestion target. Global routing has not been run, so the real
  overflow is not known yet.
- The ``copy_ready`` path has 33 ps of margin before the clock tree. A skid register on the copy output
  would take the port off the 1024-bit enables if the tree costs more than that.
- An earlier placement of the previous RTL revision, in which a buffered head went through the head buffer
  in two cycles, had its worst path from the rewrite stage's slot allocation through the head buffer into the
  parser's walk, with +23.5 ps. In this run, after the revision that takes a buffered head in one cycle (for
  the head rate with a backlog), the worst path is the one above.
- A 120-byte window would save about 550 cells in the input stage (from a synthesis of that unit alone).
- Hold is not repaired before the clock tree and was not judged.
