# HAND-OFF VIEWS
# The views are written from the routed layout as it stands. Their key follows the final
# database and GDS but does not depend on the layout stages, so `make views` never starts a
# layout run.
ifeq ($(FLOW_DIR),)
$(error tools/views.mk must be included after FLOW_DIR is set)
endif

VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_THREADS := 4
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_LAYOUT := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .pg.v $(foreach mode,$(VIEW_MODES),.$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),.$(corner).spef))
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_CHECKS := flow/views_check.tcl flow/views_wrapper.tcl flow/views_check_netlist.tcl flow/check_views.py \
	flow/check_floorplan.py

.PHONY: views views-selftest views-density

views: $(VIEWS_DIR)/summary.txt
	@cat $<

# run_views SCRIPT [VARIABLES] [LOG_SUFFIX]
define run_views
	@mkdir -p $(VIEWS_DIR)/logs
	$(2) FLOW_IN=$(FLOW_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
	$(PNR) -threads $(VIEWS_THREADS) -no_splash -exit flow/$(1).tcl > $(VIEWS_DIR)/logs/$(1)$(3).log 2>&1 \
		|| { tail -30 $(VIEWS_DIR)/logs/$(1)$(3).log; exit 1; }
endef

# view_check SCRIPT VIEWS [VARIABLES]: a read-back in laypnr
view_check = $(3) VIEWS_DIR=$(2) VIEWS_DEF=$(FLOW_DIR)/final.def $(PNR) -threads $(VIEWS_THREADS) -no_splash -exit \
	flow/$(1).tcl

# run_view_check SCRIPT [VARIABLES] [LOG_SUFFIX]
define run_view_check
	$(call view_check,$(1),$(VIEWS_DIR),$(2)) > $(VIEWS_DIR)/logs/$(1)$(3).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/logs/$(1)$(3).log; exit 1; }
endef

$(VIEWS_DIR)/views.key: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds flow/views_layout.tcl flow/settings.tcl $(DESIGN_SETTINGS) \
		flow/lib.tcl constraints/tcm_sova.sdc /opt/signoff/sdc.tcl --text "$(PNR_VERSION)"

# GDS
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/views.key
	cp $(FLOW_DIR)/final.gds $@

# Abstract, netlists, parasitics and constraints
$(VIEW_LAYOUT) &: $(VIEWS_DIR)/views.key
	$(call run_views,views_layout)

# Timing views, one session for each corner, with the block's own figures of the same arcs. The
# writer's own output stays in reports/raw_CORNER.lib.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_LAYOUT) flow/views_timing.tcl flow/views_wrapper.tcl flow/views_bound.py
	$(call run_views,views_timing,VIEWS_CORNER=$*,_$*)

# CHECKS
# Every view must be there, and each is read back: the abstract, the timing views, the netlist,
# the parasitics and the constraints in laypnr, the abstract and the constraints once more by
# script.
.NOTPARALLEL: $(VIEWS_DIR)/summary.txt

$(VIEWS_DIR)/summary.txt: $(VIEWS_DIR)/$(TOP).gds $(VIEW_LAYOUT) $(VIEW_LIBS) $(VIEW_CHECKS)
	@for view in $(filter $(VIEWS_DIR)/%,$^); do \
		test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	cmp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	python3 flow/check_views.py $(VIEWS_DIR) $(FLOW_DIR)/final.def flow/settings.tcl --report $(VIEWS_DIR)/check_readback.txt
	$(call run_view_check,views_check)
	$(call run_view_check,views_check_netlist,VIEWS_MODE=func,_func)
	$(call run_view_check,views_check_netlist,VIEWS_MODE=shift,_shift)
	{ echo "views of $(TOP) from $(FLOW_DIR)/final.odb, key $$(cut -c1-12 $(VIEWS_DIR)/views.key)"; \
	  printf "%-8s %-32s %s bytes, equal to %s\n" gds $(TOP).gds $$(stat -c %s $(VIEWS_DIR)/$(TOP).gds) \
		$(FLOW_DIR)/final.gds; \
	  cat $(VIEWS_DIR)/check_readback.txt $(VIEWS_DIR)/check_views.txt \
		$(VIEWS_DIR)/check_netlist_func.txt $(VIEWS_DIR)/check_netlist_shift.txt; \
	  printf "%-8s %-32s %s instances with fill, supplies connected (not read back)\n" netlist $(TOP).pg.v \
		$$(grep -c "^ *sg13g2_\|^ *RM_IHPSG13_" $(VIEWS_DIR)/$(TOP).pg.v); } > $@

