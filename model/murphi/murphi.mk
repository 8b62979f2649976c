# ----------------------------------------------------------------------
# murphi.mk : model checks of alignment and the deskew pipeline
# ----------------------------------------------------------------------

BUILD          ?= build
MURPHI_DIR     := model/murphi
MURPHI_BUILD   ?= $(BUILD)/murphi
MURPHI_THREADS ?= 2
MURPHI_SECONDS ?= 300
RUMUR          ?= rumur
MURPHI_CC      ?= cc

.PHONY: model model-alignment model-deskew

model: model-alignment model-deskew

model-alignment: $(MURPHI_BUILD)/alignment
	set -o pipefail; timeout $(MURPHI_SECONDS) $< | tee $<.log

model-deskew: $(MURPHI_BUILD)/deskew_pipeline
	set -o pipefail; timeout $(MURPHI_SECONDS) $< | tee $<.log

# The verifier takes its thread count when it is generated.
$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --colour off --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread
