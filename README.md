# Jabiru-GMP

Jabiru-GMP is a G.709 GMP client mapper and demapper for one 200G line port.
It maps up to 24 client streams from a 256-bit AXI4-Stream bus into the
256-bit payload words of the framer, with Cm and Cn per channel and a
sigma-delta schedule over the tributary-slot calendar, and demaps them again
on receive. The line side runs at 1.0625 GHz (OTUC2, rate A) or 625 MHz (OTU4,
rate B) through an on-chip glitch-free clock switch. The block is built flat
in ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, on an
L-shaped outline with 20 register-file macros.

![Routed jabiru_gmp, 24 channels (run r19, from the final report before the routed ECO, whose threshold swaps change no wire): detailed routing with no router violation, macros in blue](doc/images/jabiru_gmp_routed.png)

The design is **not signed off**. The RTL is frozen at commit `c62258b`
(24 channels). Run r19 (`make signoff`, recorded in *ECO ahead of detailed routing*) moved the
timing ECO ahead of detailed routing: repairs after global routing, the
flow's one detailed route (0 violations after 10 passes, 63 min), and on the
routed database threshold swaps only, which keep every wire. Its whole
`signoff` run gave SIGNOFF FAIL with 24 checks passing and four failing by
small margins: one hold path at FF by 0.56 ps (a client port path), slew at
FF on 7 pins by up to 3 ps, clock slew at TT on 2 pins by 0.086 ps, and one
M3 corner spacing marker in sign-off's routing rules. Run r20 added ECO
sessions on each rate's own constraints to the routed ECO and ran the whole
`signoff` again on their database: setup and hold now pass in every mode
and corner (worst setup +3.0 ps in `rate_a` at SS, worst hold +1.5 ps at
FF). SIGNOFF FAIL stands, with 25 checks passing and three failing by small
margins: slew at FF on one pin by 0.3 ps, clock slew at TT on two pins by
0.086 ps, and the one routing rule marker. Runs r21 and r22 (*Fanout split
and slew margin ahead of detailed routing*) carried the fixes for the two
slew misses ahead of detailed routing and did not reach sign-off. Run r23
(*Clean checkout run and stage times*) is `make signoff` from a clean
checkout with those fixes. It reproduced run r17's stages up to global
routing, and its ECO after global routing routed with setup -0.06 ps and
hold -7.64 ps in the estimate, but every stage took 1.4 to 1.9 times as
long on its machine, so the whole chain needs about eight hours there. It
had reached detailed routing when this file was last written, and has no
sign-off verdict.

## Targets and results

