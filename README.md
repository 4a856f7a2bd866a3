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

![Final layout of run q10: SRAMs grey, flops coloured by unit, clock gates and tree cyan, spare islands white](runs/q10/layout.png)

The design is **not signed off**, and release 1.0 has not been made.
The figures below are those of the q10 layout (RTL of commit 9913f80,
flow of 67aa2c1). On it revision A0 passed every check of the sign-off
command that could run, and `rtl`, which could not read that RTL within
the machine's memory, now passes against its final netlist on the RTL of
this commit: the timer wheel's slot levels are one vector instead of an
array of words (same logic; commits 25642bf and f5e9d3a, `doc/plan.rst`
section 10), and the check took 662 s at 2.2 GB (`runs/q11/rtl_probe.txt`).
Synthesis maps the vector to another netlist (76,248 cells against
75,545), so the q10 layout is not what this commit rebuilds. Run q11
rebuilds the layout from this RTL (`runs/q11.rst`); it was still in
detailed routing when this commit was made, so no sign-off of a layout
built from this commit exists yet.

Run q6 rebuilt the layout (RTL of commit 9913f80) from a clean build
folder on the locked outline of 342.144 x 170.64 um, and runs q7 to q10
mended its last timing misses on the routed database with the buffer ECO
(`flow/eco_fix.tcl`): three hold buffers on scan hops, nine slew buffers
halfway along long nets and one clock leaf driver moved to its registers,
their nets routed in windows with every other net held. Run q10 (flow of
commit 67aa2c1) holds the held nets' patch rectangles in the windows, which
the copies had left out up to q9 (`runs/q10.rst`). `signoff run
signoff/mpce.toml` with every check but mutants and rtl on the q10 layout:
setup (+3.8 ps at SS), hold (+4.3 ps at FF) in both modes at SS, TT and FF,
slew, clock slew, routing (0 markers, 5 in q9), DRC, LVS, IR drop, gate
simulation, equivalence and the project's own checks pass. The release
run of the same layout (every check) passed mutants too and failed only
`rtl` (`runs/q10/release_a0.txt`).

