bfe_slice: clock tree and routing
=================================

The placed slice of run slice-2 went through its clock tree, global routing and detailed routing with
``make slice-cts``, ``slice-grt`` and ``slice-final`` (``NUM_CORES`` 8, and 10 for detailed routing).
Timing is at SS for setup and FF for hold with the functional SDC, which is read again once the tree is
built so that the port budgets count from the registers' mean clock arrival.

Clock tree
----------

The first tree (run slice-3a) followed the stock flow, with the SRAM clock pins taken off the clock net
before the tree and hung on the leaf net of the nearest flop afterwards. Hold repair then stopped::

    [INFO RSZ-0046] Found 9753 endpoints with hold violations.
        final |       0 |   11462 |            0 |    +5.2% | -47.784 | -15308.835 | u_head_buffer/u_bank_1/u_ram/wd_in[238]
    [ERROR RSZ-0060] Max buffer count reached.

Three causes showed in the paths:

* An SRAM clock pin loads 25 fF, three times a leaf's ten flops, and the leaf it joined arrived up to
  40 ps after the flops that drive the SRAM's inputs, which have 50 ps of hold.
* The chains were stitched by location before the tree, so most shift links joined flops on different
  leaves. About 3,000 of the misses were SI pins with nothing between QN and SI to cover the skew.
* ``scan_en`` reached its 10,891 loads unbuffered, because repair leaves a net alone under case analysis.

The hooks now give each SRAM a buffer of its own, hung two levels above the leaf of its nearest flop,
reorder each chain by clock leaf after the tree (``flow/common/scan_reorder.tcl``) and build a buffer
tree on ``scan_en`` (546 buffers in 3 levels, ``flow/common/buffer_tree.tcl``). A probe of the same tree
gave these arrivals at SS with estimated wires:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Before
     - After
   * - flops, min / median / max
     - 340 / 371 / 391 ps
     - 340 / 371 / 401 ps
   * - SRAM clock pins
     - 378 to 416 ps
     - 317 to 330 ps
   * - hold misses at FF before repair
     - 9,753
     - 979 (512 of them ``head_data`` into the input register)
   * - hold buffers
     - 11,462, repair stopped
     - 3,489, repair complete

The insertion is about 370 ps against the 200 ps that the architecture budgets inside the slice. The
path to the latest flops runs through a clock gate: three levels to the 26 gates, the gate, and three or
four levels below it. The tree builder's level balancing changed nothing. The clock gates are reached at
170 to 285 ps, about 190 ps before their flops, so a gate's enable has that much less time than a flop's
data. After the tree two enables missed setup, both fed by input ports through a few gates:
``copy_ready`` into the rewrite stage's gate (-36.8 ps) and ``cfg_addr`` into the configuration stages'
gates.

Global routing
--------------

The first global route (run slice-3b) did not converge. Overflow stood at 1,568 cells after 20 of 30
rounds, most of it over the BIFT entry macro in the middle column and in the channels between the macro
columns:

.. list-table::
   :header-rows: 1

   * - Area
     - Overflowing cells
     - Direction
   * - over ``u_bift/u_entry`` (x 50 to 58 um, y 30 to 72 um)
     - about 700
     - horizontal
   * - band at y 90 to 100 um, x 20 to 106 um
     - 290
     - vertical
   * - west edge near the foot of ``fbm_lo``
     - 151
     - vertical

The SRAMs block M1 to M4, so wires across the middle column run on M6 alone, and wires from the north
half to the south half crowd into the channels on M3 and M5. M5 and M6 carry no pin access, so their
reserve was cut from the platform's 25% to 10% (``flow/bfe_slice/pre_global_route.tcl``). A region
adjustment over the macros alone was tried first and underflowed the router's capacities (GRT-0113,
GRT-0114), so it was dropped. With the layer setting, the overflow fell to 522 cells after 5 rounds and 2
after 30 (run slice-3c).

.. list-table::
   :header-rows: 1

   * - Figure at global route (slice-3c)
     - Value
   * - overflow
     - 2 cells
   * - setup WNS / TNS at SS
     - -70.3 ps / -71.9 ps, two clock gate enables
   * - hold WNS at FF after repair
     - -73.8 ps (``cfg_addr`` into ``u_slice_cfg/cfg_rdata``), TNS -1,450 ps
   * - antenna violations
     - 0
   * - cells, utilization (``scripts/utilization.tcl``)
     - 67,366 cells, 57.5% with macros over the core, 44.7% over the free area
   * - SLVT share (``scripts/check_vt_share.tcl``)
     - 20.2% (12,855 of 63,632 cells)
   * - scan shift (``make scan-shift-slice`` on this database)
     - 8 of 8 chains passed, 10,865 flops
   * - time
     - pin access 6 min, routing 21 min, timing repair 46 min, 81 min in all

Detailed routing
----------------

Detailed routing of run slice-3c was stopped in its second round, because at that pace it could not end
within the session. The first round, 30 minutes on 10 threads with 25 GB, left 39,080 violations on 810 mm
of wire, and the second stood at 30,626 when it was stopped::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    507      0    926      0     93      0
    EOL                  0   1370      0    744      0    362      0     78      0      3
    Metal Spacing       46    724      0   3135      0    597      0    288      0     47
    Recheck             23   4504      0   3218      0   1416      0    461      0     80
    Short                0   2784    149   3124     60    854     90   1470     23    129
    eolKeepOut           0   7278      0   2146      0   1850      0    474      0     27

Most of the violations are on M2 and M3, where the cells' pins are reached. The picture of the placement
shows why: at 53.4% over the core the cells are packed to well over that in the units' own areas (the
placer's density add-on of 0.20), while the northwest of the core stays empty. The next run (slice-4)
spreads the cells with an add-on of 0.10 and moves the BIFT entry macro under ``fbm_lo`` at the west edge,
mirrored so that its pins face the engine column, with the configuration pins below it. It is to be
judged at global routing before any detailed routing.

.. image:: bfe_slice_4_placed.png
   :width: 260

