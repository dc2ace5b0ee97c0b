# Woodlark-MSR reply processor

`msr_top` is the multibeam Mode S reply processor of the ADS-B receiver payload. It takes snapshots of the
eight-element L-band panel (8-bit I/Q, 8 MS/s), forms six beams, detects Mode S preambles in each beam,
slices and CRC-checks each reply from a 128 us history, corrects one or two weak bits of DF17/18 replies,
removes copies seen in neighbouring beams, and sends each reply as three beats on a 64-bit AXI4-Stream. An
APB4 port on its own clock sets weights and thresholds and reads counters. It is hardened as one flat block
in IHP SG13G2 at 100 MHz at the slow corner (1.08 V, 125 C), with six SRAM macros, full scan and clock gating.

![Routed msr_top](doc/images/layout.png)

*Routed layout of run `full-signoff-3`, commit f1b998d (`make picture`): history macros along
the north edge, candidate macros on the south edge, the merge table on the east edge, TopMetal1 power straps
north-south.*

## Status

**Not signed off.** The block runs from a clean checkout to GDS (`make signoff`). Its fourth whole sign-off
run (`full-signoff-4`, clean clone of commit 8a81a44, RTL frozen at 2a6d338) ends SIGNOFF OPEN: 29 checks
pass, among them slack at every corner in both modes, clocks, electrical, DRC, LVS, routing, antennas, the
power grid, IR drop, equivalence, crossings, gate-level simulation, coverage and mutants, and `make signoff`
reports 0 of 7 parts failed. The one open item is `structure`: 20 APB inputs that the RTL never reads, listed
in `signoff/pending`. The figures below are from run `full-signoff-3` unless the run column says otherwise;
run 4 gave setup +0.851 ns, hold +0.040 ns, latency 2.341 ns, skew 0.338 ns, port registers 0.094 ns, IR
drop 1.73% and 77,086 placed cells (`runs/full-signoff-4.rst`).

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| core_clk 100 MHz at the slow corner, 0.3 ns setup uncertainty, 5% OCV | worst setup slack +0.855 ns | `full-signoff-3` | met |
| apb_clk 50 MHz, 0.6 ns setup uncertainty | within the slack above | `full-signoff-3` | met |
| Hold 50 ps, also at the fast corner | worst hold slack +0.040 ns over every corner and mode | `full-signoff-3` | met |
| Modes func and shift | slack, sdc, constrained and exceptions pass in both | `full-signoff-3` | met |
| Port budgets 4.0, 4.5 and 10 ns | sdc 23 of 23 | `full-signoff-3` | met |
| core_clk insertion at most 2.7 ns, skew within 0.6 ns | sign-off 2.343 ns and 0.340 ns; own report at every sink, macros included, 2.357 and 0.450 ns (`full-signoff-2`) | `full-signoff-3` | met |
| Port registers within 0.2 ns of their mean (our aim; sign-off allows 0.3) | 0.095 ns | `full-signoff-3` | met |
| At least 75% of flops behind clock gates | 88.3% (12,238 of 13,865) | `full-signoff-2`, synthesis at 2a6d338 | met |
| Starting utilization 53% | 52.9%, frozen core 2,478.24 x 1,655.64 um | floorplan at b2af3ff | met |
| Static IR drop at most 3% per rail | 1.73% (20.7 mV), fed at the assumed TopMetal2 crossings | `full-signoff-3` | met |
| Full scan | 8 chains, 7 on core_clk balanced within 0.1%, 1 on apb_clk; all eight shifted in gate-level simulation | `full-signoff-2` | met |
| Decode within 1,200 cycles of the last chip | 921 cycles, worst isolated reply | bench `workload`, `full-signoff-3` | met |
| No lost snapshots, no late copies | 0 and 0 | bench `workload` | met |
| About 32,000 placed cells (architecture estimate); corrected plan 62,240 cells after synthesis and about 77,000 placed, from the synthesis of `full-signoff-4` | 77,086 placed cells; 62,240 standard cells and 13,865 flops after synthesis | `full-signoff-4` | estimate missed 2.4 times, plan corrected, see below |
| Bench, coverage, mutants | 12 runs pass; 98.6% of lines, 97.7% of branches; mutants 27 of 30 and 20 of 20 | CI at ae3cdd5 | met |
| Sign-off (`signoff run`) | SIGNOFF OPEN: only structure (unread APB inputs) | `full-signoff-4` | open |

The plan's cell estimate left out the candidate manager's entries, the merge's pending list and the CRC
unit's record buffer, and those three units hold 40% of the cells. The specification's Size section gives
the flops and cells of each unit. Five beams in place of six would save only 5% (`runs/num-beams.rst`).
Sign-off's size check against the locked 64,000 cells passes.

RTL freeze: the RTL of commit 2a6d338 is frozen. Its outline, at 53% starting utilization and 3:2, is a
core of 2,478.24 x 1,655.64 um inside a die of 2,498.40 x 1,678.32 um (4.193 mm2), fixed in the flow's
settings. Later RTL changes need a reason from a report, a review or a failing test.

What sign-off does not cover and no own check covers yet: the kit's extra DRC rules and density (left out
on a block of this size), glitch power, and the inside of the SRAM macros.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `model/` | bit-accurate reference model, its self-tests and the scenario generator |
| `tests/cases/` | generated scenarios that the testbench replays |
| `tb/` | self-checking testbench `msr_tb` (12 runs) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout flow: Tcl library and the block's stage scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | own checks: cell counts, floorplan and scan check; layout picture and the documents' tables |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## Building and testing

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, the OpenROAD flow platform at `$FLOW_HOME`, OpenROAD,
Verilator, Python 3 with NumPy, the tools listed in `tools/README.rst`, and the installed sign-off command
`signoff`, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, an elaboration check of the beam count (5 and 6 pass, 4 and 7 stop),
`signoff run --only lock,design,bench,coverage,mutants`, synthesis and the layout
through global placement and scan stitching with its checks in both modes and an equivalence proof of the
stitched netlist against the RTL, `signoff run --early` on the stitched layout, and the floorplan and scan
check (which is also shown to fail on a flipped macro). Other targets:

| Target | Does |
|---|---|
| `make bench-all` | the twelve testbench runs in Verilator (`make bench-workload` for one) |
| `make bench4-all` | the same runs in the four-state simulator |
| `make synth`, `make place` | synthesis, and the layout through detailed placement with timing reports |
| `make signoff` | the flow to GDS, the whole sign-off run and our own checks of the routed block (clock report, gated share, scan shift through all eight chains, floorplan and the other targets) |
| `make picture` | the layout picture above, from the routed layout |
| `make unit-picture` | the specification's picture of the placement by unit, from the routed layout |
| `make unit-table RUN=NAME` | the specification's table of flops and cells by unit, from the synthesized netlist and the routed layout of run NAME |
| `make pin-table RUN=NAME` | the integration notes' tables of signal and supply pins, from the routed layout of run NAME |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Build results go to `build/`, which is best a link to a cache folder outside the checkout.
