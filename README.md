# Jabiru-GMP

Jabiru-GMP is a G.709 GMP client mapper and demapper for one 200G line port.
It maps up to 24 client streams from a 256-bit AXI4-Stream bus into the
256-bit payload words of the framer, with Cm and Cn per channel and a
sigma-delta schedule over the tributary-slot calendar, and demaps them again
on receive. The line side runs at 1.0625 GHz (OTUC2, rate A) or 625 MHz (OTU4,
rate B) through an on-chip glitch-free clock switch. The block is built flat
in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, on an
L-shaped outline with 20 register-file macros.

![Placed jabiru_gmp, 24 channels (run r13): flops dark, other cells light, macros orange](doc/images/jabiru_gmp_placed.png)

The design is **not signed off**. The RTL of commit `c62258b` is placed on
the designed floorplan with every clock within about 5% of its period (run
r13, LCLK_A at -48.1 ps), and the same run went through the clock trees and
global routing with timing repair, with no overflow and rate A within 42 ps of
closing. Detailed routing ran out of the machine's 48 GB in its first pass, so
there is no GDS and no whole sign-off run, and the RTL is not frozen.

## Targets and results

Figures name the run that made them (see `runs/runs.rst`). The bench,
coverage, mutant and gate-level figures come from `signoff run --only
lock,design,bench,coverage,mutants,gatesim` at commit `c62258b`. Placement,
clock tree and global-route figures come from run r13 (flow variant `int4`,
RTL `c62258b`, clock tree hook `30116cc`). Timing at placement uses ideal
clocks and wires estimated from placement, before timing repair; timing at
global route uses propagated clocks and global-route parasitics after repair.
Both are estimates.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Throughput, rate A, each way | 272 Gb/s | 272 / 272 | bench `test=workload` | met |
| Throughput, rate B, each way | 160 Gb/s | 160 / 160 | bench `test=workload` | met |
| Mapper latency | at most 8 line cycles | 8 | bench `test=workload` | met |
| Switched clock's shortest phase | 423 ps (45% of 941) | 471 ps | `line_clock_mux_tb +seed=1` | met |
| Rate switch both ways, no byte lost or repeated | all channels | pass | bench `test=switch_ab`, `test=switch_ba` | met |
| Coverage, lines and branches | 90% | 99.7% and 98.9% | `signoff --only coverage` | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` | met, 4 survivors listed |
| LCLK_A setup at placement, SS with OCV | about -47 ps (5%) | -48.1 ps (`u_rx_extract.eg_wdata`, line reset fanout, 5.1%) | r13, rate_a | met within about 5% |
| LCLK_B setup at placement | about -80 ps (5%) | +337.7 ps | r13, rate_b | met |
| SCLK setup at placement | about -55 ps (5%) | +9.3 ps | r13 | met |
| HCLK setup at placement | about -200 ps (5%) | +490.7 ps | r13 | met |
| Setup after the tree, global-route parasitics | 0 ps | rate_a -41.5 ps (`u_rx_extract.g_tail`), rate_b +13.7 ps | r13; rate_b timed with the clock switch select bounded as a crossing | open |
| Hold after the tree, global-route parasitics | 0 ps | rate_a -2.8 ps, rate_b -12.9 ps | r13 | open |
| Clock skew per domain | 80 ps | LCLK 123, SCLK 289, TCLK 296, HCLK 72 ps | r13, `scripts/check_clock_tree.tcl` | missed (HCLK met) |
| Clock insertion, both rates | 350 ps | 492 ps rate A, 630 ps rate B | r13 | missed |
| SLVT share | at most 32% | 8.4% | r13, `scripts/check_targets.tcl` | met at placement |
| Starting utilization of the L | 52% | 51.4% placed | r13, `scripts/check_targets.tcl` | met |
| Signal routing | M1 to M7 | global route on M2 to M7, no overflow | r13 | met at global route |
| Static IR drop per rail | 3% (block share 1.5%) | not run | | open |
| Cell count | about 50,000 | 140,508 after synthesis | r13 | missed |
| Sign-off size ceiling | 150,000 logic cells | met (1.4049e5 cells) | `signoff --only size` at `c62258b` | met |
| Scan | 16 chains, one domain each | 16 chains, 26,796 scan flops | r13, `scripts/check_floorplan.tcl` | met |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table (doc/design_review.rst), the reference model (model/), the RTL at full
size, the self-checking testbench (eleven runs and the clock switch bench,
all passing, coverage and mutants at their bars, gate-level simulation of the
synthesized netlist passing), per-mode constraints that pass the early
sign-off checks, and the flow through placement, clock trees and global
routing on the designed L floorplan with scan inserted. The area rework (run
r08) took the design from 218,484 to 138,062 cells, and the RTL timing work
(runs r10 to r13) took LCLK_A at placement from -249.9 ps to -48.1 ps and
SCLK from -222.0 to +9.3 ps. Timing-only RTL changes are proven equivalent to
the commit before them with `scripts/equiv_rtl.sh`.

Open, each with its figure in `signoff/pending`:

- Detailed routing, GDS, parasitics and every sign-off check that needs a
  routed database. Detailed routing of run r13 held 41.7 GB at 70% of its
  first pass and was stopped at 46.1 GB of the machine's 48 GB. A second
  attempt with 40 GB of swap reached 48.7 GB resident without the kernel
  using any swap and was stopped as well. The memory grows inside each batch
  of routed regions and is not returned between batches (run record r13), so
  the router's own memory has to come down.
- Timing after the tree at global route (run r13): rate A setup -41.5 ps in
  `u_rx_extract.g_tail`, and hold -2.8 ps (A) and -12.9 ps (B). Rate B setup
  was -76.2 ps where the clock switch's synchroniser catches the rate select
  half a cycle after it leaves `u_ahb_regs.ln_rate_b` on the switched tree;
  that path is now bounded like a crossing, with its reason in the
  constraints, and rate B setup is met (+13.7 ps) on the same database.
- Clock trees: skew and insertion miss on the line, SCLK and TCLK trees
  (HCLK passes). Gated registers arrive 70 to 90 ps after ungated ones, the
  tree stage pads latency, and delay buffers sit ahead of `lclk_b`. Register
  file pins now have their own buffers, which cut hold at the tree from
  -99.3 to -45.7 ps, but 15,991 hold buffers are still needed.
- Area: 140,508 cells against about 50,000. The flops (28,625) hardly moved in
  the rework, so the next cut is architectural.
- Four surviving mutants: three change nothing at the ports (run record r10
  says why), and `rx_extract.sv:1004` (`pub_slot[13]` stuck at 1) rewrites a
  pointer that is already held. A bounded model check and a bench probe show
  no change at the ports, and k-induction did not close (run record r13), so
  it stays listed.
- Second-review case 2 (regions for 32 one-slot channels plus a fast channel)
  is not fixed in the design; doc/design_review.rst gives the reasoning.
- The RTL is not frozen, because the clock switch select and the clock tree
  results still call for RTL changes.

Figures in this file come from commit `c62258b` (RTL) and `30116cc` (flow) of
run r13.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and KLayout's Python module (`$PYTHON_EXE`).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks, the flow through placement, the early sign-off run on the placed database, and the floorplan check. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each rebuilds when the content of its inputs changes |
| `make check-scan`, `make check-xprop`, `make check-targets` | The project's own checks: scan shift simulation, four-state reset run, and the targets that `signoff` does not measure |
| `scripts/check_clock_tree.tcl` | Skew and insertion per clock domain from the register clock pins |
| `scripts/module_cells.sh` | Cell count and slack estimate of one RTL unit alone |
| `scripts/equiv_rtl.sh REV MODULE [PARAM=VALUE ...]` | Sequential equivalence of one RTL module against its copy at commit REV, for timing changes that keep every register |
| `make picture` | Redraws doc/images/jabiru_gmp_placed.png from the placed database |
| `make signoff` | The whole flow to GDS, `signoff run` and the own checks; not yet run to the end |

`build/` holds every result and is never committed.