The placement of run slice-4: the entry macro under ``fbm_lo`` at the west edge, the rewrite stage
(orange) filling the middle and south, the input stage and parser (grey) along the north edge, the
replication engine (pink) in the engine column.

Run slice-4 (commit d6c9ec6)
----------------------------

The tree of slice-4 left one enable missing setup (-46.0 ps, the rewrite stage's gate) and took 3,547
hold buffers. Its global route converged after 11 extra rounds with no overflow, in 10 minutes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
   * - M2
     - 42.7%
   * - M3
     - 60.0%
   * - M4
     - 36.1%
   * - M5
     - 47.3%
   * - M6
     - 22.4%
   * - all, 887 mm of wire
     - 42.5%

Timing repair on the global route's parasitics took setup from -88.7 ps on 400 endpoints to -51.5 ps on
one, the rewrite stage's gate, and hold from -42.3 ps on 1,509 endpoints to +6.6 ps. Both times the
incremental route after the repair then ended the stage on congestion (GRT-0116) after 42 minutes, and no
database was written, also with ``-allow_congestion``. The stage now skips that repair
(``flow/bfe_slice/pre_global_route.tcl``), so the route keeps the clock tree stage's repair.

Detailed routing of slice-4 was bounded to rounds 0 to 3 (``make slice-route NUM_CORES=12
DETAILED_ROUTE_END_ITERATION=3``, not yet in the configuration), so that the pass would reach a GDS in the
session. The spread placement routes much better than slice-3c:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Time
   * - 0
     - 31,646
     - 29 min
   * - 1
     - 6,499
     - 36 min
   * - 2
     - 5,157
     - 25 min
   * - 3
     - 213
     - 13 min

The 213 left are on M1 to M4, 126 of them on M3 (61 spacing, 40 shorts) and 69 on M2. The routed slice has 772 mm
of wire, 63,803 cells at 56.4% of the core with the macros (43.0% of the free area,
``scripts/utilization.tcl``) and 21.2% SLVT cells (``scripts/check_vt_share.tcl``, limit 25%). Fill, the
final report and the GDS took 7 minutes.

.. image:: bfe_slice_4_routed.png
   :width: 260

Sign-off of slice-4
~~~~~~~~~~~~~~~~~~~

``signoff run`` ran on the routed slice in groups side by side (``--only layout,bench,goals``, ``timing``,
``decks``, ``logic``, ``gatesim,lock,rebuilt,levels,faults,record``), from a checkout of 146609e with the
sign-off configuration of 29dccd2, so that the RTL is the one the slice was built from.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict on slice-4
   * - gatesim, size, equiv, rtl
     - pass (24 of 24 gate-level runs; ``rtl`` rests on 20,000 random cycles for 6 of 34,594 points)
   * - structure, crossings
     - pass, once ``cfg_addr[1:0]`` was listed as unread and ``rst_n``'s synchronizer as a reset crossing
   * - placement, grid, corners, parasitics
     - pass
   * - slack
     - setup -159.4 ps at SS, ``u_head_in/output_pointer`` into ``u_head_buffer/u_bank_0/u_ram/wd_in[144]``,
       499 endpoints and -12.19 ns; hold -39.0 ps at FF (``u_repl_engine/valid[149]`` into
       ``u_rewrite/first_beat[75]/SI``) and -33.0 ps at SS (an SRAM's ``rd_out`` into
       ``u_head_buffer/held_row``)
   * - electrical
     - 270 pins over the 320 ps slew limit at SS (worst 558 ps in the rewrite stage); six scan ports meet
       logic without a buffer
   * - lvs
     - 10 shorts, from the 213 routing violations
   * - routing, drc
     - 186 router violations, 12 DRC markers on M4 and V3, at the same places
   * - clocks
     - one clock pin at 112.0 ps of slew at TT (limit 60 ps), ``u_rewrite/item_handle[0]``
   * - power, ir, macros, bench, goals, sdc, constrained, exceptions
     - pass: 41.3 mW and 1.739 mV (0.25%) for H, ~H; 40.0 mW and 1.739 mV for H, H, ~H, ~H (SRAMs at the
       specification's power, typical-only models, so an estimate)
   * - record
     - no figures, because the run was split into groups
   * - lock
     - not applicable in that checkout, which has no lock folder beside it; it passes in the main checkout

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift-slice``)
     - 8 of 8 chains, 10,865 flops, pass
   * - clock insertion (``make clock-insertion-slice``, SS, extracted)
     - 139.7 to 482.0 ps over 10,873 sinks, mean 384.4 ps, so insertion 482.0 ps against 200 ps and skew
       342.3 ps against 100 ps, fail. The earliest sinks are SRAM clock pins.
   * - utilization, SLVT share
     - 56.4% over the core with the macros, SLVT 21.2%
   * - four-state reset (``make reset-sim``, RTL of the freeze)
     - pass at both levels: 11 control outputs of the slice and 9 of the top, none unknown after reset

RTL changes before the freeze
-----------------------------

The one setup miss that repair left in slice-4 is ``copy_ready``, which arrives 450 ps after the
registers' mean clock, reaching the rewrite stage's clock gate through the output stage's ready and
``token_advance``. A probe of the tree (placement estimates) shows it::

    370.5            u_extract/word_shifted[90]$_DFF_P_/CLK     registers' mean clock
    820.5            input external delay
    866.2            input61/Y (BUFx6f_ASAP7_75t_SL)
    887.1            u_copy_out/_2059_/Y (AO21x1_ASAP7_75t_SL)  item_ready
    912.0            u_rewrite/_14011_/Y (AO21x2_ASAP7_75t_SL)  token_advance
    954.5            u_rewrite/_23580_/Y (AND3x4_ASAP7_75t_SL)
    986.2            u_rewrite/u_rewrite_gate/u_icg/ENA
    1057.6           u_rewrite/u_rewrite_gate/u_icg/CLK         148.6 ps after the edge
    -82.4            library setup time
    -37.9            slack (VIOLATED)

The gate's clock arrives 222 ps before the registers' mean, and with a slow enable the gate's own setup
is 82 ps. The output stage now has a two-entry skid buffer, so its ready to the rewrite stage comes from
flip-flops and ``copy_ready`` reaches only the output stage's own registers. The first version of it
(run slice-5a) still gated the skid register with ``copy_ready`` and missed there by -16.0 ps on the same
probe, behind a 40.6 ps hold buffer that repair had put on the port. Its clock gate now takes every
incoming beat, since the skid register only counts while it holds a stalled beat. The same probe showed
``cfg_addr`` and ``cfg_valid`` missing by up to -8.8 ps at the configuration stage's gates, so the slice's
configuration port now registers each request and carries it out a cycle later.

.. list-table::
   :header-rows: 1

   * - After the tree, probe on placement estimates
     - slice-4 (d6c9ec6)
     - slice-5a (skid gated by ``copy_ready``)
     - slice-5 (frozen RTL)
   * - worst clock-gate enable
     - -37.9 ps, ``u_rewrite_gate``
     - -16.0 ps, ``u_skid_gate``
     - +1.9 ps, ``u_repl_engine/gen_seed[0].u_gate``
   * - setup WNS in the flow's repair
     - -46.0 ps
     - +0.4 ps
     - -4.1 ps, ``u_repl_engine/token_valid``
   * - hold buffers
     - 3,547
     - 7,669
     - 6,375
   * - cells after synthesis
     - 51,753
     - not recorded
     - 53,493

The frozen RTL takes more hold buffers than slice-4 but no more area: both repairs add 2.8% of the cell
area, and slice-5 starts from fewer misses (2,380 endpoints, TNS -32.0 ns, against 2,872 and -44.1 ns).
Repair chose smaller buffers, which has not been looked into further.


Run slice-5: the frozen RTL routed
----------------------------------

Run slice-5 took the frozen RTL from its clock-tree database through global routing, detailed routing
(``make slice-route NUM_CORES=10``, five rounds) and the flow's final report and GDS. Global routing
converged with no overflow in 21 minutes. The first detailed route was lost 37 minutes in, when a trial
of the routed-database repair on slice-4 ran beside it and the kernel ended the larger process::

    Out of memory: Killed process 31794 (openroad.bin) total-vm:25104420kB, anon-rss:24352620kB

The second run took 2 hours 2 minutes on 10 threads, with 29 GB at its peak:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations
     - Time
   * - 0
     - 32,709
     - 30 min
   * - 1
     - 6,317
     - 42 min
   * - 2
     - 4,585
     - 27 min
   * - 3
     - 121
     - 13 min
   * - 4
     - 28
     - 2 min

.. image:: bfe_slice_5_routed.png
   :width: 260

Repair of the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/repair_routed.tcl`` reads the routed database, extracts it, repairs slew, setup and hold
on the global routes' parasitics, legalizes the new and resized cells with the others locked, strips the
wires of the touched nets and routes them again. On slice-4 its extracted start matched sign-off exactly
(setup -159.4 ps, hold -39.0 ps). On slice-5 it began at -291.6 ps and -54.5 ps extracted, but the
global routes' parasitics gave -160.1 ps and -40.7 ps, so repair worked against a milder picture::

    Repair start, extracted          worst slack max -291.6   min -54.5
    Repair start, global routes      worst slack max -160.1   min -40.7
    final | ... |  -17.656 | ... | u_repl_engine/token_valid$_SDFFE_PP0P_/D      (setup, 50 resized)
    final | 0 | 544 | ... |  10.011 | ...                                      (hold, 544 buffers)
    [INFO FLW-0970] 1519 nets to route again.

Its detailed route then assigned tracks to every net of the slice (297,480 vertical wires), not to the
1,519 that had lost their wires, and stood at 2,314,784 violations and 33 GB after 17 minutes, so it
was stopped. The GDS and the sign-off below are of the route without repair. Why the router took up
every net is not found yet. The route repeats the global route in a fresh session, and the guides of
untouched nets may differ from their wires.

Sign-off of slice-5
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bfe_slice.toml -j 6 --record`` ran in full on the routed slice and wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict on slice-5
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl
     - pass (24 of 24 gate-level runs)
   * - structure, crossings, placement, grid, macros, corners, parasitics, sdc, constrained, exceptions
     - pass
   * - clocks, drc
     - pass under their pending rows of slice-4, which are removed
   * - power, ir, goals
     - pass: 44.8 mW, VSS 1.785 mV (0.255%) and VDD 1.231 mV (0.176%) against the slice's 2.1 mV, with the
       SRAMs at the specification's power on typical-only models, so an estimate
   * - slack
     - setup -291.6 ps at SS, ``u_head_in/u_parser/result_offset`` into ``u_extract/word_shifted``, 348
       endpoints, TNS -18.33 ns; -30.5 ps at TT; hold -54.5 ps at FF (83 endpoints), -22.8 ps at SS
   * - electrical
     - 588 pins over the 320 ps slew limit at SS (worst 618.5 ps); five scan ports meet logic without a
       buffer
   * - routing, lvs
     - 16 router violations on M2 to M4, most at SRAM pins, and one short on M2
   * - record
     - 18 figures written

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift-slice``)
     - 8 of 8 chains, 11,452 flops, pass
   * - clock insertion (``make clock-insertion-slice``, SS, extracted)
     - 357.9 to 496.5 ps over 11,460 sinks, mean 398.1 ps: insertion 496.5 ps against 200 ps and skew
       138.6 ps against 100 ps, fail. The SRAM clock pins are no longer the earliest sinks.
   * - utilization (``scripts/utilization.tcl``)
     - 66,467 cells, 56.8% over the core with the macros, 43.9% over the free area
   * - SLVT share (``scripts/check_vt_share.tcl``)
     - 12,593 of 62,949 cells, 20.0%
   * - IR maps (``scripts/ir_map.py``)
     - worst VSS 1.785 mV at an SRAM clock buffer by ``u_bift/u_entry``, worst VDD 1.231 mV
   * - four-state reset (``make reset-sim``)
     - pass at both levels, 11 and 9 control outputs known after reset

