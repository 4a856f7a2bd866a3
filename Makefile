# ----------------------------------------------------------------------
# Makefile : mpce implementation flow and sign-off
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
BUILD     := $(CURDIR)/build/flow
RESULTS   := $(BUILD)/results/asap7/mpce/base

# Unchanged inputs get their earlier dates back, so that a build folder
# kept across checkouts is redone only where content changed.
RESTAMP := $(shell flow/restamp.sh $(CURDIR)/build/stamps)

# ---- flow settings ---------------------------------------------------

NUM_CORES := 8
OR_SEED   := 1

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(BUILD) \
       NUM_CORES=$(NUM_CORES) \
       OR_SEED=$(OR_SEED) \
       DONT_USE_CELLS="$(DONT_USE)"

# ---- stages ----------------------------------------------------------

.PHONY: synth floorplan place cts cts-repair grt route route-resume final eco early floorplan-check clean \
        bench mutants xcheck model ci picture picture-final layout-check next-state sram-lead scan-sim \
        port-load logic-depth signoff

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# The tree stage repairs setup. The scan chains are then re-ordered along
# the tree (flow/scan_reorder.tcl), and hold is repaired in a session of
# the fast corner alone and then of the slow corner alone
# (flow/hold_corner.tcl). The last database becomes 4_cts.odb.
cts: place
	$(ORFS) cts
	$(MAKE) $(RESULTS)/4_3_hold_slow.odb

$(RESULTS)/4_1_scan.odb: $(RESULTS)/4_1_cts.odb flow/scan_reorder.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_reorder.tcl RUN_LOG_NAME_STEM=4_1_scan \
	    MPCE_SCAN_IN=4_1_cts.odb MPCE_SCAN_OUT=4_1_scan.odb

$(RESULTS)/4_2_hold_fast.odb: $(RESULTS)/4_1_scan.odb flow/hold_corner.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_corner.tcl \
	    RUN_LOG_NAME_STEM=4_2_hold_fast MPCE_HOLD_CORNER=fast \
	    MPCE_HOLD_IN=4_1_scan.odb MPCE_HOLD_OUT=4_2_hold_fast.odb

$(RESULTS)/4_3_hold_slow.odb: $(RESULTS)/4_2_hold_fast.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_corner.tcl \
	    RUN_LOG_NAME_STEM=4_3_hold_slow MPCE_HOLD_CORNER=slow \
	    MPCE_HOLD_IN=4_2_hold_fast.odb MPCE_HOLD_OUT=4_3_hold_slow.odb
	cp $(RESULTS)/4_3_hold_slow.odb $(RESULTS)/4_cts.odb

# Restarts the clock-tree stage's repair from the saved tree.
cts-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_resume.tcl
	$(MAKE) $(RESULTS)/4_3_hold_slow.odb

# Timing is repaired on the global routes (flow/eco.tcl without its
# routing), one corner a session: setup, slew and hold at SS, then hold
# at FF. The detailed router then routes the repaired netlist once.
GRT_REPAIR := $(RESULTS)/5_1_grt_repair.odb

grt: cts
	$(ORFS) grt
	$(MAKE) $(GRT_REPAIR)

$(GRT_REPAIR): $(RESULTS)/5_1_grt.odb flow/eco.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_1_repair_slow \
	    MPCE_ECO_CORNER=slow MPCE_ECO_IN=$(RESULTS)/5_1_grt.odb \
	    MPCE_ECO_OUT=$(RESULTS)/5_1_repair_slow.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_1_repair_fast \
	    MPCE_ECO_CORNER=fast MPCE_ECO_IN=$(RESULTS)/5_1_repair_slow.odb \
	    MPCE_ECO_OUT=$@

