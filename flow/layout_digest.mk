# LAYOUT DIGEST
# Every level's routed layout (tcm_sova, revision A1, tcm_sova_b, the 110 MHz grade and the
# derivatives) is recorded as a digest of its whole final DEF, one SHA-256 per section, so a rebuild that moves a
# single wire, via, pin, instance or supply shape is seen. Both read the final DEF as it stands, so run them after
# `make final`. LAYOUT_DIGEST_REFERENCE can name the recorded layout's DEF, to name the nets,
# instances, pins and supply nets that changed.
LAYOUT_DIGEST := eco/$(DESIGN)_layout.txt
LAYOUT_DIGEST_WORK := $(BUILD_DIR)/layout_digest
LAYOUT_DIGEST_REFERENCE :=

.PHONY: layout-digest-record layout-digest-check layout-digest-selftest

layout-digest-record:
	python3 flow/layout_digest.py write $(FLOW_DIR)/final.def $(LAYOUT_DIGEST)

layout-digest-check:
	python3 flow/layout_digest.py check $(FLOW_DIR)/final.def $(LAYOUT_DIGEST) \
		$(if $(LAYOUT_DIGEST_REFERENCE),--reference $(LAYOUT_DIGEST_REFERENCE))

# The check must pass on the DEF and fail on copies with one signal wire, one via, one supply
# shape, one pin or one cell moved, on a wrong NETS count, on a DEF without NETS and on a cut
# digest. The copies are as large as the DEF and are removed afterwards.
layout-digest-selftest:
	python3 flow/layout_digest.py selftest $(FLOW_DIR)/final.def $(LAYOUT_DIGEST_WORK)/selftest/layout.txt
