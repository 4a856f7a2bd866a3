# ----------------------------------------------------------------------
# a1.mk : revision A1 sources, bench and mutant runs
# ----------------------------------------------------------------------

# The A1 change stays a patch, so rtl/ and tb/ keep revision A0 and make
# rebuilds the frozen database. The patched copies live in build/a1.
A1_DIR     := build/a1
A1_PATCHES := eco/a1_rtl.patch eco/a1_tb.patch
A1_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv)

.PHONY: a1 a1-bench a1-mutants a1-xcheck a1-port-load

$(A1_DIR)/applied: $(A1_PATCHES) $(A1_SOURCES)
	rm -rf $(A1_DIR)
	mkdir -p $(A1_DIR)
	cp -r rtl tb $(A1_DIR)/
	for patch in $(A1_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(A1_DIR) < $$patch || exit 1; \
	done
	touch $@

a1: $(A1_DIR)/applied

a1-bench: a1
	signoff run signoff/mpce_a1.toml --only lock,design,bench --out build/signoff_a1_bench

a1-mutants: a1
	signoff run signoff/mpce_a1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_a1_mutants

# The own function checks of A0 on the patched copy, each under an A1 item
# name in signoff/pending.
a1-xcheck: a1
	tests/run_check.sh $(A1_DIR)/checks/xcheck.log \
	    env RTL_DIR=$(abspath $(A1_DIR))/rtl OUT_DIR=$(abspath $(A1_DIR))/xcheck XCHECK_ITEM=a1_xcheck \
	    tests/xcheck/run.sh

a1-port-load: a1
	$(MAKE) port-load CHECKS=$(A1_DIR)/checks PORT_LOAD_DESIGN=eco/mpce_a1.json PORT_LOAD_PLUSARGS=+a1 \
	    PORT_LOAD_ITEM=a1_timer_port_load

# ---- synthesis -------------------------------------------------------

# The patched RTL synthesized with the A0 flow, for sign-off's equivalence
# check of the A1 layout. Its unnamed flops get other numbers than in A0,
# so they are renamed to the A0 names that the layout keeps
# (eco/a1_names.py). The timer wheel's slot levels, one packed vector, keep
# their bit names (declared as an array, they were widened into other
# words than in A0, and eco/a1_names.py renames the words of any memory
# named after the output file).
A1_RTL := $(abspath $(A1_DIR))/rtl

.PHONY: a1-synth
a1-synth: a1
	$(ORFS) FLOW_VARIANT=a1 \
	    VERILOG_FILES="$(A1_RTL)/mpce_pkg.sv $(filter-out %/mpce_pkg.sv,$(sort $(patsubst rtl/%,$(A1_RTL)/%,$(wildcard rtl/*.sv))))" \
	    $(BUILD)/results/asap7/mpce/a1/1_2_yosys.v
	$(PYTHON_EXE) eco/a1_names.py $(RESULTS)/1_2_yosys.v $(BUILD)/results/asap7/mpce/a1/1_2_yosys.v \
	    $(BUILD)/results/asap7/mpce/a1/1_2_yosys_a0_names.v --unnamed