# Detailed routing runs in chunks, each a database (flow/detail_route.tcl).
# The first runs the schedule from iteration 0 to 16, the last before the
# schedule's next full tear-up (iteration 17). A later chunk starts with an
# incremental pass over the whole block that takes about as long as
# iteration 0 (run q4), so the first chunk runs all the repair iterations
# that it can; make route-resume adds a chunk. The router's memory (about
# 40 GB) hardly grows with its threads, so it gets 12.
ROUTE_CORES         := 12
ROUTE_END_ITERATION := 16
ROUTE_CHUNK  = $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl
ROUTE_VIOLATIONS = flow/route_violations.sh $(BUILD)/logs/asap7/mpce/base

$(RESULTS)/5_2_route_c1.odb: $(GRT_REPAIR) flow/detail_route.tcl
	$(ROUTE_CHUNK) RUN_LOG_NAME_STEM=5_2_route_c1 MPCE_ROUTE_STEM=5_2_route_c1 \
	    MPCE_ROUTE_IN=5_1_grt_repair.odb MPCE_ROUTE_OUT=5_2_route_c1.odb \
	    MPCE_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)

route: grt $(RESULTS)/5_2_route_c1.odb
	cmp -s $(RESULTS)/5_2_route_c1.odb $(RESULTS)/5_2_route.odb || \
	    cp $(RESULTS)/5_2_route_c1.odb $(RESULTS)/5_2_route.odb
	$(ORFS) route
	@echo "route: $$($(ROUTE_VIOLATIONS) 5_2_route_c1) router violations left"

# One more repair chunk on the saved routed database.
route-resume:
	$(ROUTE_CHUNK) RUN_LOG_NAME_STEM=5_2_route_resume MPCE_ROUTE_STEM=5_2_route_resume \
	    MPCE_ROUTE_IN=5_2_route.odb MPCE_ROUTE_OUT=5_2_route.odb \
	    MPCE_ROUTE_END_ITERATION=16
	$(ORFS) route

final: route
	$(ORFS) finish

# Timing ECO on the routed database, in one of two forms, each finished
# to GDS as the flow variant eco, the layout that sign-off judges.
#
# vt (the default): threshold swaps in place on extracted parasitics
# (flow/eco_vt.tcl), faster for setup at SS, then slower for hold at FF,
# and the hold swaps checked at SS again. Nothing moves and every wire is
# kept, so the block is not routed again.
#
# full: setup and hold at SS, then hold at FF with detailed routing of the
# changed nets and fill, each corner in a session of its own
# (flow/eco.tcl). Its routing starts with an incremental pass over the
# whole block that takes about as long as iteration 0 (run q4).
ECO_RESULTS := $(BUILD)/results/asap7/mpce/eco
ECO_MODE    := vt

# The full ECO's routing runs the repair iterations up to this one.
ECO_END_ITERATION := 10

eco: route
	$(MAKE) $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/5_2_route.spef: $(RESULTS)/5_route.odb flow/extract.tcl
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=7_0_extract \
	    MPCE_EXTRACT_IN=$(RESULTS)/5_2_route.odb MPCE_EXTRACT_OUT=$@

ifeq ($(ECO_MODE),vt)
# Sign-off read the routed database of run q5 17 ps worse in setup at SS
# than the flow's parasitics, and found slew over its 320 ps limit that the
# flow did not (flow/eco_vt.tcl).
ECO_SETUP_MARGIN := 20
ECO_SLEW_LIMIT   := 280

ECO_VT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl \
	    MPCE_ECO_SPEF=$(ECO_RESULTS)/5_2_route.spef MPCE_ECO_SWAPS=$(ECO_RESULTS)/hold_swaps.txt \
	    MPCE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) MPCE_ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT)

