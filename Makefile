include tools/flow.mk

# DESIGN
# tcm_sova builds in build/. The derivative builds with DESIGN=tcm_sova_b (or make signoff-b)
# in a folder of its own, from its own file list, settings and sign-off configuration. Revision
# A1 of tcm_sova (DESIGN=tcm_sova_a1) is a metal-only change of tcm_sova's routed layout: its
# RTL is tcm_sova's with the patch in eco/, and its layout starts from tcm_sova's (eco/a1.mk).
# The 110 MHz speed grade (DESIGN=tcm_sova_110, or make signoff-110) is tcm_sova's RTL built in
# its own folder at a 9.09 ns core clock: the constraints take SDC_GRADE, and the layout scripts
# read the grade's own settings after tcm_sova's from FLOW_LEVEL. The derivative tcm_sova_c
# (DESIGN=tcm_sova_c, or make signoff-c) is tcm_sova's RTL and clocks on the second chip's
# portrait outline, in its own folder, with its own settings and floorplan from FLOW_LEVEL.
# The derivative tcm_sova_d (DESIGN=tcm_sova_d, or make signoff-d) is the same on the cost-down
# chip's smaller slot, with its settings from FLOW_LEVEL.
# The layout scripts read the layout's design name from FLOW_DESIGN.
DESIGN ?= tcm_sova
LAYOUT_DESIGN := $(DESIGN)
ifeq ($(DESIGN),tcm_sova)
BUILD_DIR := build
FILE_LIST := rtl/ihp.f
LAYOUT_DOC_PICTURE := doc/layout.png
else ifeq ($(DESIGN),tcm_sova_b)
BUILD_DIR := build/tcm_sova_b
FILE_LIST := rtl/ihp_b.f
LAYOUT_DOC_PICTURE := doc/layout_b.png
EXTRA_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist
SIM_DEFINES := +define+BUILD_B
else ifeq ($(DESIGN),tcm_sova_a1)
BUILD_DIR := build/a1
FILE_LIST := build/a1/ihp.f
LAYOUT_DESIGN := tcm_sova
STITCH_DIR := build/flow
else ifeq ($(DESIGN),tcm_sova_110)
BUILD_DIR := build/tcm_sova_110
FILE_LIST := rtl/ihp.f
LAYOUT_DESIGN := tcm_sova
LAYOUT_DOC_PICTURE := doc/layout_110.png
FLOW_LEVEL := tcm_sova_110
SDC_GRADE := 110
SYNTH_EFFORT := max
CORE_PERIOD_NS := 9.09
else ifeq ($(DESIGN),tcm_sova_c)
BUILD_DIR := build/tcm_sova_c
FILE_LIST := rtl/ihp.f
LAYOUT_DESIGN := tcm_sova
LAYOUT_DOC_PICTURE := doc/layout_c.png
FLOW_LEVEL := tcm_sova_c
FLOORPLAN_SCRIPT := flow/designs/tcm_sova_c_floorplan.tcl
else ifeq ($(DESIGN),tcm_sova_d)
BUILD_DIR := build/tcm_sova_d
FILE_LIST := rtl/ihp.f
LAYOUT_DESIGN := tcm_sova
LAYOUT_DOC_PICTURE := doc/layout_d.png
FLOW_LEVEL := tcm_sova_d
else
$(error DESIGN is tcm_sova, tcm_sova_b, tcm_sova_a1, tcm_sova_110, tcm_sova_c or tcm_sova_d, not '$(DESIGN)')
endif
FLOORPLAN_SCRIPT ?= flow/designs/$(LAYOUT_DESIGN)_floorplan.tcl
export FLOW_DESIGN := $(LAYOUT_DESIGN)
export FLOW_LEVEL
export SDC_GRADE
export SYNTH_EFFORT
# Edits that a level's routed ECO makes by name, where its timing cannot see the cause.
export ECO_EDITS := $(wildcard flow/designs/$(DESIGN)_eco.tcl)
TOP := $(LAYOUT_DESIGN)
# Revision A1 keeps tcm_sova's grid and its supply sources.
LAYOUT_SOURCES := $(if $(filter tcm_sova_a1,$(DESIGN)),,signoff/$(DESIGN).sources.toml)

SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_DIR := $(BUILD_DIR)/flow
REFERENCE_DIR := build/reference
NETLIST := $(SYNTH_DIR)/$(TOP).v
STAMP := python3 flow/stamp.py
DESIGN_SETTINGS := flow/designs/$(LAYOUT_DESIGN).tcl $(if $(FLOW_LEVEL),flow/designs/$(FLOW_LEVEL).tcl)
STAGE_COMMON := flow/settings.tcl $(DESIGN_SETTINGS) flow/lib.tcl constraints/tcm_sova.sdc /opt/signoff/sdc.tcl