The global router gives a block-type macro no capacity on the layers above its obstructions as well
(run top-7). Over the slice's SRAMs, whose obstructions end at M4, that may withhold M5 from the global
route too. This has not been probed on the slice.

Rebuild and probes of the routed-database repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice was rebuilt from the committed files on a new machine (``make slice-final NUM_CORES=10``).
Detailed routing gave 32,709, 6,317, 4,585, 121 and 28 violations, the same as slice-5 in every round,
in 53 minutes with 28 GB at its peak, and the sign-off's slack and electrical checks on the rebuilt
database gave slice-5's figures again (setup -291.6 ps, hold -54.5 ps at FF).

Why the repair stage's detailed route took up every net: a probe read the routed database
(``5_route.odb``) and counted the nets with global-route guides. All 63,469 routed nets keep their
guides in the database, and the detailed router routes every net that has guides. With the guides of
every net but 30 stripped ones cleared after ``global_route -end_incremental``, track assignment took
only those 30 nets (158 wires). The worker pass still covers the whole slice, though: its first round
took 12.6 minutes with 26 GB and ended at 392 violations, and the second round stopped on a pin of an
untouched net::

    [ERROR DRT-1231] Pin u_head_in/gen_window\[0\].gen_beat\[1\].data\[297\]$_DFF_P_/SE does not have access point