Figures name the run that made them (see *Jabiru-GMP runs*). Sign-off figures
come from the whole `signoff run` of run r20 on the database of `make
signoff` run r19 after its routed ECO with the rate sessions (flow variant
`r17_eco2`, RTL `c62258b`, flow of `ed51676`), with parasitics extracted
from the routed layout, unless a row names another run. The project's own
checks ran in run r19 on the database one ECO session earlier (variant
`r17_eco`, flow of `c0b4c26`), which has the same cells, wires and clock
tree and differs by 4 threshold swaps. The register files have typical
views only, so every figure on a path through them is an estimate.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| Throughput, rate A, each way | 272 Gb/s | 272 / 272 | r20 sign-off, bench `test=workload` | met |
| Throughput, rate B, each way | 160 Gb/s | 160 / 160 | r20 sign-off, bench | met |
| Mapper latency | at most 8 line cycles | 8 | r20 sign-off, bench | met |
| Switched clock's shortest phase | 423 ps (45% of 941) | RTL 470.4 ps; routed switch: SS 451.0 ps, FF 462.7 ps (r14 at SS: 71.8 ps) | `make check-switch`, 32 seeds of 800 switches, r19 | met |
| Rate switch both ways, no byte lost or repeated | all 24 channels | pass, 90,688 and 119,744 bytes checked each way, on the RTL and on the synthesized and routed netlists | bench `test=switch_ab`, `test=switch_ba`; sign-off's gate-level runs of both, r20 | met |
| Coverage, lines and branches | 90% | 99.7% and 98.9% | r20 sign-off | met |
| Mutants, all and control | 85% and 70% | 29 of 30, 19 of 20; survivors 9 and 109 proved equivalent by k-induction (`make check-formal`, 17 min) | r20 sign-off, r17 record | met |
| Gate-level simulation, synthesized and final netlist | every run | 22 items pass | r20 sign-off | met |
| Equivalence, final against synthesized, and against RTL | proved | proved, 6 of 6 | r20 sign-off | met |
| Setup, every mode and corner | 0 ps | met: worst +3.0 ps in `rate_a` at SS, +27.2 ps in `rate_b`, +3,369 ps in scan shift (r17: -21.6 ps on 38 endpoints) | r20 sign-off (r19: +3.0 ps) | met |
| Hold, every mode and corner | 0 ps | met: worst +1.5 ps at FF in both rates, +1.7 ps in scan shift (r19: -0.56 ps on one port path; r17: -2.6 ps and -9.2 ps) | r20 sign-off | met |
| Slew | Liberty's | 1 pin over at FF, 320.3 ps against 320 ps (`place18298/A`, a load of a 101-load net); r19: 7 pins, worst 323.0 ps; r17: 18 pins at SS, worst 353 ps | r20 sign-off | missed |
| Clock slew and port register skew | 60 ps; sign-off's port skew | clock slew 60.086 ps at TT on 2 of 28,625 register clock pins (`u_ahb_regs.ln_size_log2[13]`; r17: 79.9 ps on 28); port skew passes | r20 sign-off | missed |
| Clock skew per domain | 80 ps | LCLK 88, SCLK 134, HCLK 124 ps (scan shift: line 88, client 156, AHB 124 ps) | r19, `make check-targets` | missed |
| Clock insertion, both rates | 350 ps | 469 ps from either pin | r19, `make check-targets` | missed |
| Detailed routing | no violation | router: 0 after 10 passes; sign-off's routing rules: one M3 corner spacing marker; DRC deck and LVS pass | r19 route, r20 sign-off | missed |
| Power on the workload | none set | 165.8 mW | r20 sign-off | figure |
| Static IR drop per rail | 3% (block share 1.5%) | 1.36% (9.5 mV; TT, workload power, fed over the M7 pins) | r20 sign-off | met |
| SLVT share | at most 32% | 11.3% routed | r19, `make check-targets` | met |
| Starting utilization of the L | 52% | 51.4% placed; 55.4% routed in r19, after repair and 16,828 hold buffers | r13, r19 | met |
| Scan | 16 chains, one domain each | 16 chains, 26,796 scan flops, all 16 flush | r19, `make check-scan` | met |
| Four-state reset run | no control output X | 12 of 12 | r19, `make check-xprop` | met |
| Cell count | 140,508 at RTL freeze (the early estimate of 50,000 is corrected in the specification, "Trial synthesis") | 140,508 after synthesis; 161,756 standard cells routed in r19, with 16,828 hold buffers (14,610 at the tree stage, 2,036 at global routing, 182 in the ECO after global routing) | r13, r19 | figure |
| Sign-off size ceiling | 150,000 cells (1.5 times the specification's 100,000) | 127,100 counted by sign-off | r20 sign-off | met |

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table (doc/design_review.rst), the reference model (model/), the RTL at full
size (frozen), the self-checking testbench, coverage, mutants (the two
survivors proved equivalent), gate-level simulation on the synthesized and
the routed netlist, equivalence, per-mode constraints, the flow from RTL to
GDS on the designed L floorplan with scan inserted, run from make, the timing
ECO after global routing and on the routed database (setup and hold met in
every mode and corner at sign-off, run r20), detailed routing with no router
violation and with the DRC deck and LVS clean at sign-off, scan shift through
all 16 chains, the line clock switch on the routed netlist, case 2 of the
second review in *Jabiru-GMP design review* (it fits at 24 channels: 124 words, and the tightest accepted calendar runs
clean in `test=regions`), the rate switch runs with all 24 channels on the
RTL and in sign-off's gate-level runs, and the hand-off views with their check
(built from run r19's ECO database, which is not signed off).

RTL freeze is declared at `c62258b`: 24 channels, 140,508 cells after
synthesis (28,625 flops, run r13), L outline 257.5 um by 259.2 um with the notch 0.403
of the width by 0.450 of the height, 51.4% utilization of the L (placed, run r13). From here an
RTL change needs a reason from a report, a review or a failing test.

Open, with the figures of run r20's sign-off. `signoff/pending` holds the
clock trees row. The rows of the first three were taken out with their
fixes and come back with the next whole run's figures if it misses them.


- Slew: one pin at FF 0.3 ps over Liberty's 320 ps (`place18298/A`, the
  far load of a 101-load net, which the global route's estimate read at
  191 ps). The ECO after global routing now splits every net of more than
  100 loads and repairs slew a second time after the split (runs r21 and
  r22, which did not reach sign-off).
- Clock slew: two register clock pins at 60.086 ps at TT against 60 ps.
  They read 52.98 ps in the estimate, under the leaf copy threshold of
  54 ps, which is now 48 ps (run r21: 42 copies for 224 pins).
- Routing: one M3 corner spacing marker in sign-off's routing rules, which
  the detailed router did not report.
- The record row, which only a passing whole run writes.
- Clock trees: skew and insertion miss on every tree (`clock_tree`). Three
  attempts with the tree builder (r16's stock tree with the register file
  taps, and two trials of its settings on r17's placement) missed, and the
  plan in the specification needs a scripted trunk with the clock gates fed
  one level higher, which is not built. The 16,828 hold buffers of r19 (10%
  of the cells) follow from the 470 ps insertion.
- Register file clock pins arrived late in run r23 (74 ps after the
  writing register on one inner macro, against a plan of 40 ps ahead).
  A tree stage that measures them after legalisation, chooses their taps
  again and feeds the late ones from earlier tree terminals: trial t24
  took the 40 pins from 128 ps late at worst to 22 ps, and the tree
  stage's hold buffers from 14,610 to 13,332 (*Register file clock
  feeds*). It is kept on the branch `t24-feeds` until a whole run has
  used it. The hold repair at global
  routing spends 69 minutes on 2,036 buffers for the 1,812 endpoints under
  its 10 ps margin (*Jabiru-GMP design review*, closure findings 16 and
  17).
- A `make signoff` that runs from a clean checkout to SIGNOFF PASS within
  six hours (run r23 needed about eight on its machine), and so release
  1.0. The release run and `signoff run --release` have not been run.

The fixes for the first two are committed ahead of detailed routing and
are not yet carried through a whole sign-off run, so their rows stand
with run r20's figures.

Figures in this file come from runs r19 and r20 (RTL `c62258b`, flow of
`c0b4c26` for r19 and `ed51676` for r20's routed ECO) unless a row names another
run. Run r23's figures come from the flow of `dad4385`. The record of r19
and r20 is *ECO ahead of detailed routing*; earlier runs are in
*make signoff end to end* and *ECO rework on run r17's database*.

## Building and testing

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, KLayout's Python module (`$PYTHON_EXE`) and jemalloc (Debian's `libjemalloc2`), which the flow preloads into the detailed router.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks, a CI variant placed without timing-driven or routability-driven global placement, the early sign-off run on it, and the floorplan check. `.ci/run` calls it and runs the RTL checks beside the flow where 15 cores are available. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make grt_eco`, `make route`, `make final`, `make eco` | Flow stages, on ten threads by default; each rebuilds when the content of its inputs changes. `make grt_eco` is the timing ECO after global routing (slew, setup to 10 ps, hold to 10 ps, clock slew leaf copies, then hold in scan shift), ahead of the flow's one detailed route. `make eco` repairs what routing moved on the routed database by threshold swaps only, in the merged constraints, then in scan shift, then in each rate's own constraints, as the variant `FLOW_VARIANT_eco` (`ECO_VARIANT` names another); it routes nothing and fails if a routed net lost its wires |
| `make check-scan`, `make check-xprop`, `make check-targets` | The project's own checks: scan shift simulation, four-state reset run, and the targets that `signoff` does not measure (clock skew per domain in every mode, insertion, utilization, SLVT share, IR share, hold buffer count) |
| `make check-formal` | Proofs by k-induction that surviving mutants 9 and 109 change no output, with three visible mutants that must fail (15 to 18 minutes in run r17) |
| `make check-shift-exceptions` | Every scan input is fed from its own domain, so the shift constraints cut no chain path |
| `make check-switch` | The line clock switch testbench over 32 seeds on the RTL, and on the switch cut from the routed netlist at SS and FF |
| `make views`, `make check-views` | Hand-off views of a routed variant in `build/views/`, and a check that opens each one |
| `scripts/check_clock_tree.tcl` | Skew and insertion per clock domain from the register clock pins |
| `scripts/module_cells.sh` | Cell count and slack estimate of one RTL unit alone |
| `scripts/equiv_rtl.sh REV MODULE [PARAM=VALUE ...]` | Sequential equivalence of one RTL module against its copy at commit REV, for timing changes that keep every register |
| `make picture`, `make picture-routed` | Redraw doc/images/jabiru_gmp_placed.png from the placed database, and doc/images/jabiru_gmp_routed.png from the final report's routing view (needs ImageMagick's `convert`) |
| `make signoff` | The whole flow to GDS, both ECO parts, `signoff run` with the own checks and views beside it on the other five cores, and the targets check after it; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` from the run (commit it only from a passing run). Run r17 took 3 h 44 min to the final stage, and run r23 needed 3 h 43 min to the end of global routing alone on a slower machine; in run r19, from r17's global route, the ECO after global routing took 14 min, detailed routing 63 min and the whole sign-off run 55 min |

`build/` holds every result and is never committed.
