# Jabiru-GMP

Jabiru-GMP is a G.709 GMP client mapper and demapper for one 200G line port.
It maps up to 24 client streams from a 256-bit AXI4-Stream bus into the
256-bit payload words of the framer, with Cm and Cn per channel and a
sigma-delta schedule over the tributary-slot calendar, and demaps them again
on receive. The line side runs at 1.0625 GHz (OTUC2, rate A) or 625 MHz (OTU4,
rate B) through an on-chip glitch-free clock switch. The block is built flat
in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, on an
L-shaped outline with 20 register-file macros.

![Placed jabiru_gmp, 24 channels (run r06): flops dark, other cells light, macros orange](doc/images/jabiru_gmp_placed.png)

The design is **not signed off**. The flow reaches detailed placement; clock
trees, routing and a whole sign-off run have not been done, and the design is
about four times its planned cell count.

## Targets and results

Figures name the run that made them (see `runs/runs.rst`). The bench figures
come from `signoff run --only design,bench` at commit `a2b8e98`; the
placement figures from run r06, `.ci/run` in a clean clone of commit
`9d7d727`. Timing at
placement uses ideal clocks and estimated wires, so it is an estimate.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Throughput, rate A, each way | 272 Gb/s | 272 / 272 | bench `test=workload` | met |
| Throughput, rate B, each way | 160 Gb/s | 160 / 160 | bench `test=workload` | met |
| Mapper latency | at most 8 line cycles | 8 | bench `test=workload` | met |
| Switched clock's shortest phase | 423 ps (45% of 941) | 471 ps | `line_clock_mux_tb +seed=1` | met |
| Rate switch both ways, no byte lost or repeated | all channels | pass | bench `test=switch_ab`, `test=switch_ba` | met |
| LCLK_A setup, SS with OCV | 0 ps | -250 ps (`u_rx_extract`) | r06, rate_a, placed | open |
| LCLK_B setup | 0 ps | +266 ps | r06, rate_b, placed | met at placement |
| SCLK setup | 0 ps | -222 ps (`u_tx_ingress`) | r06, placed | open |
| HCLK setup | 0 ps | +376 ps | r06, placed | met at placement |
| Hold at FF | 0 ps | not run | | open |
| Clock skew per domain | 80 ps | no tree yet | | open |
| Clock insertion, both rates | 350 ps | no tree yet | | open |
| SLVT share | at most 32% | 6.0% | r06, `scripts/check_targets.tcl` | met at placement |
| Starting utilization of the L | 52% | 50.4% placed (sized at 52% with scan and hold allowance) | r06, `scripts/check_floorplan.tcl` | met |
| Signal routing | M1 to M7 | MAX_ROUTING_LAYER M7, no routing yet | r06 | open |
| Static IR drop per rail | 3% (block share 1.5%) | not run | | open |
| Cell count | about 50,000 | 218,484 at 24 channels | r06 | missed |
| Scan | 16 chains, one domain each | 16 chains, 27,136 flops (r06); all 27,040 of r04 shift in simulation | r06, r05 `make check-scan` | met |
| No control output unknown after reset | four-state run | 12 of 12 outputs known | r05 `make check-xprop` | met |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table with a test for each finding (doc/design_review.rst), the reference model
(model/), the RTL at full size, a self-checking testbench whose eleven runs
pass, per-mode constraints that pass the early sign-off checks, and the flow
through detailed placement on the designed L floorplan with scan inserted.

Open, each with its figure in `signoff/pending`:

- Area. 218,484 cells at 24 channels against about 50,000 (run r06), and
  187,250 logic cells against the synthesized ceiling of 150,000 (run r02;
  run r01 says where the area goes).
- Timing. LCLK_A misses by 250 ps and SCLK by 222 ps after placement, on RTL
  paths in `rx_extract`, `cm_cn` and `tx_ingress` that need another pipeline
  stage (runs r04 and r06). No timing repair or clock tree has been run.
- Clock trees, routing, GDS, parasitics and every sign-off check that needs a
  routed database.
- Mutants: the first draw caught 23 of 30 (26 needed) and 15 of 20 in control
  logic, and the survivors are not answered yet. Coverage has not been run.
- Crossings: two status signals of `cm_cn` are gated before their
  synchronisers and must be registered in the line domain first.
- Second-review case 2 (regions for 32 one-slot channels plus a fast channel)
  is not fixed in the design; doc/design_review.rst gives the reasoning.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and KLayout's Python module (`$PYTHON_EXE`).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench checks, the flow through placement, the early sign-off run on the placed database, and the floorplan check. `.ci/run` calls it. |
| `make synth`, `make floorplan`, `make place` | Flow stages; each rebuilds when the content of its inputs changes |
| `make check-scan`, `make check-xprop`, `make check-targets` | The project's own checks: scan shift simulation, four-state reset run, and the targets that `signoff` does not measure |
| `make picture` | Redraws doc/images/jabiru_gmp_placed.png from the placed database |
| `make signoff` | The whole flow to GDS and `signoff run`; the stages after placement are not in working order yet |

`build/` holds every result and is never committed.
