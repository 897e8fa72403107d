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
     - global route, first 10 rounds (entry macro at the west edge, density add-on 0.10)
     - -46.0 (after the tree)
     - not kept
     - +15 margin met after the tree (3,547 buffers)
     - 2 cells after 10 rounds
     - not run
     - not kept
     - bfe_slice_route.rst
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