# Nets on a marker that detailed routing left (the last chunk's report,
# make route or make route-resume) are routed again in the first round.
# Misses that need a cell (long nets over the slew limit, clock-gate
# enables that the swaps left short of setup, scan hops short of hold,
# clock leaves whose driver sits away from its registers) are
# then mended by flow/eco_fix.tcl on the parasitics of the swapped
# database, and the nets that it touches are routed in windows with every
# other net held, as for revision A1 (flow/a1_window.tcl).
ECO_FIX_HOLD_MARGIN := 3
ECO_FIX_SLEW_LIMIT  := 280
ECO_FIX_SLEW_TAKE   := 200
ECO_FIX_CLOCK_LIMIT := 55
# A slew buffer takes loads within 60 um along each axis. The clock-gate
# delay cells' trial is held 15 ps above the hold margin at their
# registers, what run q11's trial read short of sign-off.
ECO_FIX_SLEW_SPAN       := 60
ECO_FIX_SKEW_HOLD_EXTRA := 15
# A clock leaf over the limit with more than 24 registers (the tree's
# clusters hold up to 30) is split in two; a smaller one's driver is moved.
ECO_FIX_CLOCK_SPLIT     := 24
# A port register's clock is held 10 ps inside sign-off's 50 ps from the
# registers' mean (the second round's port step).
ECO_FIX_PORT_LIMIT      := 40
# The rounds move a port register's clock only to a leaf of up to 29
# registers, below the tree's cluster size of 30; the port pass
# (eco-port) allows 30.
ECO_FIX_PORT_LOADS      := 29
# An SRAM that leads its registers by less than 50 ps may take its clock
# buffer's input from a tree node within 30 um of the buffer (the lead
# step; a longer branch would load the node's other clocks).
ECO_FIX_LEAD_REACH      := 30

ECO_FIX_IN   := $(ECO_RESULTS)/7_3_eco_vt_check.odb
ECO_FIX_SPEF := $(ECO_RESULTS)/7_3_eco_vt_check.spef
ECO_FIX_LIST := $(ECO_RESULTS)/fixes.txt
ECO_FIX = $(ORFS) FLOW_VARIANT=eco run MPCE_FIX_IN=$(ECO_FIX_IN) \
	    MPCE_FIX_SPEF=$(ECO_FIX_SPEF) MPCE_FIX_LIST=$(ECO_FIX_LIST) \
	    MPCE_FIX_HOLD_MARGIN=$(ECO_FIX_HOLD_MARGIN) MPCE_FIX_SLEW_LIMIT=$(ECO_FIX_SLEW_LIMIT) \
	    MPCE_FIX_SLEW_TAKE=$(ECO_FIX_SLEW_TAKE) MPCE_FIX_CLOCK_LIMIT=$(ECO_FIX_CLOCK_LIMIT) \
	    MPCE_FIX_SETUP_MARGIN=$(ECO_SETUP_MARGIN) MPCE_FIX_SLEW_SPAN=$(ECO_FIX_SLEW_SPAN) \
	    MPCE_FIX_SKEW_HOLD_EXTRA=$(ECO_FIX_SKEW_HOLD_EXTRA) MPCE_FIX_CLOCK_SPLIT=$(ECO_FIX_CLOCK_SPLIT) \
	    MPCE_FIX_PORT_LIMIT=$(ECO_FIX_PORT_LIMIT) MPCE_FIX_PORT_LOADS=$(ECO_FIX_PORT_LOADS) \
	    MPCE_FIX_LEAD_REACH=$(ECO_FIX_LEAD_REACH) \
	    MPCE_A1_OUT=$(ECO_RESULTS)/5_route.odb
ECO_FIX_SCRIPTS := flow/eco_fix.tcl flow/eco_groups.tcl flow/a1_window.tcl flow/a1_route.tcl flow/a1_unspace.tcl flow/a1_widen.tcl \
	    flow/a1_merge.tcl flow/a1_wires.tcl

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_2_route.spef flow/eco_vt.tcl $(ECO_FIX_SCRIPTS)
	$(ECO_VT) RUN_LOG_NAME_STEM=7_1_eco_vt_setup MPCE_ECO_STEP=setup \
	    MPCE_ECO_IN=$(RESULTS)/5_route.odb MPCE_ECO_OUT=$(ECO_RESULTS)/7_1_eco_vt_setup.odb
	$(ECO_VT) RUN_LOG_NAME_STEM=7_2_eco_vt_hold MPCE_ECO_STEP=hold \
	    MPCE_ECO_IN=$(ECO_RESULTS)/7_1_eco_vt_setup.odb MPCE_ECO_OUT=$(ECO_RESULTS)/7_2_eco_vt_hold.odb
	$(ECO_VT) RUN_LOG_NAME_STEM=7_3_eco_vt_check MPCE_ECO_STEP=check \
	    MPCE_ECO_IN=$(ECO_RESULTS)/7_2_eco_vt_hold.odb MPCE_ECO_OUT=$(ECO_RESULTS)/7_3_eco_vt_check.odb
	$(MAKE) eco-fix