.PHONY: all synth units crossing-count floorplan scan pdn place stitch cts route final gds layout picture \
	congestion-picture density-picture layout-picture timing checks final-checks clock-report path-groups path-groups-placed check-floorplan check-selftest ci-flow \
	reference clean-flow FORCE
.DELETE_ON_ERROR:

all: stitch

# SYNTHESIS
synth: $(NETLIST)

$(SYNTH_DIR)/synth.key: $(FILE_LIST) FORCE
	@$(STAMP) $@ --list $(FILE_LIST) tools/synth.tcl constraints/tcm_sova.sdc /opt/signoff/sdc.tcl \
		--text "$(SYNTH_VERSION) $(SDC_GRADE) $(SYNTH_EFFORT)"

$(NETLIST): $(SYNTH_DIR)/synth.key
	$(call synthesize,ihp,$(FILE_LIST),$(SYNTH_DIR))

# Cell counts by unit, from a build that keeps the units' borders.
units: $(SYNTH_DIR)/units/cells.txt

$(SYNTH_DIR)/units/synth.key: FORCE
	@$(STAMP) $@ --list $(FILE_LIST) tools/synth.tcl constraints/tcm_sova.sdc /opt/signoff/sdc.tcl \
		--text "$(SYNTH_VERSION)"

$(SYNTH_DIR)/units/cells.txt: $(SYNTH_DIR)/units/synth.key
	$(call synthesize,ihp,$(FILE_LIST),$(SYNTH_DIR)/units,keep-units)

# Nets that must cross between the two logic bands of tcm_sova_c's candidate A (rows), counted
# from the netlist that keeps the units' borders, against the channel's vertical tracks.
crossing-count: $(SYNTH_DIR)/units/cells.txt flow/crossing_count.py
	@mkdir -p $(BUILD_DIR)/reports
	python3 flow/crossing_count.py $(SYNTH_DIR)/units/$(TOP).v --out $(BUILD_DIR)/reports/crossing_count.txt

reference: $(REFERENCE_DIR)/tcm_sova.v

$(REFERENCE_DIR)/synth.key: FORCE
	@$(STAMP) $@ --list rtl/sky130.f tools/synth.tcl constraints/tcm_sova.sdc --text "$(SYNTH_VERSION)"

# The reference is one netlist for every level, built at tcm_sova's clocks and effort.
$(REFERENCE_DIR)/tcm_sova.v: SDC_GRADE :=
$(REFERENCE_DIR)/tcm_sova.v: SYNTH_EFFORT :=
$(REFERENCE_DIR)/tcm_sova.v: $(REFERENCE_DIR)/synth.key
	$(call synthesize,sky130,rtl/sky130.f,$(REFERENCE_DIR))

# LAYOUT STAGES
# Each stage reads the previous database and writes its own. It is redone when the content
# key of its inputs changes.
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/8_detail_route.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
layout: gds layout-picture $(LAYOUT_SOURCES) $(if $(filter tcm_sova_a1,$(DESIGN)),eco-picture)
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
stitch: $(FLOW_DIR)/5_stitch.odb

ifneq ($(DESIGN),tcm_sova_a1)
$(FLOW_DIR)/1_floorplan.key: $(NETLIST) FORCE
	@$(STAMP) $@ flow/floorplan.tcl $(FLOORPLAN_SCRIPT) $(STAGE_COMMON) $(NETLIST) \
		--text "$(PNR_VERSION)"
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.key
	$(call run_stage,floorplan,$(NETLIST),$@)

