# SPARE CELLS
# Revision A1 takes spares into its logic, as its change report lists them.
SPARES_IN_USE := $(if $(filter tcm_sova_a1,$(DESIGN)),--used $(FLOW_DIR)/reports/eco_a1.txt)

.PHONY: check-spares check-spares-selftest

check-spares: $(FLOW_DIR)/final.odb
	python3 flow/check_spares.py $(FLOW_DIR)/final.def $(SPARES_IN_USE)

# The check must catch each fault in a copy of the DEF: a spare input on a signal net, an open
# spare clock, a deleted group and a tie net of nine loads.
check-spares-selftest: $(FLOW_DIR)/final.odb
	python3 flow/check_spares.py selftest $(FLOW_DIR)/final.def $(SPARES_IN_USE)