.PHONY: eco-fix
eco-fix:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=7_4_extract \
	    MPCE_EXTRACT_IN=$(ECO_RESULTS)/7_3_eco_vt_check.odb MPCE_EXTRACT_OUT=$(ECO_RESULTS)/7_3_eco_vt_check.spef
	rm -f $(ECO_RESULTS)/fixes.txt
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=7_5_fix_marker MPCE_FIX_STEP=marker \
	    MPCE_FIX_MARKERS=$$(ls -t $(BUILD)/reports/asap7/mpce/base/5_2_route_*_drc.rpt | head -1)
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=7_5_fix_slew MPCE_FIX_STEP=slew
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=7_5_fix_setup MPCE_FIX_STEP=setup
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=7_5_fix_hold MPCE_FIX_STEP=hold
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=7_5_fix_clock MPCE_FIX_STEP=clock
	$(MAKE) eco-fix-edit
	$(MAKE) eco-again
	$(MAKE) eco-port
	$(MAKE) eco-vt-final

# A second round on the finished layout of the first. The first round's
# find steps read the database before its own buffers, moves and split
# clock leaves, so the paths that those change are timed only after it:
# on run q13, the hold misses at FF were all on paths between the two
# halves of a split leaf or on leaves that share its input net, 18 of 23
# of them at functional inputs. This round extracts the finished layout,
# swaps thresholds for hold at FF and takes back at SS what setup cannot
# spare (flow/eco_vt.tcl), then finds slew, clock-gate enable and hold
# misses again, hold at functional inputs too where setup at SS leaves
# room for the buffer (the reserve step), and each SRAM's clock lead on
# its registers on the routed tree (the lead step; the tree step could
# aim it only on placement estimates). The clock step is not run
# again: a leaf moved or split after the hold step is what left q13's
# misses. With no fix found, the swapped database is finished as it is.
.PHONY: eco-again
eco-again:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=8_1_extract \
	    MPCE_EXTRACT_IN=$(ECO_RESULTS)/6_final.odb MPCE_EXTRACT_OUT=$(ECO_RESULTS)/8_1_extract.spef
	$(ECO_VT) RUN_LOG_NAME_STEM=8_2_eco_vt_hold MPCE_ECO_STEP=hold \
	    MPCE_ECO_SPEF=$(ECO_RESULTS)/8_1_extract.spef MPCE_ECO_SWAPS=$(ECO_RESULTS)/hold_swaps_again.txt \
	    MPCE_ECO_IN=$(ECO_RESULTS)/6_final.odb MPCE_ECO_OUT=$(ECO_RESULTS)/8_2_eco_vt_hold.odb
	$(ECO_VT) RUN_LOG_NAME_STEM=8_3_eco_vt_check MPCE_ECO_STEP=check \
	    MPCE_ECO_SPEF=$(ECO_RESULTS)/8_1_extract.spef MPCE_ECO_SWAPS=$(ECO_RESULTS)/hold_swaps_again.txt \
	    MPCE_ECO_IN=$(ECO_RESULTS)/8_2_eco_vt_hold.odb MPCE_ECO_OUT=$(ECO_RESULTS)/8_3_eco_vt_check.odb
	rm -f $(ECO_RESULTS)/fixes_again.txt
	$(MAKE) eco-again-find eco-again-edit ECO_FIX_ROUND=8 ECO_FIX_IN=$(ECO_RESULTS)/8_3_eco_vt_check.odb \
	    ECO_FIX_SPEF=$(ECO_RESULTS)/8_1_extract.spef ECO_FIX_LIST=$(ECO_RESULTS)/fixes_again.txt

