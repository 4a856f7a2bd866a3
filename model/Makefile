# ----------------------------------------------------------------------
# Makefile : protocol model runs
# ----------------------------------------------------------------------

BUILD   ?= ../build/model
THREADS ?= 4
MODELS  := command_life decision_pipe

.PHONY: model clean

# Every model runs with A1 off and on, and each run prints one verdict.
model:
	@mkdir -p $(BUILD)
	@status=0; \
	for name in $(MODELS); do \
	  for a1 in false true; do \
	    run=$(BUILD)/$${name}_a1$$a1; \
	    rm -f $$run.log; \
	    sed 's/^\(  A1 *\): false;/\1: '$$a1';/' $$name.m > $$run.m; \
	    rumur --threads $(THREADS) --deadlock-detection stuck --output $$run.c $$run.m \
	      && cc -O2 -mcx16 -o $$run $$run.c -lpthread \
	      && $$run > $$run.log 2>&1; \
	    if grep -q "No error found" $$run.log 2>/dev/null; then \
	      echo "PASS $$name A1=$$a1 ($$(grep -o '[0-9]* states' $$run.log | tail -1))"; \
	    else \
	      echo "FAIL $$name A1=$$a1 (log $$run.log)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
