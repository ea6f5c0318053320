# HAND-OFF VIEWS
# The views are written from the routed layout as it stands. Their key follows the final
# database and GDS but does not depend on the layout stages, so `make views` never starts a
# layout run.
ifeq ($(FLOW_DIR),)
$(error tools/views.mk must be included after FLOW_DIR is set)
endif

VIEWS_DIR := build/views
VIEWS_THREADS := 4
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LAYOUT := $(addprefix $(VIEWS_DIR)/tcm_sova,.lef .v .pg.v .sdc $(foreach corner,$(VIEW_CORNERS),.$(corner).spef))
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tcm_sova_$(corner).lib)
VIEW_CHECKS := flow/views_check.tcl flow/views_check_netlist.tcl

.PHONY: views

views: $(VIEWS_DIR)/summary.txt
	@cat $<

# run_views SCRIPT [VARIABLES] [LOG_SUFFIX]
define run_views
	@mkdir -p $(VIEWS_DIR)/logs
	$(2) FLOW_IN=$(FLOW_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
	$(PNR) -threads $(VIEWS_THREADS) -no_splash -exit flow/$(1).tcl > $(VIEWS_DIR)/logs/$(1)$(3).log 2>&1 \
		|| { tail -30 $(VIEWS_DIR)/logs/$(1)$(3).log; exit 1; }
endef

# run_view_check SCRIPT
define run_view_check
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(FLOW_DIR)/final.def openroad -threads $(VIEWS_THREADS) -no_splash -exit flow/$(1).tcl \
		> $(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
endef

$(VIEWS_DIR)/views.key: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds flow/views_layout.tcl flow/settings.tcl flow/lib.tcl \
		constraints/tcm_sova.sdc /opt/signoff/sdc.tcl --text "$(PNR_VERSION)"

# GDS
$(VIEWS_DIR)/tcm_sova.gds: $(VIEWS_DIR)/views.key
	cp $(FLOW_DIR)/final.gds $@

# Abstract, netlists, parasitics and constraints
$(VIEW_LAYOUT) &: $(VIEWS_DIR)/views.key
	$(call run_views,views_layout)

# Timing views, one session for each corner
$(VIEWS_DIR)/tcm_sova_%.lib: $(VIEW_LAYOUT) flow/views_timing.tcl
	$(call run_views,views_timing,VIEWS_CORNER=$*,_$*)

# CHECKS
# Every view must be there, and the abstract, the timing views, the netlist, the parasitics and
# the constraints must read back in OpenROAD.
.NOTPARALLEL: $(VIEWS_DIR)/summary.txt

$(VIEWS_DIR)/summary.txt: $(VIEWS_DIR)/tcm_sova.gds $(VIEW_LAYOUT) $(VIEW_LIBS) $(VIEW_CHECKS)
	@for view in $(filter $(VIEWS_DIR)/%,$^); do \
		test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	cmp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/tcm_sova.gds
	$(call run_view_check,views_check)
	$(call run_view_check,views_check_netlist)
	{ echo "views of tcm_sova from $(FLOW_DIR)/final.odb, key $$(cut -c1-12 $(VIEWS_DIR)/views.key)"; \
	  printf "%-8s %-32s %s bytes, equal to %s\n" gds tcm_sova.gds $$(stat -c %s $(VIEWS_DIR)/tcm_sova.gds) \
		$(FLOW_DIR)/final.gds; \
	  cat $(VIEWS_DIR)/check_views.txt $(VIEWS_DIR)/check_netlist.txt; \
	  printf "%-8s %-32s %s instances with fill, supplies connected (not read back)\n" netlist tcm_sova.pg.v \
		$$(grep -c "^ *sg13g2_\|^ *RM_IHPSG13_" $(VIEWS_DIR)/tcm_sova.pg.v); } > $@
