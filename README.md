# Cheddar-MPCE

`mpce` is the NVMe-oF multipath completion and failover engine of one queue
group of a storage DPU. It tracks up to 4,096 outstanding commands over up to
eight transport paths, retires the first valid completion of each command to
the host, turns later completions into cancels, and reissues a command on a
healthy alternate path when its path times out. The block is one flat level
on ASAP7 at 1.0 GHz with 20 SRAM macros (16 command-map banks and four
timer-wheel macros, all `fakeram_256x64`), spare cells for a metal-only
revision A1, and a designed floorplan with the macros in two rows of facing
pairs.

![Final layout, run q2](runs/q2/layout.png)

The design is **not signed off**: `signoff run signoff/mpce.toml` ends in
SIGNOFF FAIL on run q2, with every failing item listed in `signoff/pending`.
The RTL is frozen at commit 538b35d (`doc/plan.rst`, section 10). Run q2 took
the frozen RTL through scan stitching, clock tree, repair, global and
detailed routing, fill and GDS, and ran the full sign-off in both modes.
Detailed routing is limited to two iterations (`flow/config.mk`), so the
layout is not DRC-clean. Revision A1 is not built.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. Sign-off timing is
extracted, one corner a run, and rests on the SRAM's typical-only model.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, OCV 5%, 30 ps setup uncertainty | 1.0 GHz, slack >= 0 | -140.3 ps, 598 of 38,875 endpoints (missed) | q2 sign-off, 5688208 |
| Next-state path reserve for A1 | >= 200 ps slack | 215.8 ps (`make next-state`, routed, extracted) | q2, 5688208 |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | -17.4 ps SS, -15.0 ps FF, 332 endpoints at FF (missed) | q2 sign-off, 5688208 |
| Scan shift mode | 100 MHz | hold as func (missed); eight chains shift correctly in simulation of the final netlist | q2, 5688208 |
| Port budgets west / east / AXI4-Lite | 400 / 500 / 900 ps | `signoff --early` sdc and constrained PASS | q2, 52f177a |
| Throughput | 500 commands and 500 completions per kcycle | 500 and 500 (`workload`) | q2 sign-off bench, 5688208 |
| Utilization, spares included | 52% | 56.4% (missed) | q2 layout check, 5688208 |
| SLVT share of cells | <= 25% | 8.2% | q2 layout check, 5688208 |
| Placed cells | about 50,000 | 96,137 (missed) | q2 layout check, 5688208 |
| Static IR drop per rail | <= 3% (grid designed to 1.5%) | sign-off `ir` did not run (no activity); flow's report 1.6% VDD, 1.9% VSS | q2, 5688208 |
| Spare cells | about 3% of cell area, <= 25 um reach | 2.71% in 53 islands, farthest logic cell 22.4 um | q2 layout check, 5688208 |
| Routing | no overflow, DRC-clean | global route 0 overflow; after two detailed iterations 482 shorts, 241 LVS shorts (missed) | q2, 5688208 |
| Line and branch coverage | >= 90% | 100% lines, 99.8% branches | signoff, c7b3521 (frozen RTL) |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff, c7b3521 (frozen RTL), `runs/mutants.rst` |

Runs are described in `runs/README.rst`; each record there gives the tool
lines, the diagnosis and the before-and-after figures.

## Tools

The project needs these installed tools. None is copied into the repository.