.PHONY: eco-again-find
eco-again-find:
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=8_4_fix_slew MPCE_FIX_STEP=slew
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=8_4_fix_setup MPCE_FIX_STEP=setup
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=8_4_fix_lead MPCE_FIX_STEP=lead
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=8_4_fix_port MPCE_FIX_STEP=port
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=8_4_fix_hold MPCE_FIX_STEP=hold \
	    MPCE_FIX_HOLD_DATA=1
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=8_4_fix_reserve MPCE_FIX_STEP=reserve

.PHONY: eco-again-edit
eco-again-edit:
	if [ -s $(ECO_FIX_LIST) ]; then \
	  $(MAKE) eco-fix-edit; \
	else \
	  cp $(ECO_FIX_IN) $(ECO_RESULTS)/5_route.odb && \
	  cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ORFS) FLOW_VARIANT=eco do-finish do-gds; \
	fi

# A port pass on the finished layout of the second round. On run q15 the
# second round's port step found no leaf within 30 um of
# u_ret_out.ret_credit with fewer than 30 registers, every one near it
# being a full cluster of the tree, and sign-off read that register's clock
# 59.5 ps from the registers' mean at SS (limit 50). The pass extracts the
# finished layout, runs the port step with leaves of up to 30 registers,
# then the hold step (a moved clock launches earlier, and the step gives
# the paths it launches their buffers or strikes the move) and the reserve
# step, and routes the changes as the rounds do. With no fix found, the
# layout stays as it is.
.PHONY: eco-port
eco-port:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=9_1_extract \
	    MPCE_EXTRACT_IN=$(ECO_RESULTS)/6_final.odb MPCE_EXTRACT_OUT=$(ECO_RESULTS)/9_1_extract.spef
	rm -f $(ECO_RESULTS)/fixes_port.txt
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/9_0_port_in.odb
	$(MAKE) eco-port-find ECO_FIX_ROUND=9 ECO_FIX_PORT_LOADS=30 ECO_FIX_IN=$(ECO_RESULTS)/9_0_port_in.odb \
	    ECO_FIX_SPEF=$(ECO_RESULTS)/9_1_extract.spef ECO_FIX_LIST=$(ECO_RESULTS)/fixes_port.txt
	if [ -s $(ECO_RESULTS)/fixes_port.txt ]; then \
	  $(MAKE) eco-fix-edit ECO_FIX_ROUND=9 ECO_FIX_PORT_LOADS=30 ECO_FIX_IN=$(ECO_RESULTS)/9_0_port_in.odb \
	      ECO_FIX_SPEF=$(ECO_RESULTS)/9_1_extract.spef ECO_FIX_LIST=$(ECO_RESULTS)/fixes_port.txt; \
	fi

.PHONY: eco-port-find
eco-port-find:
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=9_4_fix_port MPCE_FIX_STEP=port
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=9_4_fix_hold MPCE_FIX_STEP=hold \
	    MPCE_FIX_HOLD_DATA=1
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=9_4_fix_reserve MPCE_FIX_STEP=reserve

