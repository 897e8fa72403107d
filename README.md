# Milkwort-BFE

Milkwort-BFE is the BIER-in-IPv6 replication engine of a router ASIC. Each of the chip's eight ingress
pipes feeds one slice (`bfe_slice`), which parses a packet head, finds its 256-bit BIER BitString, walks
it against the bit index forwarding table and sends one rewritten copy of the head to every neighbor that
the BitString reaches. The top level (`bfe_top`) places eight slices in two rows of four and adds an
AXI4-Lite configuration port, a retiming stage on every copy and release bus, and per-slice counters.
The design targets ASAP7 at 1.1 GHz.

<img src="runs/bfe_slice_5_routed.png" width="260" alt="routed bfe_slice">

The routed slice (run slice-5, 142.7 x 216.0 um die): BIFT macros in the west column with the
replication engine between them, head-buffer and neighbor-table macros at the east edge, the input stage
and parser along the north edge, the rewrite and output stages in the south.

## Status

The design is **not signed off**. The RTL of both levels is complete, passes both benches, coverage and
the mutant checks, and is frozen (below). The frozen slice is routed with a GDS and has a full sign-off
run (run slice-5, rebuilt unchanged in this pass). The top now converges in global routing, to 461
overflow after 15 rounds (run top-8h), since no net of its own crosses a slice sideways any more; its
detailed route, GDS and routed sign-off are not done yet. Results are in [runs/](runs/index.rst).

