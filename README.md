# Jabiru-GMP

Jabiru-GMP is a G.709 GMP client mapper and demapper for one 200G line port.
It maps up to 24 client streams from a 256-bit AXI4-Stream bus into the
256-bit payload words of the framer, with Cm and Cn per channel and a
sigma-delta schedule over the tributary-slot calendar, and demaps them again
on receive. The line side runs at 1.0625 GHz (OTUC2, rate A) or 625 MHz (OTU4,
rate B) through an on-chip glitch-free clock switch. The block is built flat
in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, on an
L-shaped outline with 20 register-file macros.

![Placed jabiru_gmp, 24 channels (run r10): flops dark, other cells light, macros orange](doc/images/jabiru_gmp_placed.png)

The design is **not signed off**. The RTL of commit `a00a0c1` is placed on
the designed floorplan with LCLK_A inside the placement aim; the first pass
of the earlier RTL through clock trees and global routing (run r09) has no
routing overflow, but detailed routing, the GDS and a whole sign-off run are
not done.

## Targets and results

Figures name the run that made them (see `runs/runs.rst`). The bench,
coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants` at commit `a00a0c1`. Placement figures
come from run r10 (flow variant `int2`, commit `a00a0c1`); timing there uses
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
| Mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff --only mutants` | met, 6 survivors listed |
| LCLK_A setup at placement, SS with OCV | about -47 ps (5%) | -34.5 ps (`u_tx_sched.s2_step`) | r10, rate_a | met |
| LCLK_B setup at placement | about -80 ps (5%) | +315.9 ps | r10, rate_b | met |
| SCLK setup at placement | about -55 ps (5%) | -84.2 ps (`u_rx_egress.b_word`) | r10 | open |
| HCLK setup at placement | about -200 ps (5%) | +460 ps | r10 | met |
| Setup after the tree, global-route parasitics | 0 ps | -198.3 ps (`u_cm_cn.scan_entry`) | r09, rate_a, older RTL | open |
| Hold after the tree | 0 ps | -57.3 ps | r09, rate_a | open |
| Clock skew per domain | 80 ps | LCLK 138, SCLK 245, HCLK 126 ps | r09, `scripts/check_clock_tree.tcl` | missed |
| Clock insertion, both rates | 350 ps | 493 ps rate A, 630 ps rate B | r09 | missed |
| SLVT share | at most 32% | 8.3% | r10, `scripts/check_targets.tcl` | met at placement |
| Starting utilization of the L | 52% | 51.4% placed | r10, `scripts/check_floorplan.tcl` | met |
| Signal routing | M1 to M7 | global route on M2 to M7, no overflow | r09 | met at global route |
| Static IR drop per rail | 3% (block share 1.5%) | not run | | open |
| Cell count | about 50,000 | 139,431 (117,077 without buffers) | r10 | missed |
| Sign-off size ceiling | 150,000 logic cells | 124,710 | r08, `signoff --only size` | met |
| Scan | 16 chains, one domain each | 16 chains, 26,749 scan flops | r10, `scripts/check_floorplan.tcl` | met |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table (doc/design_review.rst), the reference model (model/), the RTL at full
size, the self-checking testbench (eleven runs and the clock switch bench,
all passing, coverage and mutants at their bars), per-mode constraints that
pass the early sign-off checks, and the flow through detailed placement on the
designed L floorplan with scan inserted. The area rework (run r08) took the
design from 218,484 to 138,062 cells, and the RTL timing work (run r10) took
LCLK_A at placement from -249.9 ps to -34.5 ps.

Open, each with its figure in `signoff/pending`:

- SCLK at placement: -84.2 ps in the egress reader's stage B against about
  -55 ps (run r10).
- Area: 139,431 cells against about 50,000. The flops (28,578) hardly moved in
  the rework, so the next cut is architectural.
- Clock trees: with 443 clock gates the gated registers arrive 70 to 90 ps
  after the ungated ones, and register file pins hang bare on leaves, so skew
  and insertion miss (run r09).
- Detailed routing, GDS, parasitics and every sign-off check that needs a
  routed database. Detailed routing of run r09 grew to 35.8 GB at 30% of its
  first pass on eight threads, and the same way on four, and was stopped
  before it ran out of memory. The cause is not found yet.
- Second-review case 2 (regions for 32 one-slot channels plus a fast channel)
  is not fixed in the design; doc/design_review.rst gives the reasoning.
- The RTL is not frozen, because the SCLK paths and the clock tree results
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