# Threshold swaps on the finished layout of the rounds and the port pass.
# The rounds mend setup only at clock-gate enables, and their buffers,
# moved leaves and routing also move data paths: on run q16 the second
# round's check read setup at SS of -6.0 ps (flow figure) into
# u_cmd_pipe.issued[11], a data path that its setup step leaves alone.
# This pass extracts the finished layout and runs the three steps of the
# first swaps on it (setup at SS, hold at FF, the hold swaps checked at
# SS), then finishes the swapped database. Swaps keep every wire.
.PHONY: eco-vt-final
eco-vt-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=10_1_extract \
	    MPCE_EXTRACT_IN=$(ECO_RESULTS)/6_final.odb MPCE_EXTRACT_OUT=$(ECO_RESULTS)/10_1_extract.spef
	$(ECO_VT) RUN_LOG_NAME_STEM=10_2_eco_vt_setup MPCE_ECO_STEP=setup \
	    MPCE_ECO_SPEF=$(ECO_RESULTS)/10_1_extract.spef MPCE_ECO_SWAPS=$(ECO_RESULTS)/hold_swaps_final.txt \
	    MPCE_ECO_IN=$(ECO_RESULTS)/6_final.odb MPCE_ECO_OUT=$(ECO_RESULTS)/10_2_eco_vt_setup.odb
	$(ECO_VT) RUN_LOG_NAME_STEM=10_3_eco_vt_hold MPCE_ECO_STEP=hold \
	    MPCE_ECO_SPEF=$(ECO_RESULTS)/10_1_extract.spef MPCE_ECO_SWAPS=$(ECO_RESULTS)/hold_swaps_final.txt \
	    MPCE_ECO_IN=$(ECO_RESULTS)/10_2_eco_vt_setup.odb MPCE_ECO_OUT=$(ECO_RESULTS)/10_3_eco_vt_hold.odb
	$(ECO_VT) RUN_LOG_NAME_STEM=10_4_eco_vt_check MPCE_ECO_STEP=check \
	    MPCE_ECO_SPEF=$(ECO_RESULTS)/10_1_extract.spef MPCE_ECO_SWAPS=$(ECO_RESULTS)/hold_swaps_final.txt \
	    MPCE_ECO_IN=$(ECO_RESULTS)/10_3_eco_vt_hold.odb MPCE_ECO_OUT=$(ECO_RESULTS)/10_4_eco_vt_check.odb
	cp $(ECO_RESULTS)/10_4_eco_vt_check.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds

# The find steps leave their list in fixes.txt, so a change to the edit
# step or the routing alone runs again from here with make eco-fix-edit.
.PHONY: eco-fix-edit
eco-fix-edit:
	$(ECO_FIX) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=$(ECO_FIX_ROUND)_6_fix_edit MPCE_FIX_STEP=edit
	$(MAKE) eco-fix-route

# The routing groups run in turn, each on the merge of those before it, so
# a stopped run goes on with make eco-fix-route ECO_FIX_FIRST_GROUP=N. A
# group whose last pass ends on markers against a net of an earlier group
# is routed once more with that net (flow/a1_widen.tcl).
ECO_FIX_FIRST_GROUP := 0
# Log names of the first round start with 7, of the second with 8.
ECO_FIX_ROUND := 7
# The window router's threads. The ECO runs alone on the machine, so it
# takes 12 of the 15 cores; the A1 ECO keeps A1_CORES (eco/a1_eco.mk).
ECO_FIX_CORES := 12

.PHONY: eco-fix-route
eco-fix-route:
	groups=$$(cat $(ECO_RESULTS)/5_route.odb.groups); \
	step() { $(ECO_FIX) NUM_CORES=$(ECO_FIX_CORES) RUN_SCRIPT=$(CURDIR)/flow/a1_$$1.tcl \
	    RUN_LOG_NAME_STEM=$(ECO_FIX_ROUND)_7_fix_$$1$$2_$$group MPCE_A1_GROUP=$$group; }; \
	for group in $$(seq $(ECO_FIX_FIRST_GROUP) $$((groups - 1))); do \
	  step window && step route || exit 1; \
	  if ! step unspace; then \
	    step widen && step window _widened && step route _widened && step unspace _widened || exit 1; \
	  fi; \
	  step merge || exit 1; \
	done
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
else
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_2_route.spef flow/eco.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_1_eco_slow \
	    MPCE_ECO_CORNER=slow MPCE_ECO_IN=$(RESULTS)/5_2_route.odb MPCE_ECO_SPEF=$(ECO_RESULTS)/5_2_route.spef \
	    MPCE_ECO_OUT=$(ECO_RESULTS)/7_1_eco_slow.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_2_eco_fast \
	    MPCE_ECO_CORNER=fast MPCE_ECO_IN=$(ECO_RESULTS)/7_1_eco_slow.odb MPCE_ECO_SPEF=$(ECO_RESULTS)/5_2_route.spef \
	    MPCE_ECO_OUT=$(ECO_RESULTS)/5_route.odb MPCE_ECO_ROUTE=1 MPCE_ECO_END_ITERATION=$(ECO_END_ITERATION)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