RTL freeze: the RTL is frozen from the commit that added the slice's copy skid buffer and configuration
request register. Later RTL changes need a reason from a report, a review or a failing test. The frozen
synthesis (run slice-5) has 53,493 cells, 8,029.1 um2 of cells with flip-flops at scan size and 7,828.4
um2 of macros, so the slice core at 54% is 140.508 x 211.680 um (29,743 um2) and its die 142.668 x 216.000
um (30,816 um2). The top die that follows, with the west strip widened to 60 um after runs top-7 and top-8b, is 669.546 x 474.660 um (317,807 um2). The derivation and the
changes that the routing runs called for are in the specification (Sizes, RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Copy rate, one slice | one copy every 2 cycles | 2.00 cycles (slice), 2.00 (top, worst slice) | bench `workload`, commit ad62239 |
| Head rate | a head every 4 cycles | 4.00 cycles (slice and top) | bench `workload`, commit ad62239 |
| First copy latency | at most 24 cycles | 14 at the slice, 15 at the top | bench `latency`, commit ad62239 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.7% and 99.1% | signoff coverage, commit ad62239 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | signoff mutants, commit ad62239 |
| Setup at SS, slice | closed in both modes | -291.6 ps (`u_parser/result_offset` into `u_extract/word_shifted`), 348 endpoints, TNS -18.33 ns | signoff slack, run slice-5 (routed, not repaired) |
| Hold, slice | closed | -54.5 ps at FF (83 endpoints), -22.8 ps at SS | signoff slack, run slice-5 |
| Setup and hold, top | closed in both modes | not measured on a route: -701.6 ps setup (TNS -122.2 ns) and -109.7 ps hold at global route; -137.8 ps and -36.4 ps after the tree on the placement estimate | runs/bfe_top_route.rst, run top-8h |
| SLVT share | at most 25% of cells | slice 20.0% routed, top 0.0% placed | scripts/check_vt_share.tcl, slice-5 |
| Clock insertion | at most 595 ps from the corner | slice alone 496.5 ps at SS (routed); top tree 433.5 ps to the slice pins on the estimate | clock-insertion-slice, slice-5; run top-8c |
| Clock skew | at most 100 ps | slice 138.6 ps (routed); flat not measured | clock-insertion-slice, slice-5 |
| Static IR drop | at most 18.9 mV at 1.25 x power-virus power | slice 1.785 mV VSS, 1.231 mV VDD (slice share 2.1 mV) at 44.8 mW, an estimate (typical-only SRAM models); top not measured | signoff power and ir, run slice-5 |
| Slice starting utilization | 54% | 56.8% routed (cells and macros over the core) | scripts/utilization.tcl, slice-5 |
| Slice cells | planned 52,000 | 53,493 after synthesis of the frozen RTL | run slice-5 |
| Top cells of its own | planned 32,000 | 43,820 after synthesis | run top-8c (views of the routed slice) |

## Open items

The misses are listed in [signoff/pending](signoff/pending) with their figures.

- Top routing: global routing converges (run top-8h: 461 overflow, most of it in the gcells that hold
  the slices' west-edge pins), after corridor buffers (`flow/bfe_top/corridors.tcl`) took every
  sideways crossing of a slice off the top's nets and trees, the west strip grew to 60 um and the
  non-default rules were held back from the global router. Detailed routing was started and had 53,328
  violations after its first round (run top-8h) when this pass was landed, so the top still has no GDS, routed sign-off, flat timing, flat
  insertion and skew, routed scan shift, IR maps or hand-off views (`make handoff`).
- Top timing at global route: setup -701.6 ps (TNS -122.2 ns) and hold -109.7 ps, against -137.8 ps and
  -36.4 ps on the placement estimate after the tree (run top-8h). The global routes' wires, detours
  through the corridors included, cost far more than the estimate showed; their paths are not read yet.
- Top scan shift passes on the clock-tree database (9 of 9 chains, 105,738 flops, run top-8c), not yet
  on a routed one.
- The repair of the routed database (`flow/common/repair_routed.tcl`) stays off. Every routed net keeps
  its global-route guides in the database, so its detailed route took up every net; with the guides of
  untouched nets cleared it routes only the stripped ones, but its rounds still cover the whole slice
  (12.6 minutes, 26 GB) and stop on scan pins of untouched nets without access points (DRT-1231). So
  slice-5 carries the route's own timing: setup -291.6 ps in the extract shifter, hold -54.5 ps, 588
  slew pins. A probe with larger hold and setup margins after the tree did not repair hold.
- Slice-5's detailed routing was bounded to five rounds and left 28 violations, which sign-off sees as 16
  router violations and one short.
- Clock: the slice takes 496.5 ps and 138.6 ps of skew against its 200 ps and 30 ps budgets, and the
  top's tree 433.5 ps against 330 ps. The top's registers arrive 67.4 ps after their target, behind the
  counters' and retiming stages' clock gates (run top-8c).
- The top's antennas are not repaired before detailed routing: the platform has no diode cell, and the
  repair step left the global routes unreadable for the timing estimate (runs top-8f and 8g).
- The top's `[[crossing]]` entries for `rst_n` and `axil_rst_n` are untried, as crossings reads the
  routed top.
- `copy_last` is not reset. The reset simulation judges it as payload, since it means nothing while
  `copy_valid` is low.
- Mutant survivors that change nothing visible at the ports are listed in [runs/mutants.rst](runs/mutants.rst).
- The CI run took 14 minutes on a clean checkout on this pass's machine (23 to 33 minutes on the
  earlier one), against its 20-minute aim.

## Using the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, slice and top benches, model of `fakeram7_64x256` |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configurations and hooks of each level |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | sign-off configurations, locked limits, generated bump sources |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `tests/cases/` | damaged inputs that the own checks must reject |

The test command is `make ci` (run by `.ci/run`). It runs sign-off's lock, design, bench, coverage and
mutant checks at both levels, takes the slice through placement with the floorplan, scan and SLVT
checks (each also run on damaged inputs that it must reject), and runs `signoff run --early` on the placed
slice and on the synthesized top. It took 21 minutes on 15 cores from a clean checkout (commit a08cec3), most of it in the top's mutant runs and the slice's placement.

Flow stages: `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-cts`, `slice-grt`, `slice-route`
and `slice-final` for the slice, and `make top-views`, `top-synth` to `top-final` for the top. A stage is
redone when the content of its inputs changes. Set `NUM_CORES` (slice) or `TOP_THREADS` (top) to pin the
thread count. `make signoff` builds both levels to GDS and runs `signoff run` at both levels and the own
checks, listing every step that failed; `make handoff` collects the hand-off views. `ROUTED_REPAIR=1` adds
the repair of the routed database ahead of the final report, which is off until its detailed route
keeps to the nets it has stripped (runs/bfe_slice_route.rst, run slice-5).

Own checks, each with damaged inputs in `tests/cases/` that it must reject:

| Target | Check |
|---|---|
| `check-slice-floorplan`, `check-cases` | floorplan and scan rules, SLVT share |
| `scan-shift-slice`, `scan-shift-top` | shift through every chain of the stitched netlist (Verilator) |
| `reset-sim` | no control output unknown during and after reset, RTL of both levels (Icarus, four-state) |
| `flat-timing` | both levels' netlists with each slice copy's parasitics, every corner and mode |
| `clock-insertion`, `clock-insertion-slice` | insertion and skew from the clock port, across the hierarchy |
| `utilization`, `vt-share` | utilization and SLVT share per level |
| `ir-maps` | maps and worst drop per rail and level from sign-off's IR results |
| `check-sim-cases`, `check-sta-cases` | the damaged inputs of the checks above |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python
module (`$PYTHON_EXE`) for pictures.
