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
51.5 ps, and the scan shift mode was never given hold repair (-177 ps). Most
other checks failed only on pending rows that still said no routed database
existed; those rows are gone now.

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
| Switched clock's shortest phase | 423 ps (45% of 941) | 471 ps | `line_clock_mux_tb +seed=1` | met |
| Rate switch both ways, no byte lost or repeated | all channels | pass | bench `test=switch_ab`, `test=switch_ba` | met |
| Coverage, lines and branches | 90% | 99.7% and 98.9% | r14 sign-off | met |
| Mutants, all and control | 85% and 70% | 28 of 30, 18 of 20 | r14 sign-off | met, survivors listed |
| Gate-level simulation, synthesized and final netlist | every run | 23 items pass | r14 sign-off | met |
| Equivalence, final against synthesized, and against RTL | proved | pass | r14 sign-off | met |
| Setup, SS, rate A | 0 ps | -51.5 ps (line reset fanout to `u_rx_extract.eg_wdata`), 786 endpoints, TNS -9.85 ns | r14 sign-off | missed |
| Setup, rate B and scan shift | 0 ps | met | r14 sign-off | met |
| Hold, FF, rate A and B | 0 ps | -11.7 ps (`u_tx_pack.fifo_raddr` to a register file), 19 and 27 endpoints | r14 sign-off | missed |
| Hold, scan shift | 0 ps | -177.0 ps SS, 1,695 endpoints | r14 sign-off | missed |
| Slew | Liberty's | 42 pins over at SS, worst 400 ps at `macro_clkbuf_11/A` (320 ps) | r14 sign-off | missed |
| Clock slew and port register skew | 60 ps; sign-off's port skew | 81.8 ps on 25 register clock pins at TT; LCLK_A port skew 74.8 ps (47.1 ps) on 2 of 620 port registers | r14 sign-off | missed |
| Clock skew per domain | 80 ps | LCLK 137, SCLK 132, HCLK 67 ps routed; TCLK 296 ps at global route (r13) | r14, `make check-targets` | missed (HCLK met) |
| Clock insertion, both rates | 350 ps | 510 ps rate A, 655 ps rate B routed | r14, `make check-targets` | missed |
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
and the flow from RTL to GDS on the designed L floorplan with scan inserted.

RTL freeze is declared at `c62258b`: 24 channels, 140,508 cells after
synthesis (28,625 flops), L outline 257.5 um by 259.2 um with the notch 0.403
of the width by 0.450 of the height, 51.4% utilization of the L. From here an
RTL change needs a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending`:

- Detailed routing. The router keeps a whole batch of 1,024 windows in memory,
  and with the stock windows the first pass needed more than the machine's
  48 GB (three attempts, run records r13 and r14). With jemalloc and windows
  of 5 gcells it fits (38 GB), but the repair passes after the first would
  take hours, so run r14 stopped after the first pass and its violations,
  shorts and DRC markers are in the layout.
- Timing. Rate A setup (-51.5 ps, the line reset synchroniser's fanout), hold
  at the register file inputs at FF (-11.7 ps), and hold in scan shift
  (-177 ps), which the flow never repairs because it times rate A only. The
  scripted ECO (`make eco`) is written and has not been run yet.
- Clock trees: skew and insertion miss on the line, SCLK and TCLK trees, and
  the register file clock buffers break the slew limit.
- Four surviving mutants, one of them (`rx_extract.sv:1004`) with an
  undecided induction proof (run record r13).
- Second-review case 2 (regions for 32 one-slot channels plus a fast channel)
  is not fixed in the design; doc/design_review.rst gives the reasoning.

Figures in this file come from run r14 at commit `717e8a1` of the routing
scripts and `c62258b` of the RTL.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, KLayout's Python module (`$PYTHON_EXE`) and jemalloc (Debian's `libjemalloc2`), which the flow preloads into OpenROAD.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks, the flow through placement, the early sign-off run on the placed database, and the floorplan check. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each rebuilds when the content of its inputs changes |
| `make check-scan`, `make check-xprop`, `make check-targets` | The project's own checks: scan shift simulation, four-state reset run, and the targets that `signoff` does not measure |
| `scripts/check_clock_tree.tcl` | Skew and insertion per clock domain from the register clock pins |
| `scripts/module_cells.sh` | Cell count and slack estimate of one RTL unit alone |
| `scripts/equiv_rtl.sh REV MODULE [PARAM=VALUE ...]` | Sequential equivalence of one RTL module against its copy at commit REV, for timing changes that keep every register |
| `make picture`, `make picture-routed` | Redraw doc/images/jabiru_gmp_placed.png from the placed database, and doc/images/jabiru_gmp_routed.png from the final report's routing view (needs ImageMagick's `convert`) |
| `make eco` | Timing ECO on the routed database of `FLOW_VARIANT`, written as the variant `FLOW_VARIANT_eco` (not yet run) |
| `make signoff` | The whole flow to GDS, `signoff run` and the own checks; its stages were run in turn for run r14, not yet as one command |

`build/` holds every result and is never committed.
