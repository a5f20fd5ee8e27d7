# Jabiru-GMP

Jabiru-GMP is a G.709 GMP client mapper and demapper for one 200G line port.
It maps up to 24 client streams from a 256-bit AXI4-Stream bus into the
256-bit payload words of the framer, with Cm and Cn per channel and a
sigma-delta schedule over the tributary-slot calendar, and demaps them again
on receive. The line side runs at 1.0625 GHz (OTUC2, rate A) or 625 MHz (OTU4,
rate B) through an on-chip glitch-free clock switch. The block is built flat
in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, on an
L-shaped outline with 20 register-file macros.

![Routed jabiru_gmp, 24 channels (run r14, first routing pass only): white crosses are the router's open violations, macros in blue](doc/images/jabiru_gmp_routed.png)

The design is **not signed off**. The RTL is frozen at commit `c62258b`
(24 channels). Run r14 routed it on the designed L floorplan, streamed the
GDS and ran `signoff` whole in all three modes. The verdict is SIGNOFF FAIL:
the router ran one pass only, so its violations (66,836 by sign-off's
checker) and 4,488 shorts are still in the layout, rate A misses setup by
51.5 ps, and scan shift missed hold by 177 ps. Run r15 rebuilds the block
with one set of constraints for all three modes in the flow, a clock per
domain in scan shift, the switch synchronisers fed beside the AO222, scan
port buffers, near taps for the register file clocks and new global routing
layer adjustments. It reached global routing (no overflow, 26% less M2
demand) and has not been routed yet.

## Targets and results

Figures name the run that made them (see `runs/runs.rst`). Sign-off figures
come from the whole `signoff run` of run r14 (flow variant `int4`, RTL
`c62258b`, clock tree hook `30116cc`, constraints of `23d4f46` in the flow and
of `8d43e14` at sign-off, routing scripts of `717e8a1`), with parasitics
extracted from the routed layout. The register files have typical views only,
so every figure on a path through them is an estimate.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Throughput, rate A, each way | 272 Gb/s | 272 / 272 | r14 sign-off, bench `test=workload` | met |
| Throughput, rate B, each way | 160 Gb/s | 160 / 160 | r14 sign-off, bench | met |
| Mapper latency | at most 8 line cycles | 8 | r14 sign-off, bench | met |
| Switched clock's shortest phase | 423 ps (45% of 941) | RTL 470.4 ps; routed switch of r14: FF 462.8 ps, SS 71.8 ps (runt from delay buffers ahead of the `lclk_a` synchroniser; flow fix in r15, not yet measured routed) | `make check-switch`, 32 seeds of 800 switches | missed at SS |
| Rate switch both ways, no byte lost or repeated | all 24 channels | pass, 90,688 and 119,744 bytes checked each way | bench `test=switch_ab`, `test=switch_ba` (RTL; gate level not run) | met on RTL |
| Coverage, lines and branches | 90% | 99.7% and 98.9% | r14 sign-off | met |
| Mutants, all and control | 85% and 70% | 29 of 30, 18 of 20 | `signoff run --only mutants` after 760ad29 | met, survivors listed |
| Gate-level simulation, synthesized and final netlist | every run | 23 items pass | r14 sign-off | met |
| Equivalence, final against synthesized, and against RTL | proved | pass | r14 sign-off | met |
| Setup, SS, rate A | 0 ps | -51.5 ps (line reset fanout to `u_rx_extract.eg_wdata`), 786 endpoints, TNS -9.85 ns | r14 sign-off | missed |
| Setup, rate B and scan shift | 0 ps | met | r14 sign-off | met |
| Hold, FF, rate A and B | 0 ps | -11.7 ps (`u_tx_pack.fifo_raddr` to a register file), 19 and 27 endpoints | r14 sign-off | missed |
| Hold, scan shift | 0 ps | -177.0 ps SS, 1,695 endpoints (r14 sign-off); +24 ps at SS on the same netlist with the shift domain clocks of 28a2f84 (OpenSTA, not sign-off) | r14 | open until a sign-off run |
| Slew | Liberty's | 42 pins over at SS, worst 400 ps at `macro_clkbuf_11/A` (320 ps) | r14 sign-off | missed |
| Clock slew and port register skew | 60 ps; sign-off's port skew | 81.8 ps on 25 register clock pins at TT; LCLK_A port skew 74.8 ps (47.1 ps) on 2 of 620 port registers | r14 sign-off | missed |
| Clock skew per domain | 80 ps | routed r14: LCLK 137, SCLK 132, HCLK 67 ps, TCLK line 137, client 132, AHB 67 ps; r15 tree stage: LCLK 123, SCLK 165, HCLK 106 ps | r14, r15, `make check-targets` | missed |
| Clock insertion, both rates | 350 ps | routed r14: 510 ps rate A, 655 ps rate B; r15 tree stage: 505 ps from either pin | r14, r15, `make check-targets` | missed |
| Detailed routing | no violation | 66,836 markers by sign-off's checker (102,061 in the router's own count after its first pass); DRC deck: 17 of 20 rule groups fail in sampled windows; LVS: 4,488 shorts | r14 sign-off | missed |
| Power on the workload | none set | 166.6 mW | r14 sign-off | figure |
| Static IR drop per rail | 3% (block share 1.5%) | VDD 1.36%, VSS 1.31% (TT, workload power, fed over the M7 pins); share check 1.36% | r14 sign-off, `make check-targets` | met |
| SLVT share | at most 32% | 11.0% routed | r14, `make check-targets` | met |
| Starting utilization of the L | 52% | 51.4% placed (56.1% routed, after repair and hold buffers) | r13, r14 | met |
| Scan | 16 chains, one domain each | 16 chains, 26,796 scan flops, all flushed on the routed netlist | r14, `make check-scan` | met |
| Four-state reset run | no control output X | 12 of 12 on the routed netlist | r14, `make check-xprop` | met |
| Cell count | 140,508 at RTL freeze (the early estimate of 50,000 is corrected in the specification, "Trial synthesis") | 140,508 after synthesis, 163,809 nets routed | r13, r14 | figure |
| Sign-off size ceiling | 1.5 times the plan | met | r14 sign-off | met |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table (doc/design_review.rst), the reference model (model/), the RTL at full
size (frozen), the self-checking testbench, coverage, mutants, gate-level
simulation on the synthesized and the routed netlist, equivalence of the
routed netlist to the synthesized one and to the RTL, per-mode constraints,
the flow from RTL to GDS on the designed L floorplan with scan inserted,
second-review case 2 (it fits at 24 channels: 124 words, and the tightest
accepted calendar runs clean in `test=regions`), the rate switch runs with
all 24 channels on the RTL, and the hand-off views with their check (built
from the r14 database, which is not signed off).