Stripping that pin's net as well and starting again stopped on another scan pin
(``u_slice_cfg/gen_stage[5].stored[26]/SI``). The repair of the routed database therefore stays off; a
route of every net from the repaired guides (about 55 minutes) is what is left to try.

The hold misses at FF come from the routed clock tree: on the worst path the leaf buffer
``clkbuf_leaf_54`` of a head-window gate's tree arrives 120 ps after its parent on a routed net of 75 fF,
and the capture register is clocked 131 ps after the launch register. The worst setup path is badly
sized on its routed loads: the offset register (SDFHx1, 20.6 fF, 178 ps slew), an AND2x4 with 57 loads
(199 ps) and an AO21x1 on 33.6 fF (375 ps slew). A probe from the clock tree with a hold margin of 40 ps,
a setup margin of 50 ps, ``repair_design`` at 30% slew and capacitance margin after the tree and the
clock routed from M5 up could not repair hold within its margin (-45.5 ps on 17,013 endpoints after 305
buffers, RSZ-0064) and read -182.9 ps setup at global route, so it was not adopted.

Routed-database repair with every net routed again (run slice-6, first part)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/common/repair_routed.tcl`` now takes ``ROUTED_REPAIR_REROUTE=all``: after the repair and the
incremental global route, every signal net loses its wires and the detailed router routes all of them
from the repaired guides, so that no old wire or stale access point stays behind. The stage is split in
two sessions (``ROUTED_REPAIR_PART``): ``make slice-repair`` writes the repaired database with its guides
(``5_4_repair.odb``), and ``make slice-final ROUTED_REPAIR=1`` routes it, since the route takes about
28 GB and cannot run beside the top's detailed route. The slice's margins are raised
(``SLICE_REPAIR_SETTINGS`` in the ``Makefile``): on slice-5 the global routes' parasitics read setup
131 ps and hold 14 ps milder than the extracted wires, so setup is repaired to 50 ps and hold to 20 ps
on the global routes. The first part ran (``NUM_CORES=4``)::

    Repair start, extracted          worst slack max -291.6   min -54.5   TNS -18,333.0 ps
    Repair start, global routes      worst slack max -160.1   min -40.7   TNS -2,815.8 ps
    repair_design                    97 slew misses, 18 resized, 165 buffers in 96 nets
    repair_timing -setup             533 endpoints, 283 resized, 16 buffers: -17.3 ps left (RSZ-0062)
    repair_timing -hold              8,864 endpoints under the 20 ps margin, 8,227 buffers, +3.9% area
    [INFO FLW-0970] 18634 nets to route again.
    [INFO FLW-0972] Wires of all 54031 routed signal nets removed

The 20 ps hold margin took 8,227 buffers, against 544 for 10 ps in the earlier attempt; most stand on
scan inputs, whose shift paths are short. The second part, the detailed route of every net, has not run
yet: an earlier start of the whole stage at four threads stood at 25,407 violations and 24 GB after
22 minutes of its first round and was stopped, to leave the memory to the top's route.

Run slice-6, second part: every net routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route of ``5_4_repair.odb`` (``make slice-final ROUTED_REPAIR=1``, ten threads) took 1 h 02 min of
detailed routing at a peak of 28.7 GB; its seven rounds left 37,349, 8,030, 5,666, 235, 13, 11 and 11
violations. A first start at eight threads was killed by the kernel for memory 14 minutes into its
first round, beside the top's sign-off. The stage's own report on the extracted wires:

    Repair end, extracted            worst slack max -66.0   min 1.7   TNS -964.0 ps

``signoff run`` on it (every layout, timing and power check, ``-j 3``; the function checks were not run,
as the RTL and synthesis did not change):

.. list-table::
   :header-rows: 1

   * - Check
     - Run slice-5
     - Run slice-6
   * - slack
     - setup -291.6 ps at SS (348 endpoints, TNS -18.33 ns); hold -54.5 ps at FF
     - 38 of 39 items pass: setup -66.0 ps at SS, ``u_bift/u_entry/u_ram/rd_out[31]`` into
       ``u_repl_engine/token_valid``, 49 of 24,037 endpoints, TNS -0.964 ns; hold met at every corner
       in both modes (+1.7 ps)
   * - electrical
     - 588 slew pins at SS (worst 618.5 ps); five scan ports without a buffer
     - 170 slew pins at SS (worst 389.7 ps, ``scan_en_tree_1_519/A``), 69 at TT, 144 at FF;
       ``scan_out[0]`` to ``scan_out[2]`` without a buffer
   * - clocks
     - pass
     - fail: port skew 45.6 ps at SS against 45.45 ps (``u_head_in/beat_data[390]`` at 416.5 ps
       against a mean of 370.9 ps), 3 of 1,211 port registers over
   * - routing
     - 16 router violations
     - 13 of 18 items fail: 19,404 M2, 2,107 M4, 1,354 M3 and 527 M5 wires under the minimum area,
       8,848 corner spacings on M2 to M6, 59 other spacings; no short and no open net
   * - drc
     - pass
     - fail: 13,429 V1 enclosures on M2, 1,406 and 234 corner spacings on M3 and M2, 8 V1 and 2 M2
       spacings; 12 M2 shapes of the database missing from the GDS
   * - lvs
     - 1 short
     - 12 M2 shapes of the database missing from the GDS
   * - size, placement, structure, crossings, grid, parasitics, corners, power, macros, ir,
       exceptions, constrained, sdc
     - pass
     - pass; 45.8 mW

