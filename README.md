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

The design is **not signed off**. Bench runs with mixed head streams found three rate misses in the
frozen RTL: a dropped head waited for room in the release queue behind two-copy heads, a head without a
routed bit cost a loop turn and a copy-port cycle, and after a long head the loads of short heads came
too late for the loop, so copies that waited left less often than one every two cycles. The RTL was
changed for each (an eight-place release queue that takes three heads in a cycle, heads without a routed
bit passed beside the loop, a four-entry seed queue and five working registers), and the benches measure
each case. The slice RTL of commit 7036732 and the top RTL of commit 7624f4a (the retiming stage's copy
registers clocked through a gate per 32 bits) pass both benches. The slice (run slice-9e: run slice-9's
routed database after the ECO stage, every net routed again) is signed off with misses: setup -110.2 ps
at SS over 12 endpoints, hold -0.9 ps at FF over 3, 4 slew pins, the VDD drop (an estimate), and a
routing hotspot east of the BIFT's middle SRAM. Run top-26 (the top RTL of commit 7624f4a, the flow of
commit 470e5ac, against run slice-9e's views) is routed, and its full sign-off reads SIGNOFF FAIL:
setup -170.1 ps at SS on a south-row head input (in run top-24 such a wire reached its slice pin with
954 ps of slew),
hold -70.7 ps from `copy_ready` into the release counts, 944 slew pins, 18 router shorts at the east
edge of column 0's slices, and an IR check that could not run on the bump list of an older floorplan
(written again since). The top's ECO stage on the routed database (`make top-eco`, run top-26e) repairs
these on the extracted wires; its figures are in the open items below. The last top layout signed off
before it, run top-21, is against run slice-8 (the RTL before the last rate change).
Every miss is in [signoff/pending](signoff/pending) with its figure.
Results are in [runs/](runs/index.rst).

