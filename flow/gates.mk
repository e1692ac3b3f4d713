# Regional gate enables on the final database, slow and fast corners

.PHONY: gate-enable-report

# The sign-off extraction of the final database. GATE_SPEF_DIR may point at
# another run's extraction, together with RESULTS for that run's database.
SIGNOFF_PARASITICS := build/signoff/parasitics_$(FLOW_VARIANT)
GATE_SPEF_DIR ?= $(ROOT)/$(SIGNOFF_PARASITICS)/parasitics
GATE_EXTRACTION := $(if $(filter $(ROOT)/$(SIGNOFF_PARASITICS)/parasitics,$(GATE_SPEF_DIR)),$(ROOT)/$(SIGNOFF_PARASITICS)/report.json)

$(ROOT)/$(SIGNOFF_PARASITICS)/report.json: $(RESULTS)/6_final.odb
	signoff run signoff/dordogne_bge.toml -D variant=$(FLOW_VARIANT) --only parasitics -j 2 \
		--out $(SIGNOFF_PARASITICS) || { rm -f $@; exit 1; }

# GATE_PERIOD sets a trial core_clk period in ns. Both corners run even when
# the first one misses, so that every miss is seen.
GATE_PERIOD ?=

gate-enable-report: $(GATE_EXTRACTION)
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/gate_enable*
	rc=0; \
	for corner in slow fast; do \
		GATE_STEP=$$corner GATE_REPORTS=$(REPORTS) RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) \
			BGE_SPEF_DIR=$(GATE_SPEF_DIR) BGE_CORE_PERIOD=$(GATE_PERIOD) \
			$(OPENROAD) -log $(REPORTS)/gate_enable_$$corner.log scripts/gate_enable_report.tcl > /dev/null || rc=1; \
		cat $(REPORTS)/gate_enable_$$corner.txt || rc=1; \
	done; \
	GATE_STEP=table GATE_REPORTS=$(REPORTS) $(OPENROAD) scripts/gate_enable_report.tcl || rc=1; \
	exit $$rc