Revision A1 was built from the q10 layout by the metal-only ECO with 28
spare gates and 2 spare flops; its window routed clean under the spacing
rule in 6.5 minutes, and only V1 and above differ from A0 (`make
a1-layers`). Its routing (0 markers), equivalence with the A1 synthesis,
LVS, DRC, hold, IR drop and gate simulation pass. It is not signed off:
its decision logic in spare gates misses setup at SS by 149.0 ps on 10
endpoints, and the next-state path keeps -134.8 ps against the 200 ps
reserve, because the spare gates read decision terms that have only 66 ps
left (`runs/q8.rst`); a trial with the rule behind the decision registers
estimated -179.7 ps and was not adopted (`runs/q9.rst`). The frozen check
counts 65 new VIA12s on spare pins as M1 changes (a tool row; the
project's layer comparison passes).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. Sign-off timing is
extracted, one corner a run, and rests on the SRAM's typical-only model, so
timing, power and IR figures are estimates. Run q6 rebuilt the layout
from a clean build folder with the flow of commit af82738 (RTL of
9913f80), and run q10 repeated its buffer ECO with the flow of 67aa2c1;
the sign-offs of q10 ran at 67aa2c1 with the pending list of that commit,
whose routing rows they showed to be empty (`runs/q10.rst`). The RTL of
this commit (f5e9d3a on) is proved equal to that netlist by `rtl` but
synthesizes to another one; the layout figures stay those of q10 until
run q11 reaches sign-off. The function rows (coverage, mutants) are of
the RTL of this commit.

| Target | Specification | A0, measured | A1, measured | Run, commit |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, OCV 5%, 30 ps setup uncertainty | 1.0 GHz, slack >= 0 | +3.8 ps, both modes | -149.0 ps on 10 endpoints into `handoff_valid` (missed) | q10 sign-off, 67aa2c1 |
| Next-state path reserve for A1 | >= 200 ps slack on A0; A1 reports what is left | 222.6 ps (`make next-state`) | -134.8 ps (missed) | q10, 67aa2c1 |
| Hold, SS, TT and FF | slack >= 0 | +4.3 ps worst (FF), both modes | +4.3 ps worst (FF) | q10 sign-off, A0 and A1 |
| Slew and clock slew | 320 ps data, 60 ps clock | met at SS, TT and FF (worst 278.6 ps and 53.1 ps) | as A0 (278.6 ps and 53.1 ps) | q10 sign-off |
| Scan shift mode | 100 MHz | setup and hold met; eight chains shift correctly in simulation of the final netlist | chains of A0 | q10 sign-off, `make scan-sim` |
| Port budgets west / east / AXI4-Lite | 400 / 500 / 900 ps | sign-off sdc, constrained and port skew pass | as A0 | q10 sign-off |
| Throughput | 500 commands and 500 completions per kcycle | 500 and 500 (`workload`) | 500 and 500 | q10 sign-off bench, A1 bench |
| Die area (locked outline) | 57,800 to 58,500 um2 | 58,383 um2 | the same outline | q10 sign-off |
| Utilization, spares included | 52% +/- 1 | 52.9% | cells of A0 | q10 layout check |
| SLVT share of cells | <= 25% | 6.9% | cells of A0 | q10 layout check |
| Placed cells | about 50,000 (an estimate, corrected to the design as built, `doc/plan.rst` 1.4) | 94,570 | 94,570 | q10 layout check |
| Static IR drop per rail | <= 3% (grid designed to 1.5%) | 9.8 mV, 1.40% (VSS) | 9.8 mV, 1.40% (VSS) | q10 sign-off `ir`, A0 and A1 |
| Power, workload at TT | (no limit) | 134.9 mW, SRAM power from the typical-only view (estimate) | 134.8 mW (estimate) | q10 sign-off `power`, A0 and A1 |
| Spare cells | about 3% of cell area, <= 25 um reach | 2.61% of the final cells in 51 islands, farthest logic cell 23.7 um | 2,267 gates and 414 flops left | q10 layout check, `eco/spare_count.tcl` |
| Routing | no overflow, DRC-clean | global route 0 overflow; detailed route 0 violations (q6); 0 routing markers after the buffer ECO; DRC and LVS pass | 0 routing markers; DRC and LVS pass | q6, q10 sign-off, A0 and A1 |
| Gate simulation, synthesized and final netlists | every run from random starts and ones | pass | pass | q10 sign-off, A0 and A1 |
| Line and branch coverage | >= 90% | 100% lines, 99.8% branches | passed | `make mutants` and `make a1-mutants` at f5e9d3a |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20; 16 and 95 proved equivalent, 17 and 100 survive (`runs/mutants.rst`, seventh run) | 29 of 30, 19 of 20, the same survivors | `make mutants` and `make a1-mutants` at f5e9d3a (RTL of this commit) |
| Revision A1 within 30 spare gates | <= 30 | | 28 gates and 2 flops; only V1 and above differ (`make a1-layers`); equivalence and LVS pass | q10 `make a1-eco`, `make a1-layers`, A1 sign-off |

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

The test command is `make ci`, which `.ci/run` calls. It runs the A1
bench (`signoff run signoff/mpce_a1.toml --only lock,design,bench` on the
patched copy), the Icarus four-state check, the testbench, coverage and
mutants through `signoff run --only lock,design,bench,coverage,mutants`,
held to 20 GB of address space so that the mutant check's proofs on its
survivors stop before they take the machine's memory, and beside them the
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

A later run of `.ci/run` in a fresh clone of commit 74ffa31 with an empty HOME, under a 20 GB address limit and beside the timing ECO of run q5, passed in 17.1 minutes.

Two runs of `.ci/run` in fresh clones with an empty HOME, alone on the
15-core machine here: at commit 1119695, with nothing held, 31.5 minutes
(1,892 s): the mutant check's proofs on its survivors ran to their
15-minute time-outs, and global placement beside them took 14.7 minutes,
8.6 of them in the kernel. At commit b24e38b, with the function side held
to 20 GB of address space, 21.6 minutes (1,298 s): the proofs stopped on
std::bad_alloc, the mutant check took 7.1 minutes, global placement 6.5
minutes, and the flow side (synthesis 3.0, floorplan 2.6, placement 13.0,
the early sign-off and the floorplan check 1.9 minutes) set the time. The
aim of 20 minutes is missed by 1.6 minutes; cutting more would drop the
placement that the spare-reach and utilization checks need.

The flow side, at 16.4 minutes, now sets the time, and the function side
took 12.1. In the run of fe2f77f the mutants had all been simulated after 4
of the mutant step's 12 minutes, and the rest went to its two Yosys proofs,
which grow until the kernel stops them for want of memory (21 and 41 GB in
the run of a68fea5, with no memory left free on the machine). The step then
notes that the survivors were not tried, and passes on the mutants that the
benches catch.

`make signoff` rebuilds every stage to GDS from a clean checkout, runs the
project's own checks (each through `tests/run_check.sh`, which lets a miss
through only while its item stands in `signoff/pending`), then
`signoff run signoff/mpce.toml`, and then `make a1-signoff`: the A1
synthesis, the A1 ECO on the A0 layout, its spare count, layer comparison
and next-state check, and `signoff run signoff/mpce_a1.toml`. It fails if
either verdict is not a pass.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | bench, coverage and mutants; coverage also runs the bench with the internal assertions of `tb/mpce_checks.sv` bound in (`[[extra_bench]]`), which sign-off allows in no other way |
| `make xcheck` | `tests/xcheck/run.sh`: no control output unknown after reset (Icarus, four-state) |
| `make model` | both Murphi models, A1 off and on (about five minutes, outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages; each saves its database under `build/flow` |
| `make grt` | global routing, then setup, slew and hold repair on the global routes, one corner a session (`flow/eco.tcl`, `5_1_grt_repair.odb`) |
| `make route` | detailed routing of the schedule's iterations 0 and 1 (`flow/detail_route.tcl`, 12 threads); the repair iterations run in the ECO's routing |
| `make route-resume` | one more repair chunk on the saved routed database |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs of A0 (and A1 once built), each read back (`flow/handoff.mk`) |
| `make a1`, `make a1-bench`, `make a1-mutants` | the A1 patches applied to a copy under `build/a1`, and its sign-off bench and mutant runs (`eco/a1.mk`) |
| `make a1-eco`, `make a1-route`, `make a1-spares`, `make a1-layers` | the metal-only A1 ECO on the A0 layout with `eco/a1_map.tcl` (`a1-route` alone from any routed A0 database, `A1_BASE`), its spare count and its layer comparison (`eco/a1_eco.mk`) |
| `make a1-signoff` | the A1 synthesis, ECO, spare count, layer comparison and next-state check, then `signoff run signoff/mpce_a1.toml` (`eco/a1_eco.mk`) |
| `make window-check` | the router's own check over the merged windows of the buffer ECO, a diagnostic ahead of sign-off (`flow/a1_window_check.tcl`) |
| `make cts-repair` | the repair after the clock tree, restarted from the saved tree (`4_1_cts_built.odb`) |
| `make early` | `signoff run --early` on `3_place.odb` |
| `make floorplan-check` | `tests/floorplan/check_floorplan.tcl` on the placed design |
| `make layout-check` | the same script on `6_final.odb` |
| `make next-state` | `tests/timing/next_state.tcl`: setup slack into the write-back registers against the 200 ps reserve, SS, extracted |
| `make scan-sim` | `tests/scan/run.sh`: traces the eight chains in `6_final.v` and shifts patterns through them (Verilator) |
| `make port-load` | `tests/port_load/run.sh`: timer macro port load in the workload run |
| `make signoff` | all of the above on the final layout, then the full `signoff run` of A0 and `make a1-signoff` |
| `make picture`, `make picture-final` | `build/flow/3_place.png`, `build/flow/6_final.png`: SRAMs, flops by unit, clock cells and spare islands |

`build/` is a link to a folder under `/var/cache` on the development machine
and an ordinary folder in a clean checkout. Stages rebuild when their inputs'
content changes: `flow/restamp.sh`, which every `make` runs first, keeps the
SHA-1 and date of each tracked file under `rtl/`, `constraints/` and `flow/`
in `build/stamps`, and gives a file whose content is unchanged its kept date
back, so a new checkout beside a kept build folder redoes only the stages
whose inputs differ. It was tried on a touched file (date restored) and an
edited one (date kept, stamp renewed). `NUM_CORES` is pinned at 8, 12 for
detailed routing, and `OR_SEED` at 1, so runs repeat.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mpce.sv` is the top |
| `tb/` | the self-checking testbench, its reference model, and the checker bound into `cmd_pipe` and `timer_wheel` |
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
The open items:

- Layout of this RTL: run q11 (`runs/q11.rst`) rebuilt it from synthesis
  and had not reached sign-off when this commit was made. Global routing
  ended with 0 overflow and detailed routing with 0 violations (3 h 31 min).
  The timing ECO's threshold swaps and its new clock-gate swap took setup
  at SS from -64.7 ps to -12.6 ps on the flow's parasitics (q10: to
  +17.8 ps), left on the enables of two clock gates that are already SLVT;
  their registers' clock reaches them about 190 ps before the launching
  registers' clock does, and the enable cones of this netlist are deeper.
  Sign-off read q10's setup 14 ps worse than the flow, so A0 of q11 is
  expected to miss setup. Hold at FF was -4.4 ps on 7 endpoints after the
  swaps, before the buffer ECO. Utilization after repair on the global
  routes is 53.14% against the band of 52% +/- 1 (q10: 52.92%): the
  vector's netlist has 66.3 um2 more cell area, and the tree's repair of
  the same enables resized 1,274 cells and added 138 buffers (437 and 54
  in q10). The buffer ECO that follows then stopped: in window group 3
  both routing passes ended on one M2 short between the group's net
  `_019321_` and a held net (`runs/q11.rst`), so q11 has no final layout
  and was not signed off. The q10 layout stays the one described here.
- `rtl`: no longer open. The check passed on the q10 netlist with the
  vector RTL (`runs/q11/rtl_probe.txt`) after seven attempts on the array
  had run out of memory or time; the pending row is removed. It has not
  yet run on a layout built from this RTL.
- Revision A1 on the q10 eco layout: setup at SS -149.0 ps on 10
  endpoints and next-state slack -134.8 ps. The spare gates read decision
  terms that reach their flops with about 66 ps to spare and add six
  levels (about 194 ps); the 200 ps reserve stands on `wb_data`, not on
  those terms (`runs/q8.rst`). Moving the rule behind the decision
  registers (an uncommitted trial) passed the A1 bench but estimated
  -179.7 ps at SS after placement (`runs/q9.rst`). Closing it needs
  reserve on the decision terms in A0, which a metal-only revision cannot
  add. The frozen check counts 65 new VIA12s on spare pins as M1 changes
  (a tool row, tried again with signoff 1.6d; the layer comparison
  passes). Routing, equivalence, LVS, DRC, hold, IR drop and gate
  simulation pass.
- Release runs (`signoff run --release`) on the q10 layouts, each process
  held to 20 GB of address space: `mpce` ended in SIGNOFF FAIL with 28
  checks passed, mutants included, and only `rtl` failed (ERROR, the tool
  row); `mpce_a1` in SIGNOFF FAIL with 27 passed and `rtl`, `frozen` (the
  tool row) and `slack` (the A1 setup miss) failed (`runs/q10/release_a0.txt`,
  `runs/q10/release_a1.txt`).
- Mutants: on the vector RTL the check caught 29 of 30 and 19 of 20, and
  its proofs on the survivors, which had run out of memory before, proved
  16 and 95 equivalent. 17 is argued unreachable without a proof, and 100
  (`fo_starved` stuck at 0, the change of the earlier 101) has no bound
  in the interface that a test could check; A1 has the same survivors
  (`runs/mutants.rst`, seventh run).
- The SRAM of bank 1 leads its registers by 48.7 ps, below the plan's 50
  to 100 ps (clock tree of run q5).
- CI: the last CI run of the project (commit 72e69ac) passed in 28.1
  minutes (1,686 s), over the 20-minute aim (30.4 minutes before it). In
  a fresh clone here, 31.5 minutes at 1119695 and 21.6 minutes at b24e38b,
  once the function side was held to 20 GB of address space (section
  Running); the flow side to placement now sets the time, and placement
  is what the spare-reach and utilization checks need.
- The OpenSTA read-back of the hand-off views in shift mode, as written,
  reports hold at -122.3 ps (FF) and -153.0 ps (SS) on
  `u_clk_rst.ctrl_rise`: OpenSTA passes no edge through a clock gate
  whose test enable is held at 1, so the generated `ctrl_clk` gets no
  source latency. With the case analysis on `scan_en` lifted the worst
  shift hold is +4.27 ps (FF), as in sign-off; `make handoff` now reads
  shift both ways and the integration notes say so (section 5.3,
  `runs/q10/handoff.txt`).
