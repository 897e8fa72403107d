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
the mutant checks, and is frozen (below). Both levels are routed with a GDS. The frozen slice has a full
sign-off run (run slice-5), and its routed-database repair (run slice-6b) a sign-off run of its layout and
timing checks: drc and LVS pass, hold is met, and setup misses by 66.0 ps. The top (run top-14) is routed with 1,886 router violations left and has a
sign-off run of its routing, LVS, placement, timing and electrical checks (below). Results are in
[runs/](runs/index.rst).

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
| Setup at SS, slice | closed in both modes | -66.0 ps (`u_bift/u_entry/u_ram/rd_out[31]` into `u_repl_engine/token_valid`), 49 endpoints, TNS -0.964 ns | signoff slack, run slice-6b (routed-database repair) |
| Hold, slice | closed | met at every corner (+1.7 ps) | signoff slack, run slice-6b |
| Setup and hold, top | closed in both modes | -520.2 ps setup at SS (`u_counters.counter_select[2]` into a read register), 2,714 endpoints, TNS -214.7 ns; hold -44.6 ps at SS, -14.0 ps at FF (21 endpoints), -55.7 ps in shift at SS | signoff slack, run top-14 (routed, not repaired) |
| Setup and hold, flat | closed | setup -528.4 ps at SS (TNS -313.9 ns); hold -114.2 ps in shift at SS, -67.3 ps in func at FF | `make flat-timing`, top-8h with slice-5 |
| SLVT share | at most 25% of cells | slice 20.0%, top 0.0% (routed) | scripts/check_vt_share.tcl, slice-5 and top-8h |
| Clock insertion | at most 595 ps from the corner | flat 1,019.8 ps at SS (top-8h with slice-5); slice alone 495.9 ps (slice-6b) | make clock-insertion, make clock-insertion-slice |
| Clock skew | at most 100 ps | flat 223.4 ps (top-8h with slice-5); slice alone 140.3 ps (slice-6b) | make clock-insertion, make clock-insertion-slice |
| Static IR drop | at most 18.9 mV at 1.25 x power-virus power | slice 1.785 mV VSS, 1.231 mV VDD (slice share 2.1 mV) at 44.8 mW; top 5.926 mV VSS, 5.680 mV VDD; estimates (typical-only SRAM models) | signoff power and ir, runs slice-5 and top-8h; scripts/ir_map.py |
| Slice starting utilization | 54% | 56.8% routed (cells and macros over the core); top cells 18.5% of the free area | scripts/utilization.tcl, slice-5 and top-8h |
| Slice cells | planned 52,000 | 53,493 after synthesis of the frozen RTL | run slice-5 |
| Top cells of its own | planned 32,000 | 43,812 after synthesis | signoff size, run top-8h |

## Open items

The misses are listed in [signoff/pending](signoff/pending) with their figures.

- Top routing (run top-14): each slice's counters stand in a band of the west strip, global routing
  assigns layers by resistance, and detailed routing in six rounds left 1,886 violations
  (`runs/bfe_top_routed.png`): 884 in the west strip (most at the band edges at y 180 and 289 um), 339
  where north and south pins stand one track from the M5 and M7 straps, 233 at slice pins in the
  channels, 153 in the middle channel and about 260 on one repair net routed across slice 5 on M6.
  Sign-off sees 1,948 rule violations in 31 items and 174 shorts, and 76 shorts at LVS. `pins.tcl` now keeps two tracks
  from a strap (checked on a floorplan, not yet routed); the net across slice 5 is not mended.
- Top sign-off of run top-14, routing, lvs, placement, slack, electrical, parasitics and corners:
  setup -520.2 ps at SS, hold -44.6 ps at SS and -14.0 ps at FF, -55.7 ps in shift, removal -182.6 ps
  in shift on `axil_rst_n` into the AXI reset synchronizer, 7,871 slew pins at SS (worst 1.022 ns on
  the copy nets of the north-row slices). The clock, constraint and drc checks were not run on it;
  run top-8h's port skew (90.0 ps at SS against 45.45 ps) is the last figure. levels stays open until
  the slice passes a run of its own. The first full run (top-8h) was stopped in drc: its deck took
  about 3.5 minutes a window, with 644 windows and two at a time, which comes to about 19 hours. The
  top's drc is not judged yet.
- Top timing, read at global route (runs/bfe_top_route.rst, runs top-12b and top-13): the counters'
  drop selection and 48-bit increments inside each band, the read registers whose terms come from bands
  up to 180 um away, the event hops from the slices to the bands, and the slices' `head_data` inputs.
  Repair on the global routes' parasitics (probe top-9) took setup to -298.8 ps but costs well over
  90 minutes a run and was not adopted.
- The slice's routed database is repaired (`flow/common/repair_routed.tcl`) and every net routed again
  from the repaired guides (run slice-6b): setup -66.0 ps at SS in 49 endpoints, 170 slew pins at SS,
  port skew 45.6 ps against 45.45 ps, 11 spacing violations at SRAM pins, and three `scan_out` ports
  without a buffer. Its first route (run slice-6) wrote the database after an extraction that had
  dropped the router's patches; the script now writes it first. The top's runs still hold slice-5's
  views and GDS, and the top's own routed-database repair stays off.
- Clock: flat from the corner, clk reaches its sinks at 796.4 to 1,019.8 ps (run top-8h with
  slice-5), against 595 ps of insertion and 100 ps of skew. The slice takes 496.5 ps and 138.6 ps of
  skew against its 200 ps and 30 ps budgets, and the top's tree 433.5 ps to the slice pins against 330
  ps; the top's own registers spread over 173.5 ps.
- The top's antennas are not repaired: the platform has no diode cell, and the kit has no antenna rules
  (sign-off's antenna check is N/A at the top).
- The `[[crossing]]` entry for `rst_n` into the slices is of scheme `other`, taken on its reason, since
  sign-off does not search inside a macro; each slice's own synchronizer is checked at its level.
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
checks, listing every step that failed; `make handoff` collects the hand-off views. `make top-picture-routed` draws the routed top with the
detailed router's violations (`runs/bfe_top_routed.png`). The slice's final stage
repairs the routed database and routes every net again (`make slice-repair`, then `make slice-final`;
`SLICE_ROUTED_REPAIR=0` skips it, runs/bfe_slice_route.rst, run slice-6b). The top's own repair
(`ROUTED_REPAIR=1`) is off.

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
