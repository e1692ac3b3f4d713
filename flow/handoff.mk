# Handoff views of the database of record for the chip team, in build/handoff

HANDOFF := $(ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_PARASITICS ?= $(ROOT)/build/signoff/parasitics_$(FLOW_VARIANT)/parasitics
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# Every corner's view is checked against the flat timing: a view written with
# another corner loaded carries that corner's delays, and a fast view with the
# slow clock-to-output would hide hold misses at the chip's top
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check_$(corner).passed)
HANDOFF_MODES := func shift
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Liberty as the sign-off reads it: the platform's cells and the kit's SRAMs,
# whose fast view is at -55 C
PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
handoff_libs = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_$(1).lib \
	$(foreach cell,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(SRAM_LIB_DIR)/$(cell)_$(subst m40C,m55C,$(1)).lib)

HANDOFF_ODB := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_VIEWS := $(HANDOFF)/gds/dordogne_bge.gds \
	$(HANDOFF)/lef/dordogne_bge.lef \
	$(HANDOFF)/verilog/dordogne_bge.v $(HANDOFF)/verilog/dordogne_bge.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/dordogne_bge_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/dordogne_bge_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/dordogne_bge_$(mode).sdc) \
	$(HANDOFF)/spares/dordogne_bge_spares.tsv

.PHONY: handoff handoff-check handoff-source

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "Handoff views of $(HANDOFF_ODB) in $(HANDOFF)"

handoff-check: $(HANDOFF_CHECKS)

# Every view depends on where the database and extraction come from, so that
# a change of variant rebuilds them even when the new files are older
$(HANDOFF_WORK)/source: handoff-source
	@mkdir -p $(@D)
	@echo "$(HANDOFF_ODB) $(HANDOFF_PARASITICS)" | cmp -s - $@ || echo "$(HANDOFF_ODB) $(HANDOFF_PARASITICS)" > $@

# Layout
$(HANDOFF)/gds/dordogne_bge.gds: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_WORK)/source
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract and netlists, from one session; the LEF is checked against the pin plan and opened around the pins
$(HANDOFF)/lef/dordogne_bge.lef $(HANDOFF)/verilog/dordogne_bge.v $(HANDOFF)/verilog/dordogne_bge.pg.v &: \
		$(HANDOFF_ODB) $(HANDOFF_WORK)/source flow/handoff_views.tcl scripts/fix_lef_abstract.py
	@mkdir -p $(HANDOFF)/lef $(HANDOFF)/verilog $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_WORK)/dordogne_bge_raw.lef \
		HANDOFF_NETLIST=$(HANDOFF)/verilog/dordogne_bge.v HANDOFF_SUPPLY_NETLIST=$(HANDOFF)/verilog/dordogne_bge.pg.v \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/views.log flow/handoff_views.tcl
	python3 scripts/fix_lef_abstract.py $(HANDOFF_WORK)/dordogne_bge_raw.lef --tech-lef $(TECH_LEF) \
		--out $(HANDOFF)/lef/dordogne_bge.lef

# Sign-off extraction of the variant; a database from elsewhere brings its own
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef) &: $(HANDOFF_ODB)
	@test "$(HANDOFF_RESULTS)" = "$(RESULTS)" || { echo "HANDOFF_RESULTS is not this variant's results: give its extraction in HANDOFF_PARASITICS"; exit 1; }
	signoff run signoff/dordogne_bge.toml -D variant=$(FLOW_VARIANT) --only parasitics -j $(HANDOFF_THREADS) \
		--out build/signoff/parasitics_$(FLOW_VARIANT)
	test -s $(HANDOFF_PARASITICS)/$(firstword $(HANDOFF_CORNERS)).spef

$(HANDOFF)/spef/dordogne_bge_%.spef: $(HANDOFF_PARASITICS)/%.spef $(HANDOFF_WORK)/source
	@mkdir -p $(@D)
	cp $< $@

# Spare cells of the database: name, cell, place and region
$(HANDOFF)/spares/dordogne_bge_spares.tsv: $(HANDOFF_RESULTS)/spares.tsv $(HANDOFF_WORK)/source
	@mkdir -p $(@D)
	cp $< $@

# Mode constraints as committed
$(HANDOFF)/sdc/dordogne_bge_%.sdc: constraints/dordogne_bge_%.sdc $(HANDOFF_WORK)/source
	@mkdir -p $(@D)
	cp $< $@

# Timing abstract: one session a corner, from the functional SDC without its driving cells
$(HANDOFF_WORK)/dordogne_bge_func_model.sdc: constraints/dordogne_bge_func.sdc scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py $< --out $@ --source-name $<

$(HANDOFF)/lib/dordogne_bge_%.lib: $(HANDOFF_ODB) $(HANDOFF_PARASITICS)/%.spef $(HANDOFF_WORK)/dordogne_bge_func_model.sdc \
		$(HANDOFF)/lef/dordogne_bge.lef flow/handoff_load.tcl flow/handoff_liberty.tcl scripts/fix_liberty_abstract.py
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$*.spef HANDOFF_CORNER=$* \
		HANDOFF_SDC=$(HANDOFF_WORK)/dordogne_bge_func_model.sdc HANDOFF_LIBS="$(call handoff_libs,$*)" \
		HANDOFF_OUT=$(HANDOFF_WORK)/dordogne_bge_$*_raw.lib BGE_ROOT=$(ROOT) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/liberty_$*.log flow/handoff_liberty.tcl
	python3 scripts/fix_liberty_abstract.py $(HANDOFF_WORK)/dordogne_bge_$*_raw.lib \
		--lef $(HANDOFF)/lef/dordogne_bge.lef --out $@

# The abstract against the flat timing at the ports
$(HANDOFF_WORK)/check_%.passed: $(HANDOFF)/lib/dordogne_bge_%.lib $(HANDOFF_WORK)/dordogne_bge_func_model.sdc \
		scripts/check_liberty_abstract.py scripts/port_timing.tcl
	rm -f $@
	python3 scripts/check_liberty_abstract.py --liberty $< --odb $(HANDOFF_ODB) \
		--spef $(HANDOFF_PARASITICS)/$*.spef --sdc $(HANDOFF_WORK)/dordogne_bge_func_model.sdc \
		--libs $(call handoff_libs,$*) --work $(HANDOFF_WORK)/check_$*
	touch $@