$(FLOW_DIR)/2_scan.key: $(FLOW_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ flow/scan_swap.tcl $(STAGE_COMMON) $(FLOW_DIR)/1_floorplan.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_scan.key
	$(call run_stage,scan_swap,$(FLOW_DIR)/1_floorplan.odb,$@)

$(FLOW_DIR)/3_pdn.key: $(FLOW_DIR)/2_scan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(STAGE_COMMON) $(FLOW_DIR)/2_scan.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.key
	$(call run_stage,pdn,$(FLOW_DIR)/2_scan.odb,$@)

$(FLOW_DIR)/4_place.key: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/spares.tcl $(STAGE_COMMON) $(FLOW_DIR)/3_pdn.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.key
	$(call run_stage,place,$(FLOW_DIR)/3_pdn.odb,$@)

$(FLOW_DIR)/5_stitch.key: $(FLOW_DIR)/4_place.odb FORCE
	@$(STAMP) $@ flow/stitch.tcl $(STAGE_COMMON) $(FLOW_DIR)/4_place.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/5_stitch.odb: $(FLOW_DIR)/5_stitch.key
	$(call run_stage,stitch,$(FLOW_DIR)/4_place.odb,$@)

# Clock tree to GDS. Every stage from the tree on times both corners.
$(FLOW_DIR)/6_cts.key: $(FLOW_DIR)/5_stitch.odb FORCE
	@$(STAMP) $@ flow/cts.tcl $(STAGE_COMMON) $(FLOW_DIR)/5_stitch.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.key
	$(call run_stage,cts,$(FLOW_DIR)/5_stitch.odb,$@)

$(FLOW_DIR)/7_global_route.key: $(FLOW_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ flow/global_route.tcl $(STAGE_COMMON) $(FLOW_DIR)/6_cts.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/7_global_route.odb: $(FLOW_DIR)/7_global_route.key
	$(call run_stage,global_route,$(FLOW_DIR)/6_cts.odb,$@)

$(FLOW_DIR)/8_detail_route.key: $(FLOW_DIR)/7_global_route.odb FORCE
	@$(STAMP) $@ flow/detail_route.tcl $(STAGE_COMMON) $(FLOW_DIR)/7_global_route.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/8_detail_route.odb: $(FLOW_DIR)/8_detail_route.key
	$(call run_stage,detail_route,$(FLOW_DIR)/7_global_route.odb,$@)

$(FLOW_DIR)/9_fill.key: $(FLOW_DIR)/8_detail_route.odb FORCE
	@$(STAMP) $@ flow/fill.tcl $(STAGE_COMMON) $(FLOW_DIR)/8_detail_route.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/9_fill.odb: $(FLOW_DIR)/9_fill.key
	$(call run_stage,fill,$(FLOW_DIR)/8_detail_route.odb,$@)

$(FLOW_DIR)/10_eco.key: $(FLOW_DIR)/9_fill.odb FORCE
	@$(STAMP) $@ flow/eco.tcl $(STAGE_COMMON) $(ECO_EDITS) $(FLOW_DIR)/9_fill.odb \
		$(FLOW_DIR)/8_detail_route.slow.spef $(FLOW_DIR)/8_detail_route.fast.spef --text "$(PNR_VERSION)"
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.key
	$(call run_stage,eco,$(FLOW_DIR)/9_fill.odb,$@)
endif

$(FLOW_DIR)/final.key: $(FLOW_DIR)/10_eco.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(STAGE_COMMON) $(FLOW_DIR)/10_eco.odb --text "$(PNR_VERSION)"
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key
	$(call run_stage,final,$(FLOW_DIR)/10_eco.odb,$@)

# The GDS is merged from the final DEF and the cells' own layouts.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py flow/settings.tcl $(DESIGN_SETTINGS)
	klayout -b -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd settings_file=flow/settings.tcl -rd gds_file=$@ \
		> $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/logs/gds.log

# Supply sources for the drop analysis, at the chip's TopMetal2 straps.
signoff/$(DESIGN).sources.toml: $(FLOW_DIR)/final.odb flow/power_sources.py
	python3 flow/power_sources.py $(FLOW_DIR)/final.def $@

# REPORTS AND CHECKS
picture: $(FLOW_DIR)/$(DESIGN).png

$(FLOW_DIR)/$(DESIGN).png: $(FLOW_DIR)/5_stitch.odb flow/picture.tcl
	FLOW_DEF=$(FLOW_DIR)/5_stitch.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }

# Congestion map of a global route after the clock tree, to compare floorplans. The GUI that
# draws it writes only to absolute paths.
congestion-picture: $(FLOW_DIR)/congestion.png

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/6_cts.odb flow/picture.tcl
	FLOW_DEF=$(abspath $(FLOW_DIR)/6_cts.def) FLOW_PICTURE=$(abspath $@) \
	FLOW_CONGESTION=$(abspath $(FLOW_DIR)/reports/congestion_picture.rpt) QT_QPA_PLATFORM=offscreen \
		openroad -gui -threads 4 -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/congestion_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/congestion_picture.log; exit 1; }

# Density map of the placed cells, to compare floorplans.
density-picture: $(FLOW_DIR)/density.png

$(FLOW_DIR)/density.png: $(FLOW_DIR)/5_stitch.odb flow/picture.tcl
	FLOW_DEF=$(abspath $(FLOW_DIR)/5_stitch.def) FLOW_PICTURE=$(abspath $@) FLOW_DENSITY=1 QT_QPA_PLATFORM=offscreen \
		openroad -gui -threads 4 -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/density_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/density_picture.log; exit 1; }

