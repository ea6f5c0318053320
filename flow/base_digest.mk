# BASE LAYER DIGEST
# Revision A0's routed layout is recorded as a digest of its instances (master, place and
# orientation, filler cells included), and a rebuilt layout is checked against it. Both read
# the final DEF as it stands, so run them after `make final`. BASE_DIGEST_REFERENCE can name
# the recorded layout's DEF, to list the instances that changed. Revision A1 keeps A0's base
# layers and is checked against A0's digest. The derivatives tcm_sova_b, tcm_sova_c and
# tcm_sova_d have digests of their own.
BASE_DIGEST_DESIGN := $(if $(FLOW_LEVEL),$(DESIGN),$(or $(LAYOUT_DESIGN),$(DESIGN)))
BASE_DIGEST := eco/$(BASE_DIGEST_DESIGN)$(if $(filter tcm_sova,$(BASE_DIGEST_DESIGN)),_a0)_base_layers.txt
BASE_DIGEST_WORK := $(BUILD_DIR)/base_digest
BASE_DIGEST_REFERENCE :=

.PHONY: base-digest-record base-digest-check base-digest-selftest

base-digest-record:
	python3 flow/base_digest.py write $(FLOW_DIR)/final.def $(BASE_DIGEST)

base-digest-check:
	python3 flow/base_digest.py check $(FLOW_DIR)/final.def $(BASE_DIGEST) \
		$(if $(BASE_DIGEST_REFERENCE),--reference $(BASE_DIGEST_REFERENCE))

# The check must pass on the DEF and fail on copies with one cell moved by one site or flipped,
# on a cut digest and on a DEF without components.
base-digest-selftest:
	python3 flow/base_digest.py selftest $(FLOW_DIR)/final.def $(BASE_DIGEST_WORK)/selftest/base_layers.txt