endif

# The router's own check of the merged windows of the buffer ECO, run by
# hand ahead of sign-off: a diagnostic of the flow (flow/a1_window_check.tcl).
.PHONY: window-check
window-check:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/a1_window_check.tcl \
	    RUN_LOG_NAME_STEM=7_8_window_check MPCE_A1_OUT=$(ECO_RESULTS)/5_route.odb

# ---- checks ----------------------------------------------------------

early: place
	signoff run signoff/mpce.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

floorplan-check: place
	openroad -no_splash -no_init -exit -threads 4 \
	    -metrics $(BUILD)/floorplan_check.json \
	    tests/floorplan/check_floorplan.tcl \
	    2>&1 | tee $(BUILD)/floorplan_check.log
	@grep -q "^FLOORPLAN CHECK PASS" $(BUILD)/floorplan_check.log

# Layout picture of the placed design, for runs/ and the README: SRAMs
# grey, flops coloured by unit, gates dark grey, clock tree and clock
# gates cyan, spare islands white.
picture: place
	MPCE_ODB=$(RESULTS)/3_place.odb MPCE_MAP=$(BUILD)/3_place.map \
	    openroad -no_init -no_splash -exit flow/layout_map.tcl
	$(PYTHON_EXE) flow/layout_png.py $(BUILD)/3_place.map $(BUILD)/3_place.png

# The same of the final layout.
picture-final: eco
	MPCE_ODB=$(FINAL_ODB) MPCE_MAP=$(BUILD)/6_final.map \
	    openroad -no_init -no_splash -exit flow/layout_map.tcl
	$(PYTHON_EXE) flow/layout_png.py $(BUILD)/6_final.map $(BUILD)/6_final.png

# Unplaced setup slack and logic depth by register group at SS, from the
# synthesized netlist with ideal clocks and no wire load. A guide while the
# RTL changes, not a sign-off figure.
logic-depth: synth
	MPCE_NETLIST=$(RESULTS)/1_2_yosys.v sta -no_splash -exit tests/timing/logic_depth.tcl \
	    2>&1 | grep -v '^Warning' | tee $(BUILD)/logic_depth.txt

# ---- verification ----------------------------------------------------

bench:
	signoff run signoff/mpce.toml --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run signoff/mpce.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_mutants

XCHECK_ITEM ?= xcheck

xcheck:
	tests/run_check.sh $(CHECKS)/xcheck.log env XCHECK_ITEM=$(XCHECK_ITEM) tests/xcheck/run.sh

# Protocol models run outside CI: together they take about five minutes.
model:
	$(MAKE) -C model model

# ---- sign-off --------------------------------------------------------

# The own checks run first, each through tests/run_check.sh, which lets a
# miss through only while it is listed in signoff/pending. The sign-off
# command then judges everything else; SIGNOFF OPEN (misses all pending)
# exits 0 and SIGNOFF FAIL stops the target.
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
CHECKS    := build/checks

layout-check: eco
	tests/run_check.sh $(CHECKS)/layout.log \
	    env MPCE_PLACED=$(FINAL_ODB) openroad -no_splash -no_init -exit -threads 4 \
	    tests/floorplan/check_floorplan.tcl

NEXT_STATE_ITEM ?= next_state_slack

next-state: eco
	tests/run_check.sh $(CHECKS)/next_state.log \
	    env MPCE_ODB=$(FINAL_ODB) MPCE_CHECK_DIR=$(CHECKS) MPCE_NEXT_STATE_ITEM=$(NEXT_STATE_ITEM) \
	    openroad -no_splash -no_init -exit -threads 4 tests/timing/next_state.tcl