# Routed picture; tcm_sova's copy in doc/ has its colours cut to keep it small.
layout-picture: $(FLOW_DIR)/layout.png

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	FLOW_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/layout_picture.log; exit 1; }
	$(if $(LAYOUT_DOC_PICTURE),convert $@ -colors 64 $(LAYOUT_DOC_PICTURE))

timing: $(FLOW_DIR)/5_stitch.odb
	$(call run_stage,report_timing,$(FLOW_DIR)/5_stitch.odb,,func)
	$(call run_stage,report_timing,$(FLOW_DIR)/5_stitch.odb,,shift)
	@cat $(FLOW_DIR)/reports/timing_func_summary.txt $(FLOW_DIR)/reports/timing_shift_summary.txt

checks: $(FLOW_DIR)/5_stitch.odb
	$(call run_stage,checks,$(FLOW_DIR)/5_stitch.odb,,func)
	$(call run_stage,checks,$(FLOW_DIR)/5_stitch.odb,,shift)
	@cat $(FLOW_DIR)/reports/checks_func.txt $(FLOW_DIR)/reports/checks_shift.txt

# The same checks on the routed database, the scan enable tree among them.
final-checks: $(FLOW_DIR)/final.odb
	$(call run_stage,checks,$(FLOW_DIR)/final.odb,,func,$(FLOW_DIR)/reports/final)
	$(call run_stage,checks,$(FLOW_DIR)/final.odb,,shift,$(FLOW_DIR)/reports/final)
	@cat $(FLOW_DIR)/reports/final/checks_func.txt $(FLOW_DIR)/reports/final/checks_shift.txt

# Clock arrival at the register and memory clock pins of the routed layout, one session for
# each corner, and the worst paths by group.
clock-report: $(FLOW_DIR)/final.odb
	$(call run_stage,clock_report,$(FLOW_DIR)/final.odb,,slow)
	$(call run_stage,clock_report,$(FLOW_DIR)/final.odb,,fast)
	@cat $(FLOW_DIR)/reports/clock_report_slow.txt $(FLOW_DIR)/reports/clock_report_fast.txt

path-groups: $(FLOW_DIR)/final.odb
	$(call run_stage,path_groups,$(FLOW_DIR)/final.odb)
	@cat $(FLOW_DIR)/reports/path_groups.txt

# The same groups on the placed database, before the tree, with ideal clocks.
path-groups-placed: $(FLOW_DIR)/5_stitch.odb
	$(call run_stage,path_groups,$(FLOW_DIR)/5_stitch.odb,,placement)
	@cat $(FLOW_DIR)/reports/path_groups_placement.txt

check-floorplan: $(FLOW_DIR)/5_stitch.odb
	python3 flow/check_floorplan.py --placed $(FLOW_DIR)/5_stitch.def flow/settings.tcl

# The checks must fail on a broken copy: a cell in the keep-out, a flipped memory, a pin off
# its edge and a cut chain in the DEF, and a memory in the keep-out, a cell without VDD and a
# port name that matches nothing in the database and the constraints.
check-selftest: $(FLOW_DIR)/5_stitch.odb
	@mkdir -p $(FLOW_DIR)/selftest
	python3 flow/test_check_floorplan.py $(FLOW_DIR)/5_stitch.def flow/settings.tcl
	$(call run_stage,break_design,$(FLOW_DIR)/5_stitch.odb,$(FLOW_DIR)/selftest/broken.odb)
	sed 's/sym_valid}/sym_vald}/' constraints/tcm_sova.sdc > $(FLOW_DIR)/selftest/broken.sdc
	$(call run_failing_stage,checks,$(FLOW_DIR)/selftest/broken.odb,func,$(FLOW_DIR)/selftest/broken.sdc)
	@cat $(FLOW_DIR)/selftest/checks_func.txt
	@for fault in "matches nothing: get_ports" "enters the keep-out" "not on a POWER net"; do \
		grep -q "FAIL.*$$fault" $(FLOW_DIR)/selftest/checks_func.txt \
			|| { echo "checks missed: $$fault"; exit 1; }; done
	@echo "check-selftest: every fault was found"

ci-flow: synth stitch checks check-floorplan

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
include eco/a1.mk
include flow/base_digest.mk
include flow/layout_digest.mk
include flow/check_spares.mk
include tools/verify.mk
include tools/refmatch.mk
include tools/views.mk
include tests/ci.mk
include tools/power.mk
include tests/equivalence/survivors.mk
include tests/port_compare.mk
include tests/port_compare_a1.mk
include tests/synchronizers.mk
