# Milkwort-BFE

Milkwort-BFE is the BIER-in-IPv6 replication engine of a router ASIC. Each of the chip's eight ingress
pipes feeds one slice (`bfe_slice`), which parses a packet head, finds its 256-bit BIER BitString, walks
it against the bit index forwarding table and sends one rewritten copy of the head to every neighbor that
the BitString reaches. The top level (`bfe_top`) places eight slices in two rows of four and adds an
AXI4-Lite configuration port, a retiming stage on every copy and release bus, and per-slice counters.
The design targets ASAP7 at 1.1 GHz.

<img src="runs/bfe_slice_placed.png" width="260" alt="placed bfe_slice">

The placed slice (139 x 210 um core): BIFT macros in the west column with the replication engine (grey)
between them, head-buffer and neighbor-table macros at the east edge, the input stage and parser (brown)
along the north edge, the rewrite stage (red) and output stage (green) in the south.

## Status

The design is **not signed off**. The RTL of both levels is complete, passes both benches, coverage and
the mutant checks, and is frozen (below). The first routed pass (runs slice-4 and top-6) is built on the
RTL before the freeze, commit d6c9ec6, and its results are in [runs/](runs/index.rst).

RTL freeze: the RTL is frozen from the commit that added the slice's copy skid buffer and configuration
request register. Later RTL changes need a reason from a report, a review or a failing test. The frozen
synthesis (run slice-5) has 53,493 cells, 8,029.1 um2 of cells with flip-flops at scan size and 7,828.4
um2 of macros, so the slice core at 54% is 140.508 x 211.680 um (29,743 um2) and its die 142.668 x 216.000
um (30,816 um2). The top die that follows, with the west strip widened to 40 um after run top-7, is 650.538 x 474.660 um (308,784 um2). The derivation and the
changes that the routing runs called for are in the specification (Sizes, RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Copy rate, one slice | one copy every 2 cycles | 2.00 cycles (slice), 2.00 (top, worst slice) | bench `workload`, commit ad62239 |
| Head rate | a head every 4 cycles | 4.00 cycles (slice and top) | bench `workload`, commit ad62239 |
| First copy latency | at most 24 cycles | 14 at the slice, 15 at the top | bench `latency`, commit ad62239 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.7% and 99.1% | signoff coverage, commit ad62239 |
| Mutants | 26 of 30, 14 of 20 in control | slice 29 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | signoff mutants, commit ad62239 |
| Setup at SS, slice | closed in both modes | -159.4 ps (`output_pointer` into a head-buffer SRAM's `wd_in`), 499 endpoints | signoff timing, run slice-4 (routed) |
| Hold, slice | closed | -39.0 ps at FF, -33.0 ps at SS, 499 endpoints at FF | signoff timing, run slice-4 (routed) |
| Setup and hold, top | closed in both modes | not measured: run top-6 did not finish global routing | [runs/bfe_top_route.rst](runs/bfe_top_route.rst) |
| SLVT share | at most 25% of cells | slice 21.2% routed, top 0.0% placed | scripts/check_vt_share.tcl, slice-4 |
| Clock insertion | at most 595 ps from the corner | slice alone about 370 ps at SS (estimated wires); top tree 403.6 ps to the slice pins plus 340.3 ps in the slice view, 744 ps | runs/bfe_slice_route.rst, runs/bfe_top_route.rst (run 6) |
| Clock skew | at most 100 ps | slice flops 340 to 401 ps at SS (estimated wires); flat not measured | runs/bfe_slice_route.rst |
| Static IR drop | at most 18.9 mV at 1.25 x power-virus power | slice 1.739 mV (0.25%, slice share 2.1 mV) at 41.3 mW (H, ~H) and 40.0 mW (H, H, ~H, ~H); top not measured | signoff power and ir, run slice-4 |
| Slice starting utilization | 54% | 56.4% routed (cells and macros over the core) | scripts/utilization.tcl, slice-4 |
| Slice cells | planned 52,000 | 53,493 after synthesis of the frozen RTL | run slice-5 |
| Top cells of its own | planned 32,000 | 43,494 after synthesis | runs/bfe_top_route.rst |

## Open items

The misses of the first pass are listed in [signoff/pending](signoff/pending) with their figures.

- Slice-4 is the RTL before the freeze. Its detailed routing was bounded to four rounds and left 213
  violations (126 on M3), which sign-off's LVS sees as 10 shorts, its router check as 186 violations and DRC as 12 markers. A route run to the end, and the
  routed slice of the frozen RTL, come next.
- Slice timing after routing: setup misses by 159.4 ps into a head-buffer SRAM's write data, and hold
  by up to 39 ps, because the repair after global routing was lost twice to the incremental route's
  congestion stop (GRT-0116) and is now skipped. A repair stage on the routed database is still to be
  written. 270 pins exceed the 320 ps slew limit, and six scan ports meet logic without a buffer.
- Slice clock: insertion is about 370 ps at SS against the 200 ps budget inside the slice, because the
  26 clock gates sit three levels down and have three or four levels below them. The gates are reached
  about 220 ps before the registers' mean, which is why the enables fed by `copy_ready` and `cfg_addr`
  missed setup before the freeze.
- Top: run 6 did not converge in global routing. Repair's repeaters in the channels line up with the
  slices, so their nets cross the slices sideways where only M7 runs, and the router gave up the clock
  trees' double-width rule on 26 nets. So the top has no route, no GDS and no `signoff run` yet, and the
  flat timing, flat insertion and skew, top scan shift and the hand-off views (`make handoff`) have not
  run. Its tree reaches the slice pins at 403.6 ps, against 330 ps in the plan.
- The top's sign-off configuration has no `[[crossing]]` entries yet for its two resets and for
  `clk` to `axil_clk`.
- `runs/signoff.csv` does not exist yet: the slice's sign-off ran in groups, so `record` had no figures.
- `copy_last` is not reset. The reset simulation judges it as payload, since it means nothing while
  `copy_valid` is low.
- Mutant survivors that change nothing visible at the ports are listed in [runs/mutants.rst](runs/mutants.rst).
- The CI run took 30 to 33 minutes on clean checkouts of ad62239 and ee1cdd7, with the machine also
  routing, against its 20-minute aim.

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
checks, listing every step that failed; `make handoff` collects the hand-off views.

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
