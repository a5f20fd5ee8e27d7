# Jabiru-GMP

Jabiru-GMP is a G.709 GMP client mapper and demapper for one 200G line port.
It maps up to 24 client streams from a 256-bit AXI4-Stream bus into the
256-bit payload words of the framer, with Cm and Cn per channel and a
sigma-delta schedule over the tributary-slot calendar, and demaps them again
on receive. The line side runs at 1.0625 GHz (OTUC2, rate A) or 625 MHz (OTU4,
rate B) through an on-chip glitch-free clock switch. The block is built flat
in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, on an
L-shaped outline with 20 register-file macros.

![Placed jabiru_gmp, 24 channels (run r12): flops dark, other cells light, macros orange](doc/images/jabiru_gmp_placed.png)

The design is **not signed off**. The RTL of commit `3ca2b9a` is placed on
the designed floorplan with SCLK, HCLK and rate B inside their placement aims
and LCLK_A 28 ps outside it (run r12). The first pass of an earlier RTL
through clock trees and global routing (run r09) has no routing overflow, but
detailed routing, the GDS and a whole sign-off run are not done, and the RTL
is not frozen.

## Targets and results

Figures name the run that made them (see `runs/runs.rst`). The bench,
coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` at commit `3ca2b9a`. Placement figures
come from run r12 (flow variant `int4`, commit `3ca2b9a`); timing there uses
ideal clocks and wires estimated from placement, before timing repair, so it
is an estimate. Clock and global-route figures come from run r09 (commit
`94d720e`).

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Throughput, rate A, each way | 272 Gb/s | 272 / 272 | bench `test=workload` | met |
| Throughput, rate B, each way | 160 Gb/s | 160 / 160 | bench `test=workload` | met |
| Mapper latency | at most 8 line cycles | 8 | bench `test=workload` | met |
| Switched clock's shortest phase | 423 ps (45% of 941) | 471 ps | `line_clock_mux_tb +seed=1` | met |
| Rate switch both ways, no byte lost or repeated | all channels | pass | bench `test=switch_ab`, `test=switch_ba` | met |
| Coverage, lines and branches | 90% | 99.7% and 98.9% | `signoff --only coverage` | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `signoff --only mutants` | met, 4 survivors listed |
| LCLK_A setup at placement, SS with OCV | about -47 ps (5%) | -75.5 ps (`u_tx_sched.blk_offset`); -34.5 ps in r10 | r12, rate_a | open |
| LCLK_B setup at placement | about -80 ps (5%) | +246.4 ps | r12, rate_b | met |
| SCLK setup at placement | about -55 ps (5%) | +20.0 ps | r12 | met |
| HCLK setup at placement | about -200 ps (5%) | +423.8 ps | r12 | met |
| Setup after the tree, global-route parasitics | 0 ps | -198.3 ps (`u_cm_cn.scan_entry`) | r09, rate_a, older RTL | open |
| Hold after the tree | 0 ps | -57.3 ps | r09, rate_a | open |
| Clock skew per domain | 80 ps | LCLK 138, SCLK 245, HCLK 126 ps | r09, `scripts/check_clock_tree.tcl` | missed |
| Clock insertion, both rates | 350 ps | 493 ps rate A, 630 ps rate B | r09 | missed |
| SLVT share | at most 32% | 7.8% | r12, `scripts/check_targets.tcl` | met at placement |
| Starting utilization of the L | 52% | 51.7% placed | r12, `scripts/check_floorplan.tcl` | met |
| Signal routing | M1 to M7 | global route on M2 to M7, no overflow | r09 | met at global route |
| Static IR drop per rail | 3% (block share 1.5%) | not run | | open |
| Cell count | about 50,000 | 140,517 (117,970 without buffers) | r12 | missed |
| Sign-off size ceiling | 150,000 logic cells | 124,710 | r08, `signoff --only size` | met |
| Scan | 16 chains, one domain each | 16 chains, 26,796 scan flops | r12, `scripts/check_floorplan.tcl` | met |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table (doc/design_review.rst), the reference model (model/), the RTL at full
size, the self-checking testbench (eleven runs and the clock switch bench,
all passing, coverage and mutants at their bars), per-mode constraints that
pass the early sign-off checks, and the flow through detailed placement on the
designed L floorplan with scan inserted. The area rework (run r08) took the
design from 218,484 to 138,062 cells, and the RTL timing work (runs r10 to
r12) took LCLK_A at placement from -249.9 ps to between -34.5 and -75.5 ps
and SCLK from -222.0 to +20.0 ps.

Open, each with its figure in `signoff/pending`:

- LCLK_A at placement: -75.5 ps in the TX schedule's stage 4 offset logic
  against about -47 ps (run r12). The worst register moves by 20 to 40 ps
  between placements (r10 to r12), so several paths sit near the aim.
- Area: 140,517 cells against about 50,000. The flops (28,625) hardly moved in
  the rework, so the next cut is architectural.
- Clock trees: with 443 clock gates the gated registers arrive 70 to 90 ps
  after the ungated ones, and register file pins hang bare on leaves, so skew
  and insertion miss (run r09).
- Detailed routing, GDS, parasitics and every sign-off check that needs a
  routed database. Detailed routing of run r09 grew to 35.8 GB at 30% of its
  first pass on eight threads, and the same way on four, and was stopped
  before it ran out of memory. The cause is not found yet.
- Four surviving mutants at `3ca2b9a`: three change nothing at the ports
  (`runs/r10_placed_timing.rst` says why), and one (`rx_extract.sv:1004`,
  `pub_slot[13]` stuck at 1, a publish slot that re-sends a pointer already
  sent) has no answering test yet.
- Second-review case 2 (regions for 32 one-slot channels plus a fast channel)
  is not fixed in the design; doc/design_review.rst gives the reasoning.
- The RTL is not frozen, because the LCLK_A paths and the clock tree results
  still call for RTL changes.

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
| `make picture` | Redraws doc/images/jabiru_gmp_placed.png from the placed database |
| `make signoff` | The whole flow to GDS, `signoff run` and the own checks; not yet run to the end |

`build/` holds every result and is never committed.