| Tool | Use |
|---|---|
| `signoff` (the machine's sign-off command) | the project's sign-off: `signoff run signoff/mpce.toml`; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts at `$FLOW_HOME` (`/opt/orfs/flow`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| ASAP7 platform of the flow | cells, SRAM views, technology |
| Verilator 5 | the testbench (run by `signoff`), the scan shift simulation and the port-load meter |
| Icarus Verilog 13 | the four-state reset check |
| rumur (Debian package) | the Murphi protocol models, outside CI |
| KLayout Python module | the layout picture |

## Running

The test command is `make ci`, which `.ci/run` calls. It runs the Icarus
four-state check, the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, and beside them the
flow through placement, `signoff run --early` on the placed database and the
floorplan check. The target fails when either side fails.

A run in a fresh clone with an empty HOME took 16.4 minutes on 15 cores at
commit a68fea5, against 29.1 minutes at commit fe2f77f with the same steps
one after another, while other flows shared the machine. The times of each
step are given in the table below.

| Step | fe2f77f, in series | a68fea5, side by side |
|---|---|---|
| apt-get and tool check | under 0.1 min | under 0.1 min |
| four-state check | 0.2 min | 0.2 min, function side |
| bench, coverage and mutants | 12.0 min | 11.9 min, function side |
| synthesis | 2.9 min | 2.8 min, flow side |
| floorplan | 1.8 min | 1.8 min, flow side |
| placement | 10.7 min | 10.4 min, flow side |
| `signoff run --early` | 1.2 min | 1.2 min, flow side |
| floorplan check | 0.3 min | 0.3 min, flow side |
| whole run | 29.1 min | 16.4 min |

The flow side, at 16.4 minutes, now sets the time, and the function side
took 12.1. In the run of fe2f77f the mutants had all been simulated after 4
of the mutant step's 12 minutes, and the rest went to its two Yosys proofs,
which grow until the kernel stops them for want of memory (21 and 41 GB in
the run of a68fea5, with no memory left free on the machine). The step then
notes that the survivors were not tried, and passes on the mutants that the
benches catch.

`make signoff` rebuilds every stage to GDS from a clean checkout, runs the
project's own checks (each through `tests/run_check.sh`, which lets a miss
through only while its item stands in `signoff/pending`) and then
`signoff run signoff/mpce.toml`.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | bench, coverage and mutants |
| `make xcheck` | `tests/xcheck/run.sh`: no control output unknown after reset (Icarus, four-state) |
| `make model` | both Murphi models, A1 off and on (about five minutes, outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages; each saves its database under `build/flow` |
| `make eco` | timing ECO on the routed database (`flow/eco.tcl`), finished to GDS as the flow variant `eco`; `signoff run signoff/mpce.toml -D variant=eco` judges it |
| `make cts-repair` | the repair after the clock tree, restarted from the saved tree (`4_1_cts_built.odb`) |
| `make early` | `signoff run --early` on `3_place.odb` |
| `make floorplan-check` | `tests/floorplan/check_floorplan.tcl` on the placed design |
| `make layout-check` | the same script on `6_final.odb` |
| `make next-state` | `tests/timing/next_state.tcl`: setup slack into the write-back registers against the 200 ps reserve, SS, extracted |
| `make scan-sim` | `tests/scan/run.sh`: traces the eight chains in `6_final.v` and shifts patterns through them (Verilator) |
| `make port-load` | `tests/port_load/run.sh`: timer macro port load in the workload run |
| `make signoff` | all of the above on the final layout, then the full `signoff run` |
| `make picture`, `make picture-final` | `build/flow/3_place.png`, `build/flow/6_final.png` |

`build/` is a link to a folder under `/var/cache` on the development machine
and an ordinary folder in a clean checkout. Stages rebuild when their inputs'
content changes: `flow/restamp.sh`, which every `make` runs first, keeps the
SHA-1 and date of each tracked file under `rtl/`, `constraints/` and `flow/`
in `build/stamps`, and gives a file whose content is unchanged its kept date
back, so a new checkout beside a kept build folder redoes only the stages
whose inputs differ. It was tried on a touched file (date restored) and an
edited one (date kept, stamp renewed). `NUM_CORES` is pinned at 8 and
`OR_SEED` at 1, so runs repeat.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mpce.sv` is the top |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | Murphi models of a command's messages and of the decision pipeline |
| `constraints/` | `mpce_func.sdc`, `mpce_shift.sdc` |
| `flow/` | ORFS settings and hook scripts: synthesis, macros, pins, power grid, spares, scan swap and stitching, clock tree, repair, timing ECO; `restamp.sh`; `drc_summary.py` |
| `tests/` | the four-state check, the floorplan and final layout check, the next-state timing check, the scan shift simulation, the port-load meter and `run_check.sh` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | `plan.rst` (specification, floorplan and clocking), `interface.rst`, `design_review.rst` |
| `runs/` | the run table and run records |

## Open items

Every miss that the sign-off command judges stands in `signoff/pending`; a
figure that it does not judge stands there under a key without a colon.
The main open items:

- Setup at SS misses by 140.3 ps at sign-off (87 ps on the global routes). The worst paths
  are the timer wheel's clock-gate enables, whose gates sit about 190 ps
  earlier on the tree than the registers that decode the enables, a RVT
  NAND2 of drive 1 behind a fanout of 25 in the timer wheel's failover
  search, and the return FIFO behind the input port `hq_ret_ready`
  (`runs/q2-first-full-pass.rst`). At placement, ABC's mapping of the
  frozen RTL put an OR chain of drive 1 into `cpl_match` (-164.2 ps).
- Detailed routing: iteration 0 takes about an hour with 8 threads and
  leaves 41,293 violations, iteration 1 82 minutes and leaves 6,157. Each spare island ties 113
  inputs to one tie cell within 7.4 um2; the busiest 5 um bins of the
  placement are largely islands. Not yet proved to be the cause.
- The placed cell count is about twice the specification's 50,000.
- The timing ECO on the routed database (`make eco`) is written and was
  tried on the global routes only.
- The bench checks `scan_out == 0` in functional mode, which the stitched
  chains break, so gate simulation, power and IR drop fail on the final
  netlist; gate simulation of the synthesized netlist with flops started at
  ones fails at cycle 15 (`bvalid`), cause not found.
- The mutant step's proofs in `make ci` take every free byte of memory until
  the kernel stops them, so CI must not share a machine with a long routing
  run.
