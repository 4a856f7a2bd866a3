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

![Final layout of run q16: SRAMs grey, flops coloured by unit, clock gates and tree cyan, spare islands white](runs/q16/layout.png)

Run q16 (`runs/q16.rst`) lays out the RTL of 805512d, in which every
completion accepted on `xp_cpl` claims a timer operation credit and a
hand-off credit until it issues, so that timer work piled up on one timer
macro stalls the west port instead of completions already taken
(`doc/plan.rst` 3.2, `doc/interface.rst` 4.2). It ran in one build
folder from empty: synthesis to the threshold swaps at 805512d, the
buffer ECO's rounds, port pass and last threshold swaps at 59098ea and
b638432 (the first final layout), then a third round at b9a137e, which
mends two SRAM clock leads that the tree step left short, with its port
pass and last swaps (the final layout).

Revision A0 of the final layout passes the machine's sign-off: `signoff
run signoff/mpce.toml -j 7 --record` gave **SIGNOFF PASS**, 28 checks
(`runs/q16/signoff_a0.txt`), among them setup and hold in both modes at
SS, TT and FF, clocks (clock slew and port skew), electrical, `rtl`
(proved against the RTL), equivalence, LVS, DRC, routing (0 markers), IR
drop, power, gate simulation, bench (the `cplcrowd` run of the completion
claims among them), coverage and mutants. The next-state reserve is now
met, 221.9 ps against 200 ps, and all 20 SRAMs lead their registers by
53.4 to 85.6 ps. One of the project's own targets is missed and stands in
`signoff/pending`: utilization 53.2% against 52% +/- 1.

Revision A1 on the final layout (`make a1-eco`, 28 spare gates and 2
spare flops, placed together since e1141e6) is not signed off: setup
misses by 391.3 ps at SS on 12 endpoints, all into `wb_data[0]` through
the spare gates' decision chain, worse than q15's -341.9 ps; every other
timing, slew and clock check passes, and the frozen check counts 63 new
VIA12s on spare pins (the tool row). Its sign-off, `signoff run
signoff/mpce_a1.toml -j 6 --record`, gave SIGNOFF OPEN, 27 checks passed,
open on those two rows of `signoff/pending` (`runs/q16/signoff_a1.txt`);
a first run on the same layout had failed only because the pending row
of the first final layout's A1 setup miss at TT had nothing under it any
more, and that row is taken out.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. Sign-off timing is
extracted, one corner a run, and rests on the SRAM's typical-only model, so
timing, power and IR figures are estimates. The layout figures are those
of the final layout of run q16 (RTL of 805512d; its third round at
b9a137e), and A0's and A1's sign-offs and own checks ran on it, A1's ECO
at e1141e6 (`runs/q16.rst`).

| Target | Specification | A0, measured | A1, measured | Run, commit |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, OCV 5%, 30 ps setup uncertainty | 1.0 GHz, slack >= 0 | +5.7 ps (+169.4 ps at TT, +242.1 ps at FF) | -391.3 ps on 12 endpoints into `wb_data[0]` at SS (missed; +9.6 ps at TT, +231.0 ps at FF) | q16 sign-offs, b9a137e, e1141e6 |
| Next-state path reserve for A1 | >= 200 ps slack on A0; A1 reports what is left | 221.9 ps (`make next-state`; 198.5 ps on q15) | -391.3 ps (missed; -507.4 ps on the first final layout, -281.2 ps on q15) | q16 |
| Hold, SS, TT and FF | slack >= 0 | +9.9 ps at SS, +5.3 ps at TT, +2.0 ps at FF, both modes | +9.9, +5.3, +2.2 ps, both modes | q16 sign-offs |
| Slew and clock slew | 320 ps data, 60 ps clock | electrical (13 of 13) and clocks (16 of 16) pass; clock slew 54.4 ps | electrical and clocks pass | q16 sign-offs |
| Scan shift mode | 100 MHz | setup +2,898.0 ps at SS, hold as in functional mode; eight chains shift correctly in simulation of the final netlist, resets released and asserted | eight chains shift correctly in simulation of the A1 final netlist; shift-mode setup +2,898.0 ps at SS | q16 sign-offs, `make scan-sim` |
| Four-state reset check, both power-up orders | no control output unknown after reset | pass | pass, on the A1 RTL | `make xcheck`, `make a1-xcheck` on q16 |
| Port budgets west / east / AXI4-Lite | 400 / 500 / 900 ps | sign-off sdc, constrained and clocks (port skew 36.8 ps, limit 50) pass | as A0 | q16 sign-offs |
| Throughput | 500 commands and 500 completions per kcycle | 500 and 500 (`workload`) | 500 and 500; the A1 bench's runs pass (15 of 15) | q16 sign-offs |
| Completion latency without bank contention | <= 8 cycles | `cplcrowd` (1,200 completions at one a cycle, a tick's filings and deletes on one timer macro): every completion retires at 6 edges; every bench run passes `every_retire_within_8_edges` | the same, with `+a1` | `make bench`, `make a1-bench` at 65e9087 |
| Die area (locked outline) | 57,800 to 58,500 um2 | 58,383 um2 | the same outline | q16 sign-off |
| Utilization, spares included | 52% +/- 1 | 53.2% (missed) | cells of A0 | q16 layout check |
| SLVT share of cells | <= 25% | 8.0% | cells of A0 | q16 layout check |
| Placed cells | about 50,000 (an estimate, corrected to the design as built, `doc/plan.rst` 1.4) | 95,853 | 95,853 | q16 sign-off |
| SRAM clock lead on its registers (plan) | 50 to 100 ps at SS | 53.4 to 85.6 ps for all 20 (`gen_bank[8]` 73.2, `gen_bank[9]` 74.0 after the third round) | 53.4 to 85.6 ps (`a1_sram_lead`) | q16 `make sram-lead` |
| Static IR drop per rail | <= 3% (grid designed to 1.5%) | 9.8 mV, 1.40% (VSS; VDD 8.6 mV, 1.23%) | 9.8 mV, 1.40% (VSS) | q16 sign-offs `ir` |
| Power, workload at TT | (no limit) | 135.1 mW, SRAM power from the typical-only view (estimate) | 135.1 mW (estimate) | q16 sign-offs `power` |
| Spare cells | about 3% of cell area, <= 25 um reach | 2.59% of the final cells in 51 islands, farthest logic cell 23.6 um | 2,681 spare cells left (30 used of 2,711) | q16 layout check, `make a1-spares` |
| Routing | no overflow, DRC-clean | global route 0 overflow; detailed route 1 marker, mended in the buffer ECO by a buffer beside the SRAM pin; 0 routing markers at sign-off; DRC and LVS pass | 0 routing markers; DRC and LVS pass | q16 routing and sign-offs |
| Gate simulation, synthesized and final netlists | every run from random starts and ones | pass, 22 of 22 | pass, 24 of 24 | q16 sign-offs |
| RTL against the final netlist (`rtl`) | proved | pass, 6 of 6 | pass, 6 of 6, against the A1 RTL | q16 sign-offs |
| Line and branch coverage | >= 90% | 100% lines, 99.8% branches | 100% lines, 99.8% branches | q16 sign-offs |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; 16 and 95 proved equivalent, 17, 99 and 100 survive (`runs/mutants.rst`, Completion claims) | 29 of 30, 18 of 20 | q16 sign-offs |
| Revision A1 within 30 spare gates | <= 30 | | 28 gates and 2 flops; only V1 and above differ (`make a1-layers`); equivalence and LVS pass | q16 `make a1-eco`, `make a1-layers`, A1 sign-off |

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
patched copy), the Icarus four-state check on the A1 copy and on A0, the
testbench, coverage and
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
synthesis, the A1 ECO on the A0 layout, its spare count and layer
comparison, A0's own checks on A1 (four-state check on the A1 RTL, port
load, next-state, SRAM lead and the scan shift simulation of the A1 final
netlist, each under an A1 key), and `signoff run signoff/mpce_a1.toml`. A1
runs no layout check, because its sign-off's frozen check holds A0's cells,
placement and outline. It fails if either verdict is not a pass.

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | bench, coverage and mutants; coverage also runs the bench with the internal assertions of `tb/mpce_checks.sv` bound in (`[[extra_bench]]`), which sign-off allows in no other way |
| `make xcheck` | `tests/xcheck/run.sh`: no control output unknown after reset (Icarus, four-state), through `tests/run_check.sh` |
| `make model` | both Murphi models, A1 off and on (about five minutes, outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages; each saves its database under `build/flow` |
| `make grt` | global routing, then setup, slew and hold repair on the global routes, one corner a session (`flow/eco.tcl`, `5_1_grt_repair.odb`) |
| `make route` | detailed routing of the schedule's iterations 0 to 16 in one chunk (`flow/detail_route.tcl`, 12 threads); a marker that it leaves is mended in the buffer ECO: a net into an SRAM pin gets a buffer beside the pin, any other net is routed again in the windows |
| `make route-resume` | one more repair chunk on the saved routed database |
| `make eco` | the ECO on the routed database: threshold swaps in place (`flow/eco_vt.tcl`), then the buffer ECO (`flow/eco_fix.tcl`: the router's leftover markers, slew and hold buffers, clock-gate delay cells, clock leaves moved or split), its nets routed in windows, the finish to GDS, the second round on the finished layout (`make eco-again`), the port pass (`make eco-port`) and the last threshold swaps (`make eco-vt-final`) |
| `make eco-again` | the second round of the buffer ECO on the finished layout: extraction, hold swaps, then slew, enable, SRAM-lead, port-clock and hold fixes (hold at functional inputs too), routed in windows and finished; it can be run again on its own result |
| `make eco-vt-final` | threshold swaps on the finished layout of the rounds and the port pass: extraction, then setup at SS, hold at FF and the hold swaps checked at SS, as in the first swaps, and the finish to GDS; every wire is kept |
| `make eco-port` | the port pass on the finished layout: extraction, then the port step with leaves of up to 30 registers, the hold step on the paths that a moved clock launches and the reserve step, routed in windows and finished; with no fix found the layout stays as it is |
| `make eco-fix`, `make eco-fix-edit`, `make eco-fix-route ECO_FIX_FIRST_GROUP=N` | the buffer ECO alone from its find steps, from its edit step on the kept list of fixes, or its window routing resumed from group N; a window group that ends on markers against an earlier group's net is routed once more with it (`flow/a1_widen.tcl`) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs of A0 (and A1 once built), each read back (`flow/handoff.mk`) |
| `make a1`, `make a1-bench`, `make a1-mutants` | the A1 patches applied to a copy under `build/a1`, and its sign-off bench and mutant runs (`eco/a1.mk`); both A1 bench lists hold A0's ten runs with `+a1` and the A1 run |
| `make a1-xcheck`, `make a1-port-load` | the four-state check and the port-load meter on the patched copy (`eco/a1.mk`) |
| `make a1-eco`, `make a1-route`, `make a1-spares`, `make a1-layers` | the metal-only A1 ECO on the A0 layout with `eco/a1_map.tcl` (`a1-route` alone from any routed A0 database, `A1_BASE`), its spare count and its layer comparison (`eco/a1_eco.mk`) |
| `make a1-signoff` | the A1 synthesis, ECO, spare count, layer comparison, four-state check, port load, next-state, SRAM lead and scan shift simulation, then `signoff run signoff/mpce_a1.toml` (`eco/a1_eco.mk`) |
| `make window-check` | the router's own check over the merged windows of the buffer ECO, a diagnostic ahead of sign-off (`flow/a1_window_check.tcl`) |
| `make cts-repair` | the repair after the clock tree, restarted from the saved tree (`4_1_cts_built.odb`) |
| `make early` | `signoff run --early` on `3_place.odb` |
| `make floorplan-check` | `tests/floorplan/check_floorplan.tcl` on the placed design |
| `make layout-check` | the same script on `6_final.odb` |
| `make next-state` | `tests/timing/next_state.tcl`: setup slack into the write-back registers against the 200 ps reserve, SS, extracted |
| `make sram-lead` | `tests/timing/sram_lead.tcl`: each SRAM's clock lead on its registers at SS on the final layout, against the plan's 50 to 100 ps, on the SPEF that `make next-state` wrote |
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
detailed routing and the A0 buffer ECO's window routing, and `OR_SEED` at 1,
so runs repeat.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mpce.sv` is the top |
| `tb/` | the self-checking testbench, its reference model, and the checker bound into `cmd_pipe` and `timer_wheel` |
| `model/` | Murphi models of a command's messages and of the decision pipeline |
| `constraints/` | `mpce_func.sdc`, `mpce_shift.sdc` |
| `flow/` | ORFS settings and hook scripts: synthesis, macros, pins, power grid, spares, scan swap and stitching, clock tree, repair, timing ECO; `restamp.sh`; `drc_summary.py` |
| `tests/` | the four-state check, the floorplan and final layout check, the next-state and SRAM-lead timing checks, the scan shift simulation, the port-load meter and `run_check.sh` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | `plan.rst` (specification, floorplan and clocking), `interface.rst`, `design_review.rst` |
| `runs/` | the run table and run records |