# Each SRAM's clock lead on its registers at SS on the final layout, on
# the parasitics that next-state extracted (tests/timing/sram_lead.tcl).
SRAM_LEAD_ITEM ?= sram_lead

sram-lead: next-state
	tests/run_check.sh $(CHECKS)/sram_lead.log \
	    env MPCE_ODB=$(FINAL_ODB) MPCE_SPEF=$(CHECKS)/next_state.spef MPCE_SRAM_LEAD_ITEM=$(SRAM_LEAD_ITEM) \
	    openroad -no_splash -no_init -exit -threads 4 tests/timing/sram_lead.tcl

SCAN_NETLIST     ?= $(ECO_RESULTS)/6_final.v
SCAN_ITEM_PREFIX ?=

scan-sim: eco
	tests/run_check.sh $(CHECKS)/scan_sim.log \
	    env MPCE_NETLIST=$(SCAN_NETLIST) MPCE_CHECK_DIR=$(CURDIR)/$(CHECKS)/scan_sim \
	    SCAN_ITEM_PREFIX=$(SCAN_ITEM_PREFIX) tests/scan/run.sh

PORT_LOAD_DESIGN   ?= design.json
PORT_LOAD_PLUSARGS ?=
PORT_LOAD_ITEM     ?= timer_port_load

port-load:
	tests/run_check.sh $(CHECKS)/port_load.log \
	    env MPCE_CHECK_DIR=$(CURDIR)/$(CHECKS)/port_load MPCE_DESIGN=$(PORT_LOAD_DESIGN) \
	    PORT_LOAD_PLUSARGS="$(PORT_LOAD_PLUSARGS)" PORT_LOAD_ITEM=$(PORT_LOAD_ITEM) tests/port_load/run.sh

# Revision A0 is judged first, then A1 is built on it and judged (eco/a1_eco.mk,
# a1-signoff); the target fails if either verdict is not a pass.
signoff: xcheck layout-check next-state sram-lead scan-sim port-load
	status=0; \
	signoff run signoff/mpce.toml -j 8 --out build/signoff/mpce || status=1; \
	$(MAKE) a1-signoff || status=1; \
	exit $$status

# ---- continuous integration -------------------------------------------

# The function checks (the A1 bench, the four-state check, then the A0
# bench, coverage and mutants) and the flow to placement share no file, so
# they run side by side, each in a make of its own to keep the flow's
# stages serial. Placement uses under two cores on average. The function
# checks' output is held in build/ci_function.log and printed once both are
# done, and the target fails if either failed.
#
# The function side is held to CI_FUNCTION_VMEM_KB of address space. Up
# to commit 1119695 the mutant check's two proofs on its survivors grew
# until memory ran out or their 15-minute time-out (21 and 41 GB at commit
# a68fea5), because they read the timer wheel's slot levels as a memory;
# unheld, global placement beside them took 785 s, 513 s of it in the
# kernel, and CI 31.5 minutes. With the slot levels one vector (commit
# f5e9d3a) the whole mutant step peaked at 1.4 GB and proved two survivors
# equivalent (runs/mutants.rst, seventh run); the limit stays as a guard.
CI_FUNCTION_LOG     := build/ci_function.log
CI_FUNCTION_VMEM_KB := 20971520

ci:
	mkdir -p build
	{ ulimit -v $(CI_FUNCTION_VMEM_KB) && $(MAKE) a1-bench && $(MAKE) a1-xcheck && $(MAKE) xcheck && $(MAKE) mutants; } \
	    > $(CI_FUNCTION_LOG) 2>&1 & function=$$!; \
	$(MAKE) early floorplan-check; layout=$$?; \
	wait $$function; function_status=$$?; \
	cat $(CI_FUNCTION_LOG); \
	echo "CI: function checks exit $$function_status, flow and layout checks exit $$layout"; \
	test $$function_status -eq 0 && test $$layout -eq 0

clean:
	rm -rf $(BUILD)

include flow/handoff.mk
include eco/a1.mk
include eco/a1_eco.mk
