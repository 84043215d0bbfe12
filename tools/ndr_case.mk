# Wire rule extraction case

NDR_CASE_DIR := $(PROJECT_ROOT)/tests/ndr_extraction
NDR_CASE_OUT := $(PROJECT_ROOT)/build/ndr_extraction
NDR_CASE_VARIANTS := default_apart default_same double_apart double_same
NDR_CASE_THREADS ?= 4

.PHONY: ndr-extraction-case

# Each variant is named RULE_NAMING: the buffers' output nets carry the default rule or double
# width and spacing, and are named apart from their driver or exactly as it.
$(NDR_CASE_OUT)/%/ndr_case.def: $(NDR_CASE_DIR)/layout.tcl $(NDR_CASE_DIR)/ndr_case.v $(NDR_CASE_DIR)/ndr_case.sdc
	@mkdir -p $(@D)
	@echo "ndr-extraction-case: layout of $* in laypnr"
	@env KIT_DIR=$(KIT_DIR) CASE_DIR=$(NDR_CASE_DIR) CASE_OUT=$(@D) \
	    CASE_RULE=$(word 1,$(subst _, ,$*)) CASE_NAMING=$(word 2,$(subst _, ,$*)) \
	    timeout 600 $(LAYPNR) -threads $(NDR_CASE_THREADS) -exit -no_splash $(NDR_CASE_DIR)/layout.tcl \
	    > $(@D)/layout.log 2>&1 \
	    || { tail -20 $(@D)/layout.log; echo "ndr-extraction-case: layout of $* failed, see $(@D)/layout.log"; exit 1; }

# The sign-off fails its parasitics check on some variants, which is what the case reads, so
# its exit status is kept in the log and the summary judges the reports.
ndr-extraction-case: $(foreach variant,$(NDR_CASE_VARIANTS),$(NDR_CASE_OUT)/$(variant)/ndr_case.def)
	@cd $(PROJECT_ROOT) && for variant in $(NDR_CASE_VARIANTS); do \
	    echo "ndr-extraction-case: sign-off parasitics of $$variant"; \
	    $(SIGNOFF) run tests/ndr_extraction/ndr_case.toml -D variant=$$variant --only parasitics \
	        --out $(NDR_CASE_OUT)/$$variant/signoff > $(NDR_CASE_OUT)/$$variant/signoff.log 2>&1; \
	    echo "exit $$?" >> $(NDR_CASE_OUT)/$$variant/signoff.log; \
	done
	@$(PYTHON) $(NDR_CASE_DIR)/summary.py $(NDR_CASE_OUT) $(NDR_CASE_VARIANTS)