RTL freeze: the RTL is frozen from the commit that added the slice's copy skid buffer and configuration
request register. Later RTL changes need a reason from a report, a review or a failing test. The release
queue and the passing of heads without a routed bit changed after the mixed-stream runs failed
(doc/design_review.rst, findings 24 and 25), and synthesis of that RTL gives 54,138 cells (run slice-8). The seed queue and the working registers changed after finding 26, with the timing changes that the first trees of that RTL called for, and the synthesis of commit 7036732 gives 56,828 cells (run slice-9). The
counter read of `bfe_counters` was split into two stages after run top-14's sign-off, whose worst path
it was (runs/bfe_top_route.rst, run top-15); a counter read now ends a cycle later. After run top-22's tree, whose worst endpoints were the retiming stages' copy gate enables, each copy register of `bfe_copy_retime` is clocked through a gate per 32 bits and its skid registers take every beat while empty; a random compare of 200,000 cycles against the previous module found no difference at the ports (runs/bfe_top_route.rst, runs top-23 and top-24). The frozen
synthesis (run slice-5) has 53,493 cells, 8,029.1 um2 of cells with flip-flops at scan size and 7,828.4
um2 of macros, so the slice core at 54% is 140.508 x 211.680 um (29,743 um2) and its die 142.668 x 216.000
um (30,816 um2). The top die that follows, with the west strip widened to 60 um after runs top-7 and top-8b, is 669.546 x 474.660 um (317,807 um2). The derivation and the
changes that the routing runs called for are in the specification (Sizes, RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Copy rate, one slice | one copy every 2 cycles | 2.00 cycles (slice), 2.00 (top, worst slice); 2.00 while copies wait in the six groups with short heads between many-copy heads, and in the mixes with heads without a routed bit (slice `backlog`, top `mixes`) | benches `workload`, `backlog` and `mixes`: signoff bench on commit d07a619 at both levels |
| Head rate | a head every 4 cycles | 4.00 cycles (slice and top), also in the six mixes with dropped heads | benches `workload`, `backlog` and `mixes`: signoff bench on commit d07a619 at both levels |
| First copy latency | at most 24 cycles | 14 at the slice, 15 at the top | bench `latency` (exactly the pipeline table's 14 and 15 on idle slices): signoff bench on commit d07a619 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.1% | signoff coverage, commit d07a619 |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 and 19 of 20, top 29 of 30 and 16 of 20 | signoff mutants, commit c1ddcdb (`make ci-function-slice ci-function-top`); survivors in [runs/mutants.rst](runs/mutants.rst) |
| Setup at SS, slice | closed in both modes | -110.2 ps (`u_head_in/output_pointer` into `u_extract/word_shifted[265]`), 12 endpoints, TNS -0.31 ns | signoff slack, run slice-9e (the ECO stage on run slice-9's routed database) |
| Hold, slice | closed | met at SS and TT; -0.9 ps at FF (3 endpoints), both modes | signoff slack, run slice-9e |
| Setup and hold, top | closed in both modes | setup -170.1 ps at SS (`head_data[3556]` into `u_slice_6`), 230 endpoints, TNS -7.06 ns; -45.3 ps at TT; hold -70.7 ps at SS, -63.2 ps at FF (`copy_ready[4]` into the release counts), both modes | signoff slack, run top-26 (repaired on the global routes, not on the routed database) |
| Setup and hold, flat | closed | setup -552.7 ps at SS in func (TNS -83.95 ns, a scan link between slices), hold -22.2 ps in func and -22.0 ps in shift at SS; TT and FF not run | `make flat-timing`, run top-26 with slice-9e |
| SLVT share | at most 25% of cells | slice 15.4% (slice-9e), top 0.0% (routed, top-19m) | `make vt-share` (its slice command on run slice-9e) |
| Clock insertion | at most 595 ps from the corner | flat 948.3 ps at SS (top-26 with slice-9e); slice alone 512.0 ps (slice-9e) | make clock-insertion, make clock-insertion-slice |
| Clock skew | at most 100 ps | flat 282.7 ps (top-26 with slice-9e); slice alone 266.0 ps, its SRAMs' clock pins included (slice-9e) | make clock-insertion, make clock-insertion-slice |
| Static IR drop | at most 18.9 mV at 1.25 x power-virus power | slice 2.39 mV VDD (0.342%, over the slice's own 0.3% limit; VSS within it) at 46.40 mW (slice-9e); top 10.8 mV VDD, 9.64 mV VSS at 420.7 mW (top-21, slice-8's views; run top-26's check could not run on an old bump list); estimates (typical-only SRAM models) | signoff power and ir, runs slice-9e and top-21; `make ir-maps` |
| Slice starting utilization | 54% | 60.4% routed (cells and macros over the core, slice-9e); top cells 20.0% of the free area (top-19m) | `make utilization` (its slice command on run slice-9e) |
| Slice cells | planned 52,000 | 56,822 after synthesis of the last RTL (commit 7036732; 54,132 for run slice-8's RTL, 53,493 for the frozen RTL) | signoff record, run slice-9e |
| Top cells of its own | planned 32,000 | 44,414 after synthesis | signoff record, run top-26 |

## Open items

The misses are listed in [signoff/pending](signoff/pending) with their figures. Each row is keyed to the
items that its reason names, with `*` only where the reason covers every item it matches, and gives the
figures of the layouts reported here (runs slice-9e and top-26).

- Run slice-9e (last slice RTL, commit 7036732; die 147.960 x 224.640 um): run slice-9's routed
  database after the ECO stage (edits on the extracted wires, then every net routed again), SIGNOFF OPEN
  with 22 checks passing once its rows were rekeyed: setup -110.2 ps at SS (12 endpoints, TNS -0.31
  ns), hold -0.9 ps at FF (3 endpoints; SS and TT meet hold), 4 slew pins at SS and 1 at TT on the scan
  enable tree, static IR drop 0.342% on VDD (an estimate), and the router's last 87 violations, all but
  two in one hotspot east of the BIFT's middle SRAM (22 shorts, 10 of them in LVS). Clock slew and the
  deck's M4 spacing, which run slice-9 missed, pass. Run slice-9 before it read -167.1 ps, -17.3 ps, 15
  slew pins and 212 router violations.
- Run top-26 (against run slice-9e's views, flow of commit 470e5ac), SIGNOFF FAIL with 20 checks
  passing: setup -170.1 ps at SS (`head_data[3556]` into `u_slice_6/head_data[484]`, 230 endpoints,
  TNS -7.06 ns) and -45.3 ps at TT; hold -70.7 ps at SS and -63.2 ps at FF from `copy_ready[4]` into
  `u_retime_4.release_skid_ahead[1]`, in both modes; 944 slew pins at SS; the router's 18 markers at the
  east edge of column 0's slices (2 shorts in LVS); drc markers inside `u_slice_5` at run slice-9e's
  router hotspot; and an IR check that could not run on the bump list of run top-21's floorplan (written
  again in commit c0f576c). Clock port skew, which run top-21 missed, passes. Its flat timing at SS
  (`make flat-timing`, stopped after SS for memory) reads -552.7 ps in func, on a scan link between
  two slices whose top net has no buffer (97.5 fF, 1,016.9 ps), and hold -22.2 ps.
- Runs top-22 to top-26 (runs/bfe_top_route.rst) took the top from synthesis with the east margin
  obstructed on M3 and M5 (`flow/bfe_top/margin.tcl`), split the retiming stage's copy clock gates and
  gave small gates one leaf buffer each (-146.6 ps after the tree in run top-22, -26.9 ps in run top-26),
  moved the copy and release handshake pins to the middle of each copy bus and buffered the reset tree
  every 80 um. Runs top-24 and top-26 both routed with their only violations at column 0's east edge,
  where the routing cell across the slice's edge lies 0.39 um inside it; commit 2b36edf takes M5 and M7
  out of the cells across every slice's east edge for the next run.
- The top's ECO stage (`make top-eco`, `flow/bfe_top/eco.tcl`, off by default: `TOP_ECO_STAGE=1`)
  repairs slew, setup and hold on the extracted wires with every slice pin held to 320 ps of slew,
  buffers the hold paths where they part from their setup paths, and routes the changed nets again.
  On run top-26 (run top-26e, its first round), the edit session read setup -169.0 ps, TNS -6.93 ns
  and hold -69.8 ps on the extracted wires at its start and, on estimates for the new nets, -6.6 ps,
  -0.02 ns and -50.0 ps after its edits (1,804 repair and 671 split buffers; the release counts' hold
  needs the branch buffers, which came after this round). Its route of the 5,084 changed nets stopped on
  a pin without access (DRT-1231) on an untouched net; the second attempt routed every signal net again
  from its guides (1 h 42 min on 13 threads, 261 violations after five rounds), and on its extracted
  wires the round reads worse than run top-26: setup -234.9 ps (the configuration bridge and the release
  valid registers), TNS -25.38 ns, hold -48.6 ps. The stage stays off, and run top-26e is not signed off.
- Root causes found on run top-26 and mended for the next run: the slices' Liberty views carried no slew
  limit, so no repair or check at the top saw a slow wire ending at a slice (954 ps at a south-row head
  pin in run top-24; the views now carry the libraries' 320 ps); the routing cells across column 0's
  east edge; and nets named as their driving cell, which took no wire from a SPEF in an ECO session.
- Clock pin offset: doc/integration.rst allows the axil_clk edge 50 ps before or after the clk edge at
  the pins, and the functional and flow SDCs time the crossings with it. Runs top-21 and top-26 are laid
  out with it; neither is closed.
- Hand-off SDC: `make handoff` writes one SDC for each level, mode and sign-off corner, each resolved on
  the routed database with that corner's Liberty alone (`scripts/handoff_sdc.tcl`), and `make
  check-handoff` reads each back in plain OpenSTA with its corner's Liberty. Both ran on runs slice-9e and
  top-26 and passed (the slice's views there were written before they carried a slew limit); neither
  layout is signed off.

- Top drc: on run top-19's GDS the deck found two rules broken beyond the stock list, M9.W.5 (the 16 um
  bump pads against M9's 2 um maximum width) and M7.W.3 (two short double-width clock pieces). The final
  stage now draws each pad as five 1.6 um bars across its straps and widens such pieces to an odd
  multiple of the minimum width (`flow/bfe_top/final_metal.tcl`), and on run top-19m the deck finds
  nothing beyond the stock rules in the 644 of the die's 3,216 windows that the command draws (1 h 10 min
  at `-j 8`); the other windows were not drawn.
- Top routing: LVS's wells item counts 4,568 n-wells without a tap on run top-26, the 571 of each of the
  eight slice copies: the command takes as taps only the tap masters that the top itself places
  (TAPCELL_ASAP7_75t_R), and the slices' taps are TAPCELL_ASAP7_75t_L. That item stays open with a
  `tool:` reason in signoff/pending, and the project's `make wells` stands in for it: on run top-26's
  GDS it reads 8,016 n-wells (3,448 of the top's own, 571 in each slice copy) and finds none without a
  tap. The shorts at the slices' west-edge pins (192 in run
  top-16) are gone since global routing blocks M5 and M7 in the routing cells that hold those pins.
- Top clock (`make clock-insertion`, run top-26 with slice-9e, flat at SS): insertion 948.3 ps and skew
  282.7 ps against 595 and 100 ps; 266.0 ps of it inside each slice (budget 30), 16.9 ps between the
  slices' clock pins (25), the top's registers 56.3 ps from the slices' mean (25), and axil_clk 75.6 ps
  from the clk top registers (25).
- The slice's routed database is repaired (`flow/common/repair_routed.tcl`) and every net routed again
  from the repaired guides. The repair now also makes the edits of `flow/bfe_slice/edits.tcl` (buffers
  on slow nets, bare scan outputs and clock pins over 55 ps, late port registers moved to an earlier
  leaf, BUFx2 chains on the hold endpoints that repair leaves). The same edits make up the ECO stage on
  the routed database (`make slice-eco`, part of `make slice-final` unless `SLICE_ECO_STAGE=0`). Its
  route of the edited nets stops on pins without access (DRT-1231) on nets that it did not touch, as on
  runs slice-8e and slice-9e, and then every signal net is routed again from its guides (1 h 29 min on
  run slice-9e).
- Clock: the slice takes 512.0 ps of insertion and 266.0 ps of skew, its SRAMs' clock pins included
  (slice-9e, `make clock-insertion-slice`), against its 200 ps and 30 ps budgets; the flat figures above
  carry the same slice.
- The top's antennas are not repaired: the platform has no diode cell, and the kit has no antenna rules
  (sign-off's antenna check is N/A at the top).
- The `[[crossing]]` entry for `rst_n` into the slices is of scheme `other`, taken on its reason, since
  sign-off does not search inside a macro; each slice's own synchronizer is checked at its level.
- `copy_last` is not reset. The reset simulation judges it as payload, since it means nothing while
  `copy_valid` is low.
- Mutant survivors that change nothing at the ports, or only timing that the specification leaves free, are
  listed in [runs/mutants.rst](runs/mutants.rst).
- The CI run took 26 minutes on a clean checkout of commit 966fb95 beside the slice's detailed route
  on ten threads (14 minutes alone on an earlier commit), against its 20-minute aim; the top's mutant
  runs took 20 of them.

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
detailed router's violations (`runs/bfe_top_routed.png`, run top-19, which has none). The slice's final stage
repairs the routed database and routes every net again (`make slice-repair`, then `make slice-final`;
`SLICE_ROUTED_REPAIR=0` skips it, runs/bfe_slice_route.rst, run slice-6b). The top's own repair
(`ROUTED_REPAIR=1`) is off. The top's ECO stage on the routed database (`make top-eco`, two rounds; in
`top-final` with `TOP_ECO_STAGE=1`) has run session by session on run top-26 (run top-26e, its first
round, unfinished), not through its make target; its route takes 24 to 29 GB and must run alone.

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
| `wells` | every n-well of each level's GDS, through the slices' cells, reaches a tap cell (KLayout) |
| `check-sim-cases`, `check-sta-cases` | the damaged inputs of the checks above |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout's Python
module (`$PYTHON_EXE`) for pictures.