# SELF-TEST OF THE CHECKS
# Each read-back must fail on a damaged copy of the views, for the reason named. A copy links
# every view but the damaged one, so that the checks' reports stay inside the copy.
VIEWS_SELFTEST_DIR := $(VIEWS_DIR)/selftest
VIEW_FILES := $(notdir $(VIEW_LAYOUT) $(VIEW_LIBS)) $(TOP).gds timing_views.sdc reports

# damaged_views CASE FILE [COMMAND]: a copy of the views in which FILE is what COMMAND prints,
# or is left out
define damaged_views
	rm -rf $(VIEWS_SELFTEST_DIR)/$(1) && mkdir -p $(VIEWS_SELFTEST_DIR)/$(1)
	for view in $(filter-out $(2),$(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_SELFTEST_DIR)/$(1)/; done
	$(if $(3),$(3) > $(VIEWS_SELFTEST_DIR)/$(1)/$(2))
endef

# must_fail CASE COMMAND PHRASE
define must_fail
	$(2) > $(VIEWS_SELFTEST_DIR)/$(1).log 2>&1; test $$? -ne 0 \
		|| { echo "views-selftest: the check passed $(1)"; exit 1; }
	@grep -q "$(3)" $(VIEWS_SELFTEST_DIR)/$(1).log \
		|| { echo "views-selftest: $(1) failed, but not on: $(3)"; tail -5 $(VIEWS_SELFTEST_DIR)/$(1).log; exit 1; }
	@echo "views-selftest: $(1): $$(grep -m1 "$(3)" $(VIEWS_SELFTEST_DIR)/$(1).log | cut -c1-150)"
endef

readback = python3 flow/check_views.py $(VIEWS_SELFTEST_DIR)/$(1) $(FLOW_DIR)/final.def flow/settings.tcl

# An obstruction in the middle of the keep-out, a missing pin, a narrower die, a sourced file,
# an empty view, the fast view in place of the slow one, a slow view without its clock latency,
# the slow view as the writer left it (without the block's derates, as release 1.0 shipped it),
# a missing SPEF and an empty netlist.
obstruction_in_keepout = awk -v box="$$(python3 flow/keepout_box.py flow/settings.tcl)" \
	'BEGIN {split(box, k); if (k[4] == "") exit 1; x = (k[1] + k[3]) / 2; y = (k[2] + k[4]) / 2} {print} \
	/^ *OBS/ {printf "    LAYER Metal3 ;\n     RECT %.2f %.2f %.2f %.2f ;\n", x - 5, y - 5, x + 5, y + 5}' \
	$(VIEWS_DIR)/$(TOP).lef
pin_left_out = sed '/^  PIN sym_valid$$/,/^  END sym_valid$$/d' $(VIEWS_DIR)/$(TOP).lef
narrower_die = sed 's/^\( *SIZE \)[0-9.]*/\11000/' $(VIEWS_DIR)/$(TOP).lef
sourced_file = sed '1i source /opt/signoff/sdc.tcl' $(VIEWS_DIR)/$(TOP).func.sdc
fast_as_slow = sed 's/$(TOP)_fast_1p32V_m40C/$(TOP)_slow_1p08V_125C/' $(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.lib
no_latency = sed '/timing_type : max_clock_tree_path;/,/values(/ s/values("[-0-9.]*/values("0.001/' \
	$(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.lib
raw_as_slow = cat $(VIEWS_DIR)/reports/raw_slow_1p08V_125C.lib

views-selftest: $(VIEWS_DIR)/summary.txt
	rm -rf $(VIEWS_SELFTEST_DIR)
	$(call damaged_views,lef_keepout,$(TOP).lef,$(obstruction_in_keepout))
	$(call must_fail,lef_keepout,$(call readback,lef_keepout),shapes in the keep-out)
	$(call damaged_views,lef_pin,$(TOP).lef,$(pin_left_out))
	$(call must_fail,lef_pin,$(call readback,lef_pin),ports without a PIN.*sym_valid)
	$(call damaged_views,lef_size,$(TOP).lef,$(narrower_die))
	$(call must_fail,lef_size,$(call readback,lef_size),the abstract is 1000)
	$(call damaged_views,sdc_source,$(TOP).func.sdc,$(sourced_file))
	$(call must_fail,sdc_source,$(call readback,sdc_source),sources a file)
	$(call damaged_views,lib_empty,$(TOP)_slow_1p08V_125C.lib,true)
	$(call must_fail,lib_empty,$(call view_check,views_check,$(VIEWS_SELFTEST_DIR)/lib_empty),\
		$(TOP)_slow_1p08V_125C.lib is missing or empty)
	$(call damaged_views,lib_corner,$(TOP)_slow_1p08V_125C.lib,$(fast_as_slow))
	$(call must_fail,lib_corner,$(call view_check,views_check,$(VIEWS_SELFTEST_DIR)/lib_corner),is for 1.32 V)
	$(call damaged_views,lib_latency,$(TOP)_slow_1p08V_125C.lib,$(no_latency))
	$(call must_fail,lib_latency,$(call view_check,views_check,$(VIEWS_SELFTEST_DIR)/lib_latency),\
		optimistic: clk_latency_late at slow)
	$(call damaged_views,lib_raw,$(TOP)_slow_1p08V_125C.lib,$(raw_as_slow))
	$(call must_fail,lib_raw,$(call view_check,views_check,$(VIEWS_SELFTEST_DIR)/lib_raw),\
		optimistic: llr_output_max at slow)
	$(call damaged_views,spef_missing,$(TOP).typ_1p20V_25C.spef)
	$(call must_fail,spef_missing,$(call view_check,views_check_netlist,$(VIEWS_SELFTEST_DIR)/spef_missing,VIEWS_MODE=func),\
		$(TOP).typ_1p20V_25C.spef is missing or empty)
	$(call damaged_views,netlist_empty,$(TOP).v,true)
	$(call must_fail,netlist_empty,$(call readback,netlist_empty),$(TOP).v is missing or empty)
	@echo "views-selftest: every check failed on its damaged view"

# DENSITY FOR THE CHIP
# The kit's density rules run on the hand-off GDS alone. The block carries no metal fill and
# is not held to them: the chip's fill must meet them over the whole die. The runner exits
# non-zero when a rule is broken, so only a missing density table fails the target.
DENSITY_DIR := $(VIEWS_DIR)/density
DENSITY_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

views-density: $(VIEWS_DIR)/$(TOP).gds flow/density_summary.py
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	-python3 $(DENSITY_RUNNER) --path=$(VIEWS_DIR)/$(TOP).gds --topcell=$(TOP) --density_only \
		--density_thr=$(VIEWS_THREADS) --run_dir=$(DENSITY_DIR) > $(DENSITY_DIR)/runner.log 2>&1
	python3 flow/density_summary.py $(DENSITY_DIR) > $(DENSITY_DIR)/summary.txt \
		|| { cat $(DENSITY_DIR)/summary.txt; tail -20 $(DENSITY_DIR)/runner.log; exit 1; }
	@cat $(DENSITY_DIR)/summary.txt
