# ----------------------------------------------------------------------
# handoff.mk : hand-off views of a finished revision
# ----------------------------------------------------------------------

# Revision a0 is the timing-ECO variant that sign-off judges unless
# A0_VARIANT names another, and a1 the variant of the metal ECO.
# 'make handoff' builds a0 and, once its database exists, a1.
REVISION   ?=
A0_VARIANT ?= eco
HANDOFF_VARIANT := $(if $(filter a0,$(REVISION)),$(A0_VARIANT),$(REVISION))
HANDOFF_RESULTS := $(BUILD)/results/asap7/mpce/$(HANDOFF_VARIANT)
HANDOFF_DIR     := $(CURDIR)/build/handoff/$(REVISION)
HANDOFF_ODB     := $(HANDOFF_RESULTS)/6_final.odb
A1_ODB          := $(BUILD)/results/asap7/mpce/a1/6_final.odb

# Every session runs under the flow's environment, which names the
# platform's views. OpenSTA takes openroad's place where it reads.
HANDOFF_RUN = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(BUILD) \
              FLOW_VARIANT=$(HANDOFF_VARIANT) \
              NUM_CORES=4 \
              LOG_DIR=$(HANDOFF_DIR)/logs \
              MPCE_HANDOFF_ODB=$(HANDOFF_ODB) \
              MPCE_HANDOFF_DIR=$(HANDOFF_DIR) \
              run
STA_EXE := $(shell command -v sta)

.PHONY: handoff handoff-read

ifeq ($(REVISION),)

handoff:
	$(MAKE) handoff REVISION=a0
ifneq ($(wildcard $(A1_ODB)),)
	$(MAKE) handoff REVISION=a1
else
	@echo "handoff: no database of revision a1 ($(A1_ODB)), its views are not built"
endif

else

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
                   mpce.gds mpce.lef mpce.v \
                   mpce_ss.lib mpce_tt.lib mpce_ff.lib \
                   mpce_ss.spef mpce_tt.spef mpce_ff.spef \
                   mpce_func.sdc mpce_shift.sdc)

handoff: handoff-read

# ---- copies of the flow's results -------------------------------------

$(HANDOFF_DIR)/mpce.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mpce.v: $(HANDOFF_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# ---- abstract ---------------------------------------------------------

$(HANDOFF_DIR)/mpce.lef: $(HANDOFF_ODB) flow/handoff_abstract.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract

# ---- parasitics and timing models, one corner a session ----------------

$(HANDOFF_DIR)/mpce_%.lib $(HANDOFF_DIR)/mpce_%.spef: $(HANDOFF_ODB) flow/handoff_views.tcl \
                                                      constraints/mpce_model.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_views.tcl RUN_LOG_NAME_STEM=views_$* \
	    MPCE_HANDOFF_CORNER=$* MPCE_HANDOFF_SDC=$(CURDIR)/constraints/mpce_model.sdc

# ---- mode constraints ---------------------------------------------------

$(HANDOFF_DIR)/mpce_%.sdc: constraints/mpce_%.sdc $(HANDOFF_DIR)/mpce_ss.spef flow/handoff_sdc.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	    MPCE_HANDOFF_MODE=$*

# ---- read-back ----------------------------------------------------------

# Each view is read by the tool that consumes it, and any error stops the
# target: the GDS by KLayout, the LEF and Liberty by OpenROAD around a
# one-instance top, the netlist, SPEF and SDC by OpenSTA, one corner a
# session. Shift is timed at SS and FF, as sign-off times it.
handoff-read: $(HANDOFF_VIEWS) flow/handoff_gds.py flow/handoff_read.tcl flow/handoff_sta.tcl \
              tests/cases/handoff_top.v
	mkdir -p $(HANDOFF_DIR)/logs
	python3 flow/handoff_gds.py $(HANDOFF_DIR)/mpce.gds $(HANDOFF_DIR)/mpce.lef \
	    > $(HANDOFF_DIR)/logs/read_gds.log
	cat $(HANDOFF_DIR)/logs/read_gds.log
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_read.tcl RUN_LOG_NAME_STEM=read_lef_lib
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sta.tcl RUN_LOG_NAME_STEM=read_sta_func_ss \
	    OPENROAD_EXE=$(STA_EXE) MPCE_HANDOFF_MODE=func MPCE_HANDOFF_CORNER=ss
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sta.tcl RUN_LOG_NAME_STEM=read_sta_func_tt \
	    OPENROAD_EXE=$(STA_EXE) MPCE_HANDOFF_MODE=func MPCE_HANDOFF_CORNER=tt
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sta.tcl RUN_LOG_NAME_STEM=read_sta_func_ff \
	    OPENROAD_EXE=$(STA_EXE) MPCE_HANDOFF_MODE=func MPCE_HANDOFF_CORNER=ff
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sta.tcl RUN_LOG_NAME_STEM=read_sta_shift_ss \
	    OPENROAD_EXE=$(STA_EXE) MPCE_HANDOFF_MODE=shift MPCE_HANDOFF_CORNER=ss
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_sta.tcl RUN_LOG_NAME_STEM=read_sta_shift_ff \
	    OPENROAD_EXE=$(STA_EXE) MPCE_HANDOFF_MODE=shift MPCE_HANDOFF_CORNER=ff

endif