## Open items

Misses that have stood through attempts of their own stand in
`signoff/pending`, with their figures and causes; a figure that the
sign-off command does not judge stands there under a key without a colon.
The open items:

- Utilization 53.2% on the final layout of q16 against 52% +/- 1 (53.1%
  on its first final layout; 53.2% on q15, q14, q13 and q11; 52.9% on
  q10): the vector's netlist has 66.3 um2 more cell area,
  and the tree step's repair of the clock-gate enables resized cells and
  added buffers. The outline is locked.
- Revision A1 on q16: setup at SS -391.3 ps on 12 endpoints on the final
  layout, with the gates placed together (e1141e6); -507.4 ps at SS and
  -76.5 ps at TT on the first final layout, each gate placed by its A0
  logic alone; q15: -341.9 ps at SS. A1's setup at SS is therefore worse
  than on q15, which the change's own rule forbids, and it stays open.
  The spare gates read decision terms that reach their flops with little
  to spare and add six levels of drive 1; on q16 the term `_119161_`
  arrives at 1,417 ps, past the 1,393 ps required at `wb_data[0]`, before
  any spare gate, and `a1_timer` drives 29.9 fF to its A0 load away from
  the chain. The 200 ps reserve stands on `wb_data`, not on those terms
  (`runs/q8.rst`); moving the rule behind the decision registers (an
  uncommitted trial) estimated -179.7 ps after placement (`runs/q9.rst`).
  Closing it needs reserve on the decision terms in A0, which a
  metal-only revision cannot add. A1's hold and data slew pass on q16.
  The frozen check counts 63 new VIA12s on spare pins as M1 changes (a
  tool row, tried again with signoff 1.6d; the layer comparison passes).
