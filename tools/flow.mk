# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)

# synthesize KIT FILE_LIST OUT_DIR [keep-units]
define synthesize
	$(SYNTH) tools/synth.tcl $(1) $(2) constraints/tcm_sova.sdc $(3) $(4) > $(3)/synth.log 2>&1 \
		|| { tail -30 $(3)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|^worst slack" $(3)/synth.log
endef

# LAYOUT
PNR := laypnr
PNR_THREADS := 4
PNR_VERSION := $(shell $(PNR) -version 2>&1 | head -1)

# run_stage SCRIPT IN OUT [MODE] [REPORT_DIR]
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(5)
	FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_DEF=$(basename $(3)).def FLOW_MODE=$(4) \
	FLOW_NETLIST=$(NETLIST) FLOW_REPORTS=$(if $(5),$(5),$(FLOW_DIR)/reports) \
	$(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/$(1).tcl \
		> $(if $(5),$(5),$(FLOW_DIR)/logs)/$(1)$(if $(4),_$(4)).log 2>&1 \
		|| { tail -30 $(if $(5),$(5),$(FLOW_DIR)/logs)/$(1)$(if $(4),_$(4)).log; exit 1; }
endef

# run_failing_stage SCRIPT IN MODE SDC: the stage must fail
define run_failing_stage
	FLOW_IN=$(2) FLOW_MODE=$(3) FLOW_SDC=$(4) FLOW_REPORTS=$(FLOW_DIR)/selftest \
	$(PNR) -threads $(PNR_THREADS) -no_splash -exit flow/$(1).tcl > $(FLOW_DIR)/selftest/$(1).log 2>&1; \
		test $$? -ne 0 || { echo "$(1) passed a broken design"; exit 1; }
endef