RTL freeze is declared at `c62258b`: 24 channels, 140,508 cells after
synthesis (28,625 flops), L outline 257.5 um by 259.2 um with the notch 0.403
of the width by 0.450 of the height, 51.4% utilization of the L. From here an
RTL change needs a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending`:

- Detailed routing. The router keeps a whole batch of 1,024 windows in memory,
  and with the stock windows the first pass needed more than the machine's
  48 GB (run records r13 and r14). With jemalloc and windows of 5 gcells it
  fits (38 GB), but run r14 ran the first pass only, and its violations,
  shorts and DRC markers are in the layout. Run r15 moves global routing's
  demand off M2 and M3 (layer adjustments) and has not reached detailed
  routing yet.
- Timing. Rate A setup (-51.5 ps in r14, the line reset synchroniser's fanout
  and a wide select in `rx_extract`) and hold at the register file inputs at
  FF (-11.7 ps). A copy of the reset synchroniser's last stage per unit was
  tried and merged away by synthesis, so the RTL is unchanged and the path is
  left to the ECO. The scripted ECO (`make eco`) has not been run yet.
- Scan shift hold: the shift constraints now give each domain its own clock
  below its test clock mux, and the r14 netlist then holds at SS (+24 ps in
  OpenSTA). No sign-off run has used these constraints yet.
- Clock trees: skew and insertion miss on every tree, and the planned tree
  (trunk, levels and stage delays from the switch) is not yet derived in the
  specification or built.
- The line clock switch on the routed r14 netlist cuts a 71.8 ps high phase at
  SS. The cause (delay buffers ahead of the synchroniser clock) is fixed in
  the flow of run r15, which has not been routed.
- Three surviving mutants: 9 (inverted clock into one accumulator gate, seen
  only by timing), 92 (equivalent while `scan_en` is low by a proof kept
  outside the project) and 109 (undecided proof).
- `make signoff` as one command has not been run end to end.

Figures in this file come from run r14 (RTL `c62258b`, routing scripts of
`717e8a1`) unless a row names r15 or another run; run r15 (flow scripts of
`2775fd0`) is in progress and its record is `runs/r15_merged_modes.rst`.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, KLayout's Python module (`$PYTHON_EXE`) and jemalloc (Debian's `libjemalloc2`), which the flow preloads into OpenROAD.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks, a CI variant placed without timing-driven global placement, the early sign-off run on it, and the floorplan check. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final`, `make eco` | Flow stages; each rebuilds when the content of its inputs changes. `make eco` repairs timing on the routed database as the variant `FLOW_VARIANT_eco` (not yet run) |
| `make check-scan`, `make check-xprop`, `make check-targets` | The project's own checks: scan shift simulation, four-state reset run, and the targets that `signoff` does not measure (clock skew per domain in every mode, insertion, utilization, SLVT share, IR share, hold buffer count) |
| `make check-shift-exceptions` | Every scan input is fed from its own domain, so the shift constraints cut no chain path |
| `make check-switch` | The line clock switch testbench over 32 seeds on the RTL, and on the switch cut from the routed netlist at SS and FF |
| `make views`, `make check-views` | Hand-off views of a routed variant in `build/views/`, and a check that opens each one |
| `scripts/check_clock_tree.tcl` | Skew and insertion per clock domain from the register clock pins |
| `scripts/module_cells.sh` | Cell count and slack estimate of one RTL unit alone |
| `scripts/equiv_rtl.sh REV MODULE [PARAM=VALUE ...]` | Sequential equivalence of one RTL module against its copy at commit REV, for timing changes that keep every register |
| `make picture`, `make picture-routed` | Redraw doc/images/jabiru_gmp_placed.png from the placed database, and doc/images/jabiru_gmp_routed.png from the final report's routing view (needs ImageMagick's `convert`) |
| `make signoff` | The whole flow to GDS, the ECO, `signoff run` and the own checks and views; not yet run as one command |

`build/` holds every result and is never committed.