- Release 1.0 has not been made: A1 does not pass. The layout of q16 was
  built in one build folder, not by one command: synthesis to the
  threshold swaps at 805512d, the buffer ECO from its edit step and what
  follows at 59098ea and b638432 (the ECO's first edit stopped on the
  router's marker twice before that), and a third round (`make
  eco-again`, `make eco-port`, `make eco-vt-final`) at b9a137e
  (`runs/q16.rst`). A clean `make eco` at b9a137e runs the new lead step
  in its second round and has no third; it was not run.
- Scripts of the q15 layout that q16 no longer needs: none. Every ECO
  step of q15 ran again on q16.
- Hand-off views (`make handoff`) were built and read back on q13's
  layouts (`runs/q13/handoff.txt`), not on q14's, q15's or q16's;
  `doc/integration.rst` gives q13's figures.
- Mutants: on the current RTL and bench the check catches 29 of 30 and
  18 of 20 in both revisions (q16 sign-offs); its proofs proved 16 and 95
  equivalent. 17 is argued unreachable without a proof, 100
  (`fo_starved` stuck at 0) has no bound in the interface that a test
  could check, and 99 (the issue register's charge inverted in
  `timer_open`) survives because the completion claims leave it a
  difference only after a wait that the interface does not bound, an
  argument without a proof (`runs/mutants.rst`, Completion claims).
- CI: `.ci/run` in a fresh clone of commit 71220ff with an empty HOME,
  alone on the 15-core machine, passed in 17.0 minutes (1,020 s), within
  the 20-minute aim; held to 3 cores beside run q16's ECO it passed at
  4ea9882 in 24.5 minutes (1,471 s) and at eb8ebff in 22.3 minutes
  (1,339 s).
- Interface 4.2 still bounds the latency "while no reissue, cancel or
  expiry waits": an aged reissue or expiry takes the decision slot ahead
  of completions. No run exceeded 8 edges without a bank wait (the
  largest was 8, in `pressure`), and no test of that condition was made.
- The OpenSTA read-back of the hand-off views in shift mode, as written,
  reports hold at -140.4 ps (FF) and -182.5 ps (SS) on
  `u_clk_rst.ctrl_rise` on q13: OpenSTA passes no edge through a clock
  gate whose test enable is held at 1, so the generated `ctrl_clk` gets
  no source latency. With the case analysis on `scan_en` lifted the worst
  shift hold is the functional miss above (-22.93 ps at FF), as in
  sign-off; `make handoff` reads shift both ways and the integration
  notes say so (section 5.3, `runs/q13/handoff.txt`).