Sign-off's routing check names the cause: no wire of the database has a patch. The repair script wrote
``6_1_fill.odb`` after extracting the new wires for its closing report, and the extraction drops the
detailed router's patches (its min-area and end-cap fills) from the wires in memory. The script now
writes the database first. The route part was run again with that change.

Run slice-6b: the route part again, database written before the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route part was run again from the same ``5_4_repair.odb`` with the mended script, by the flow's
``run`` target with the Makefile's settings and ten threads (the stage's stamp would have repeated the
repair part too). The seven rounds left the same 37,349 to 11 violations, and the extracted timing is
the same (setup -66.0 ps, hold +1.7 ps, TNS -0.964 ns). ``signoff run`` on it (routing, drc, lvs, slack,
electrical, clocks and parasitics, ``-j 6``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run slice-6b
   * - drc
     - pass
   * - lvs
     - every item passes; the check fails only because the pending row of slice-5's short stands,
       which is removed
   * - routing
     - 11 spacing violations where wires meet SRAM pins: 8 on M2 (``u_head_buffer`` banks), 2 on M4
       (``u_bift/u_fbm_hi``), 1 on M3 against VSS; no short, no open net
   * - slack
     - setup -66.0 ps at SS (49 endpoints, TNS -0.964 ns); every hold, removal and recovery item met
   * - electrical
     - 170 slew pins at SS (worst 389.7 ps on the scan-enable tree), 69 at TT, 144 at FF;
       ``scan_out[0]`` to ``scan_out[2]`` without a buffer
   * - clocks
     - fail: port skew 45.6 ps at SS against 45.45 ps, 3 of 1,211 port registers over
   * - parasitics
     - pass

The other checks of run slice-6's sign-off (above) read databases that the second route did not
change in their terms (placement, power, IR, constraints) and were not run again. Run slice-6b is the
slice's routed database from this pass on; the top's runs 12b and 14 were built against slice-5's
views and take slice-5's GDS.

``make clock-insertion-slice`` on run slice-6b: 355.6 to 495.9 ps at SS over 11,460 sinks (mean
396.9 ps), insertion 495.9 ps against 200 ps and skew 140.3 ps against 100 ps, fail; run slice-5 read
357.9 to 496.5 ps. Scan shift, utilization, SLVT share and IR maps were not run on it.

The rest of the command's layout and timing checks on run slice-6b (``signoff run --only`` size,
placement, structure, crossings, grid, parasitics, corners, macros, power, ir, exceptions,
constrained, sdc, routing, slack, electrical, ``-j 3``) pass, but for the three that stay open on
their pending rows (routing, slack, electrical, with the figures above). Its figures: 72,151 placed
cells, 59.2% utilization of the core, 837,377 um of wire, power 45.79 mW (13.80 mW in the SRAMs,
7.67 mW in the clock; the SRAMs' figures rest on their typical-only models and are estimates), static
IR drop 0.256% (1.795 mV), and setup slack in shift +5.578 ns at SS.

Run slice-6b is the slice that the top is built against from run top-15 on: ``make top-views`` wrote
its LEF and its three Liberty views (each corner in a session of its own). The LEF is the same as
slice-5's; the slice's insertion in the views went from 206.9, 341.1 and 255.5 ps (slice-5; fast,
slow, typical) to 206.3, 340.7 and 254.9 ps.

Run slice-7: an ECO on run slice-6b's routed database (not adopted)
-------------------------------------------------------------------

An ECO stage (``flow/bfe_slice/eco.tcl``, ``make slice-eco``; in ``make slice-final`` only with
``SLICE_ECO_STAGE=1``) edits a copy of the routed database on its own extracted wires and the project's
SDC, routes it again and reports it. Its edits on run slice-6b were: 109 slew buffers from
``repair_design`` on the extracted wires and 21 BUFx6f that split the nets which case analysis keeps repair
away from (the scan enable's second level among them), output buffers on ``scan_out[0]`` to
``scan_out[2]``, the clock pins of five ``u_head_in/beat_data`` registers moved from the 416.5 ps leaves
to one at 386.3 ps, chains of two or three BUFx2 (11 in all) on the clocks of four capture registers of the
SRAM read path (``token_valid``, ``residue_lowest[16]``, ``token_end``, ``holding``), 71 resized cells and 8
hold buffers, and the nine nets of the 11 spacing violations stripped of their wires; 363 nets lost their
wires in all. On the global routes of the changed nets the edited database read setup +6.6 ps and hold
+6.6 ps.

Its detailed route goes over the whole slice however few nets changed. The first attempt stopped with
DRT-1231 on ``u_copy_out/copy_data[375]``'s SE pin (no access point), a pin on the scan enable tree that
the edits did not touch. The router names the pin only in its log, so the stage now keeps the router's
messages (``tee``), lists each pin so named, stops with FLW-0988, and starts a fresh session that removes the
wires of every listed pin's net before routing; the names are kept as the database holds them, with the
brackets escaped. Run slice-7 (``NUM_CORES=4``, in a copy of the slice's folder) routed on the second
attempt in 1 h 45 min at 25 GB: 8,099, 1,099 and then 15 violations, and 5 left after 64 rounds, all
M2 spacing at the west edges of ``u_head_buffer``'s and ``u_nbr_table``'s SRAMs (x = 108.31 um). Its
report on its own extraction read setup -69.7 ps, hold -0.1 ps and TNS -0.274 ns.

``signoff run`` in full on run slice-7 (a copy of ``signoff/bfe_slice.toml`` that names that folder,
``-j 4``) passed 24 checks and failed the same four as run slice-6b, with these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Run slice-7 (ECO)
     - Run slice-6b
   * - setup at SS
     - -69.7 ps (``u_repl_engine/found_row[7]`` into ``residue_lowest[17]``), 10 of 24,037 endpoints,
       TNS -0.273 ns
     - -66.0 ps (``u_bift/u_entry/u_ram/rd_out[31]`` into ``u_repl_engine/token_valid``), 49, -0.964 ns
   * - hold
     - -0.08 ps at FF (``u_head_in/beat_handle[6]`` into a ``first_handle``), 1 endpoint, both modes
     - met (+1.7 ps)
   * - slew at SS, TT, FF
     - 23, 22 and 27 pins (worst 397.6 ps at ``u_rewrite/gen_work[2].tail[360]``)
     - 170, 69 and 144 pins (worst 389.7 ps)
   * - scan ports
     - each ``scan_out`` has its own buffer
     - ``scan_out[0]`` to ``[2]`` meet logic without one
   * - clocks
     - port skew 36.0 ps at SS (limit 45.45 ps), passes; clock slew 79.0 ps at TT against 60 ps at
       ``u_head_in/beat_data[397]``, 6 of 11,454 pins (the moved beat registers' new leaf)
     - port skew 45.6 ps, 3 registers over; clock slew met
   * - routing
     - 5 M2 spacing violations at SRAM west edges
     - 11 (8 on M2, 2 on M4, 1 on M3)
   * - ir, power
     - 1.79 mV (0.256%), 45.84 mW
     - 1.795 mV, 45.79 mW

The edits mended the port skew, the scan ports and most slews, and left setup 3.7 ps worse than before
on the detailed routes, at another endpoint (whether the edits touched that path was not read), a hold
miss of 0.08 ps, and a clock slew miss at the five moved beat registers (``beat_data[397]`` among them) on
the leaf that they joined. The global routes of the
changed nets had read every miss closed. The ECO stage is therefore kept off, and the slice stays at run
slice-6b, on whose views and GDS the top is built. The stage's next round needs setup margin against the
detailed route, a leaf move that counts the new wire, and M2 kept off the SRAMs' west edges.

Run slice-8: the release-queue RTL from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mixed head streams showed two rate misses in the RTL: a dropped head waited at the parser output while
completed heads held the four-place release queue (one head every 4.24 cycles for three two-copy heads
and one dropped head), and a head without a routed bit took a loop turn and a copy-port cycle of its own
(one copy every 2.34 cycles for a six-copy head followed by an empty one). The release queue now holds
eight heads and takes a completed, a passed and a dropped head in the same cycle, and a head without a
routed bit is passed beside the loop from either seed entry (doc/design_review.rst, findings 24 and 25).
The benches' new mixes (``slice:backlog``, ``top:mixes``) failed on the old RTL and give 4.00 cycles a
head and 2.00 a copy on the new one.

The build folder of run slice-6b was lost with its machine, so run slice-8 took the new RTL through the
flow from synthesis with the same scripts and thread counts (``make slice-grt NUM_CORES=8``,
``slice-route NUM_CORES=10``, ``slice-repair NUM_CORES=4``). Synthesis gave 54,138 cells (53,493 for
the frozen RTL). After the tree's repair setup read -6.4 ps and hold +15.0 ps with 5,523 hold buffers.
Global routing ended with no overflow and setup -188.6 ps on its estimates. Detailed routing took
1 h 13 min at 29.3 GB:

.. list-table::
   :header-rows: 1

   * - Round
     - Run slice-8
     - Run slice-6b (rebuilt)
   * - 0
     - 34,481
     - 32,709
   * - 1
     - 6,796
     - 6,317
   * - 2
     - 5,098
     - 4,585
   * - 3
     - 138
     - 121
   * - 4
     - 6
     - 28

The routed-database repair started from these figures::

    Repair start, extracted          worst slack max -235.7   min -44.5   TNS -38,265.6 ps
    Repair start, global routes      worst slack max -188.6   min -56.4   TNS -11,483.4 ps
    repair_design                    188 buffers in 121 nets, 24 resized
    repair_timing -setup             516 endpoints, 24 buffers, 252 resized
    repair_timing -hold              10,197 endpoints under the 20 ps margin

The repair took 1 h 21 min on four threads, most of it in the hold repair on one thread. It put in
8,306 hold buffers (+5.2% area) and stopped with RSZ-0064 at -46.6 ps on the global routes
(``u_head_in/gen_window[0].gen_beat[1].data[17]``'s SI pin, TNS -1.88 ns), with setup at +50.9 ps there.
The route of every net from the repaired guides (``make slice-final NUM_CORES=10``, about 1 h 35 min) left
42,947, 9,223, 7,159, 410, 26, 10 and 10 violations after its seven rounds (run slice-6b: 37,349, 8,030,
5,666, 235, 13, 11 and 11). The stage's own report on the extracted wires::

    Repair end, extracted            worst slack max -68.1   min -39.1   TNS -3,198.3 ps

against -66.0 ps, +1.7 ps and -964.0 ps for run slice-6b, so the hold that the repair left open on the
global routes stays open on the routed wires. Run slice-6b's figures stand only for the previous RTL.

``signoff run --only slack,clocks,electrical`` on the detailed routes before the repair (a copy of
``signoff/bfe_slice.toml`` that names ``5_route.odb``, ``-j 2``, 27 minutes) gave the items that
signoff/pending is keyed to and these figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Run slice-8 before repair
   * - ``slack``: ``setup/func/SS``, ``setup/func/TT``
     - -235.7 ps (``u_head_buffer/second_arrives`` into ``u_extract/word_shifted[13]``), 469 endpoints;
       -37.2 ps at TT, 4 endpoints
   * - ``slack``: ``hold/func/*``, ``hold/shift/*``
     - -30.9 ps at SS (``u_repl_engine/valid[19]`` into an SI pin of the seed queue), -39.2 ps at TT and
       -44.5 ps at FF (``u_extract/out_bitstring[203]`` into the SI pin of
       ``u_head_in/gen_window[0].gen_beat[1].data[17]``), the same in both modes
   * - ``clocks``: ``port_skew/func/SS/clk`` to ``FF``, ``slew/func/TT``, ``slew/shift/TT``
     - 58.9, 53.2 and 49.4 ps against 45.45 ps (``first_handle[10]``); clock slew 118.8 ps against 60 ps
       at 2 pins (``u_head_buffer/staged_row[416]``)
   * - ``electrical``: ``slew/*/*``, ``port_buffers``
     - 552, 324 and 303 pins at SS, TT and FF in both modes (worst 845.5 ps at
       ``u_rewrite/gen_work[2].front[162]``); ``scan_in[6]``, ``scan_in[7]`` and ``scan_out[0]`` to
       ``[2]`` without a buffer

``signoff run --only slack,electrical,routing`` on run slice-8's final database (``-j 6``, 19 minutes):
setup -68.1 ps at SS over 154 endpoints (``u_head_in/output_pointer`` into ``u_extract/word_shifted[44]``);
hold -10.9 ps at SS, -31.2 ps at TT and -39.1 ps at FF in both modes, at the SI pin of
``u_head_in/gen_window[0].gen_beat[1].data[17]``; 154, 79 and 86 slew pins at SS, TT and FF, and
``scan_out[0]`` to ``[2]`` without a buffer; 5 shorts of VSS to signal wires on M3 near x 91 to 100 um,
with 3 M3 spacing, 6 M3 short and 1 M2 spacing markers. The other checks were not run.

Run slice-8's full sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bfe_slice.toml -j 4`` on run slice-8's final database and GDS (once, then again
with ``--record``, 38 minutes, which wrote the slice's rows of ``runs/signoff.csv``) passed 20
checks; the rest are listed in signoff/pending with these figures, each keyed to the items named:

.. list-table::
   :header-rows: 1

   * - Check and items
     - Run slice-8
   * - ``slack``: ``setup/func/SS``
     - -68.1 ps (``u_head_in/output_pointer`` into ``u_extract/word_shifted[44]``), 154 of 24,251
       endpoints, TNS -3.25 ns
   * - ``slack``: ``hold/*/*``
     - -10.9, -31.2 and -39.1 ps at SS, TT and FF in both modes, at the SI pin of
       ``u_head_in/gen_window[0].gen_beat[1].data[17]`` (1, 18 and 95 endpoints)
   * - ``clocks``: ``port_skew/func/*/clk``, ``slew/*/TT``
     - port skew 57.5, 51.8 and 48.2 ps at SS, TT and FF against 45.45 ps (``first_handle[10]``);
       clock slew 106.7 ps at TT against 60 ps at ``u_head_buffer/staged_row[416]`` and over at
       ``u_repl_engine/gen_seed[0].stored[24]``; ``staged_row[416]`` hangs on a tree net that also drives
       leaf buffers
   * - ``electrical``: ``slew/*/*``, ``port_buffers``
     - 154, 79 and 86 pins at SS, TT and FF (worst 464.1 ps at ``u_rewrite/gen_work[0].front[147]``);
       ``scan_out[0]`` to ``[2]`` without a buffer
   * - ``routing``: ``rules/Short/M3``, ``rules/Metal_Spacing/M3``, ``rules/Metal_Spacing/M2``,
       ``shorts``; ``lvs``: ``shorts``
     - 5 shorts on M3 of a rail to a signal wire at x 91 to 100 um (2 nets of shorts in the GDS), 3 M3
       and 1 M2 spacing markers
   * - ``ir``: ``drop/VSS``, ``drop/VDD``; ``goals``: ``ir_drop_mv``
     - 0.405% (2.83 mV) and 0.316% (2.21 mV) against 0.3%, at the SRAM clock buffer
       ``clkbuf_sram_u_bift_u_entry_u_ram`` (run slice-6b: 1.795 mV); estimates, since the SRAMs' power
       rests on their stated figures
   * - ``rtl``: ``registers``
     - 40 of 11,753 registers differ and 20 have no partner, all in ``u_copy_out.queue_handle``:
       synthesis reshaped the release queue's eight 20-bit handles into two 80-bit words, named
       ``queue_handle[0][0..79]`` and ``[1][0..79]``, so that the check pairs bits of different entries
       by name. equiv and gatesim (the bench on the final netlist) pass on the same run.

Figures of the record: 54,132 synthesized cells, cell area 10,112 um2, power 46.25 mW, wire 851,941 um,
49,746 timed endpoints. ``make clock-insertion-slice`` read 135.7 to 484.8 ps over 11,567 sinks at SS
(skew 349.1 ps; the earliest sink is an SRAM's clock pin), against 355.6 to 495.9 ps for run slice-6b.

The slice's half of ``make handoff`` and ``make check-handoff`` (the recipes' commands, run by hand
before the top's routed database existed) on run slice-8's final database wrote the functional and
shift SDCs as resolved there (``scripts/handoff_sdc.tcl``: 2,428 input and output delays in func as
numbers, with the clock, uncertainty and derates), and plain ``sta`` read each with the final netlist
and the SS Liberty alone and found a delay on every port (``scripts/check_handoff_sdc.tcl``).

Run slice-8e: the ECO stage on run slice-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now also buffers each data pin that ``repair_timing -hold`` leaves under its margin (up
to four BUFx2 while the pin's setup keeps 20 ps over it) and each register clock pin whose slew passes
55 ps at the slow or fast corner (a BUFx4f beside it), and repairs setup to a 20 ps margin. Run slice-8e
runs it (``NUM_CORES=10``) on a copy of run slice-8's folder, so that run slice-8's own database stays the
one that the top is built on. Its edits on the extracted wires::

    ECO start                          setup -68.1 ps   hold -39.1 ps   TNS -3,236.1 ps
    repair_design                      76 buffers in 80 nets, 4 resized; 20 net splits
    scan_out[0] to [2]                 a port buffer each
    clock pins over 55 ps              7 (staged_row[416] 114.2 ps at the slow corner)
    late port registers                7 beat_data registers to an earlier leaf
    repair_timing -setup               287 resized (190 to another threshold), 2 cloned
    repair_timing -hold                142 endpoints, 225 buffers; none left for the fallback
    ECO after the edits                setup +20.1 ps   hold +5.0 ps   (new nets unextracted)

845 nets lost their wires for the detailed route. Its route (ten threads, about 27 GB) stopped three
times on a pin without access (DRT-1231) on nets whose wires the edits had not removed:
``u_copy_out/copy_data[375]``'s SE pin after 12 minutes (the same pin as in run slice-7),
``u_rewrite/rewrite_tail[28]``'s SE pin after 19 minutes, and ``u_repl_engine/token_bitstring[8]``'s D
pin after 38 minutes, in the third round, at 1,515 violations (11,248 after the first). Each attempt
removed the wires of the pins listed before and started the route from its beginning. The fourth attempt
was stopped after 17 minutes to leave the memory to the top's detailed route, so run slice-8e has no
routed result. The stage now removes every signal net's wires after a stop of this kind, as the
routed-database repair does, and ends the route after six rounds.


Run slice-9: the waiting-copy RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a long head, groups of one-copy heads and heads without a routed bit left copies waiting more
than two cycles apart (2.14 cycles a copy for groups of 1, 1 and 5 copies, 2.30 for 1, 1, an empty head
and 8). A load takes four cycles to bring its head into the loop and the buffer starts one every two
cycles, so the heads behind a long head must be loaded while it is still in the loop, and the engine
let only two loaded heads wait, with three working registers. The engine now has a four-entry seed
queue and the rewrite five working registers (doc/design_review.rst, finding 26). The benches' six new
groups (``slice:backlog``, ``top:mixes``) failed on the old RTL and give 2.00 on the new one.

The first synthesis of that RTL (commit 951a8ab) gave 61,373 cells against run slice-8's 54,138, and
the outline that follows from it at 54% is a core of 146.988 x 222.480 um and a die of 149.148 x
226.800 um (142.668 x 216.000 um before). Placement read 53.5%. The tree's repair put in 9,660 hold
buffers (5,523 on run slice-8) and left setup at -127.8 ps at ``u_rewrite/gen_work[4].u_gate``'s enable.
Global routing (``make slice-grt NUM_CORES=8``) stopped after 1 h 26 min on GRT-0116 with 23
overflowing cells, 21 of them on M5 in the north of the middle channel and over the head buffer's bank
0. Two probes from the same tree database followed, side by side on six threads:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Result
   * - slice-9a
     - placement density add-on 0.05 instead of 0.10
     - stopped after the tree (9,571 hold buffers) once slice-9b had converged
   * - slice-9b
     - M5 reserve of global routing 5% instead of 10%
     - zero overflow after 22 rounds, 36 minutes, 1,110,647 um of wire

The 5% reserve is now in ``flow/bfe_slice/pre_global_route.tcl``. On slice-9b's global routes the worst
paths were::

    u_rewrite/gen_work[2].u_gate/u_icg/ENA    -179.7 ps   second_arrives (clock 468 ps) into the gate (142 ps)
    u_rewrite/rewrite_tail[319]/D             -187.8 ps   token_slot through a 64-load buffer tree
    172 endpoints under -50 ps: 111 rewrite_tail, 23 gen_work front, 16 first_beat, 5 gate enables

so the working registers' clock enables are now taken from a flop for buffered loads, and the engine
registers the token's slot one-hot for the rewrite's select (commit 7db35c3). slice-9b's detailed route
was stopped and the slice went back to synthesis with that RTL. Each later synthesis ran in the same
folder with the same thread counts, and each was judged after its tree:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cells after synthesis
     - Die (um)
     - After the tree
   * - 951a8ab
     - four seed entries, five working registers
     - 61,373
     - 149.148 x 226.800
     - -127.8 ps at a working register's gate enable, 9,660 hold buffers
   * - 7db35c3
     - registered enable for buffered loads, one-hot token select
     - 56,901
     - 148.068 x 224.640
     - -159.0 ps at a gate enable, from ``second_arrives``, which also selected the 1,024-bit load
       window; 8,546 hold buffers
   * - 6fbfd90
     - the load window's select on a flop of its own
     - not kept
     - 147.960 x 224.640
     - -85.5 ps at a gate enable, from ``u_rewrite/busy`` through ``load_space`` to the head buffer and
       back; 8,613 hold buffers
   * - 7036732
     - a direct load's enable formed in the rewrite from the head buffer's ``direct_waiting``
     - 56,828
     - 147.960 x 224.640
     - setup met (+0.05 ps, no endpoint under), 7,214 hold buffers

The one-hot select took 4,500 cells off the five-way select of the working registers. With commit
7036732 the tree's repair met setup and the 15 ps hold margin, and the slice went on to global routing
with the 5% M5 reserve (``make slice-grt NUM_CORES=8``), which reached zero overflow in 13 min 45 s with
1,036,723 um of wire (M3 at 62.1% of its capacity, M5 at 45.6%). Its detailed route (``make slice-route
NUM_CORES=10``, 1 h 30 min) left 36,697, 8,619, 6,464, 280 and 66 violations after its five rounds (run
slice-8: 34,481, 6,796, 5,098, 138 and 6) and wrote ``5_route.odb``. The routed-database repair then
started (``make slice-repair NUM_CORES=4``) and read, before its edits::

    Repair start, extracted          worst slack max -267.5   min -81.2   TNS -29,413.9 ps
    Repair start, global routes      worst slack max -182.1   min -58.9   TNS -7,563.2 ps
    edits                            103 slew nets on the extracted wires, 99 split buffers,
                                     scan_out[0] to [2] buffered, 3 clock pins over 55 ps buffered,
                                     late beat_data registers moved to an earlier leaf

It was stopped there with the session, so the repair, its route of every net and the final stage have
not run on run slice-9.

.. image:: bfe_slice_9_placed.png
   :width: 300

Run slice-9's placement (commit 7036732; drawn with ``flow/bfe_top/picture_boxes.tcl`` and
``flow/bfe_top/picture.py`` on its ``3_place.odb``): the same macro columns as run slice-5 on the larger
die, with the engine column a third of the extra width wider.
