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

The design is **not signed off**. The RTL of both levels is complete and passes both benches. The slice
is placed at 0.909 ns with positive slack. The top is placed legally with its eight slices and still
misses setup by 369 ps. The clock trees, routing, GDS, IR analysis and the full `signoff run` are not done
yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Copy rate, one slice | one copy every 2 cycles | 2.00 cycles (slice), 2.00 (top, worst slice) | bench `workload`, commit 16a233a |
| Head rate | a head every 4 cycles | 4.00 cycles (slice and top) | bench `workload` |
| First copy latency | at most 24 cycles | 14 at the slice, 15 at the top | bench `latency` |
| Setup at SS, 0.909 ns | closed in both modes | slice placed: WNS 0, worst slack +33.5 ps (ideal clocks, estimated wires) | [runs/bfe_slice_place.rst](runs/bfe_slice_place.rst) |
| Setup at SS, top | closed in both modes | top placed: WNS -369 ps, TNS -67 ns (ideal clocks, estimated wires) | [runs/bfe_top_place.rst](runs/bfe_top_place.rst), run 3 |
| Hold at SS and FF | closed | not measured (no clock tree) | |
| SLVT share | at most 25% of cells | slice 24.0% placed; top not measured | runs/bfe_slice_place.rst |
| Clock insertion | at most 595 ps from the corner | not measured | |
| Clock skew | at most 100 ps | not measured | |
| Static IR drop | at most 18.9 mV at 1.25 x power-virus power | not measured | |
| Slice starting utilization | 54% | 53.4% placed | runs/bfe_slice_place.rst |
| Slice cells | planned 26,000 | 51,753 after synthesis | runs/bfe_slice_place.rst |
| Top cells of its own | planned 16,000 | 43,630 after synthesis | runs/bfe_top_place.rst, run 3 |

The planned sizes were low. Most of the slice's cells are storage that the architecture asks for (two
window registers, three working registers, the rewrite register), so the planned slice size is corrected to
about 52,000 cells and the top's own to about 45,000 rather than cutting function.

## Open items

- Top setup: the AXI ready outputs are gated in logic by the core domain's reset level and miss by 369 ps.
  They need flip-flop outputs in the AXI domain (an RTL change). The reset net to the two eastern slices
  of the south row misses its bound by up to 49 ps.
- Scan: the top's own flip-flops are not stitched into chains yet, and the shift-mode slew on `scan_en`
  at the top has not been judged on the new slice views.
- Clock trees, routing, GDS, hand-off views, static IR drop under both power-virus orders (H, ~H and
  H, H, ~H, ~H, the worse of the two to be signed off), and the full `signoff run` at both levels.
- Five mutants survive because they change nothing visible at the ports ([runs/mutants.rst](runs/mutants.rst)).
- The CI run takes about 26 minutes, over its 20-minute aim.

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
slice and on the synthesized top. It took 26 minutes on 15 cores from a clean checkout (commit 853e7df), most of it in the top's mutant runs and the slice's placement.

Flow stages: `make slice-synth`, `slice-floorplan`, `slice-place` for the slice, and `make top-views`,
`top-synth`, `top-floorplan`, `top-place` for the top. A stage is redone when the content of its inputs
changes. Set `NUM_CORES` to pin the thread count.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python
module (`$PYTHON_EXE`) for pictures.
