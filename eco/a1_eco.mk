# ----------------------------------------------------------------------
# a1_eco.mk : metal-only A1 revision on the routed A0 database
# ----------------------------------------------------------------------

A1_RESULTS := $(BUILD)/results/asap7/mpce/a1
A1_MAP     ?= eco/a1_map.tcl
A1_CHECKS  := build/checks/a1

# The A0 database is the timing-ECO variant that sign-off judges. A1_BASE
# can name another routed A0 database, which make a1-route then takes as
# it is.
A1_BASE  ?= $(FINAL_ODB)
A1_ODB   ?= $(A1_RESULTS)/6_final.odb
# The windows' router runs with 8 threads (4 up to run q9); a run repeats
# exactly only at the same count.
A1_CORES ?= 8

.PHONY: a1-eco a1-route a1-spares a1-layers a1-signoff

# ---- ECO and finish --------------------------------------------------

# The gate edits (flow/a1_eco.tcl) split the touched nets into routing
# groups. Each group is cut out with every other net held as special
# wiring (flow/a1_window.tcl), routed in detail in up to two passes
# (flow/a1_route.tcl, flow/a1_unspace.tcl; a group that ends on markers
# against an earlier group's net is routed once more with it,
# flow/a1_widen.tcl) and copied back (flow/a1_merge.tcl) in sessions of
# their own, and the last
# merge writes the variant's 6_1_fill.odb. The stock finish steps of ORFS
# then make 6_final.odb, the netlist, SPEF and GDS.
A1_RUN = $(ORFS) FLOW_VARIANT=a1 NUM_CORES=$(A1_CORES) run MPCE_A1_MAP=$(abspath $(A1_MAP)) \
         MPCE_A1_IN=$(abspath $(A1_BASE)) MPCE_A1_OUT=$(A1_RESULTS)/6_1_fill.odb

a1-route:
	@test -f $(A1_MAP) || { echo "a1-route: no gate map $(A1_MAP)"; exit 1; }
	@test -f $(A1_BASE) || { echo "a1-route: no routed A0 database $(A1_BASE)"; exit 1; }
	mkdir -p $(A1_RESULTS)
	$(A1_RUN) RUN_SCRIPT=$(CURDIR)/flow/a1_eco.tcl RUN_LOG_NAME_STEM=6_0_a1_eco
	groups=$$(cat $(A1_RESULTS)/6_1_fill.odb.groups); \
	step() { $(A1_RUN) RUN_SCRIPT=$(CURDIR)/flow/a1_$$1.tcl RUN_LOG_NAME_STEM=6_0_a1_$$1$$2_$$group \
	    MPCE_A1_GROUP=$$group; }; \
	for group in $$(seq 0 $$((groups - 1))); do \
	  step window && step route || exit 1; \
	  if ! step unspace; then \
	    step widen && step window _widened && step route _widened && step unspace _widened || exit 1; \
	  fi; \
	  step merge || exit 1; \
	done
	$(MAKE) a1-spares A1_ODB=$(A1_RESULTS)/6_1_fill.odb

a1-eco: eco
	$(MAKE) a1-route
	cp $(ECO_RESULTS)/6_final.sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(A1_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=a1 do-6_report do-gds

# ---- checks ----------------------------------------------------------

a1-spares:
	tests/run_check.sh $(A1_CHECKS)/spares.log \
	    env MPCE_A0_ODB=$(abspath $(A1_BASE)) MPCE_A1_ODB=$(A1_ODB) \
	    openroad -no_splash -no_init -exit -threads 4 eco/spare_count.tcl

a1-layers:
	tests/run_check.sh $(A1_CHECKS)/layers.log \
	    $(PYTHON_EXE) eco/layer_compare.py $(ECO_RESULTS)/6_final.gds $(A1_RESULTS)/6_final.gds

# ---- sign-off of A1 ---------------------------------------------------

# The A1 synthesis (for the equivalence check), the ECO on the A0 layout,
# the project's own checks on it, and the sign-off run of mpce_a1.toml.
# The own checks are those of make signoff on A0, each under an A1 item
# name, with two exceptions. The layout check is not run, because the
# frozen check of mpce_a1.toml holds A0's cells, placement and outline
# (cells added, removed and moved all 0), so its area, flavour and reach
# figures are A0's; the spare count stands in for what A1 uses. The layer
# comparison is A1's own.
a1-signoff: a1-synth a1-eco
	$(MAKE) a1-spares a1-layers a1-xcheck a1-port-load
	$(MAKE) sram-lead FINAL_ODB=$(A1_ODB) CHECKS=$(A1_CHECKS) NEXT_STATE_ITEM=a1_next_state_slack \
	    SRAM_LEAD_ITEM=a1_sram_lead
	$(MAKE) scan-sim SCAN_NETLIST=$(A1_RESULTS)/6_final.v CHECKS=$(A1_CHECKS) SCAN_ITEM_PREFIX=a1_
	signoff run signoff/mpce_a1.toml -j 8 --out build/signoff/mpce_a1
