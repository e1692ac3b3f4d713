# Dordogne-BGE physical flow through placement and a trial clock tree

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
FLOW_VARIANT ?= base
RTL_DIR ?= $(ROOT)/rtl

WORK_HOME := $(ROOT)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dordogne_bge/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/dordogne_bge/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/ihp-sg13g2/dordogne_bge/$(FLOW_VARIANT)
FLOORPLAN := $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
SLOW_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TYP_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

export TMPDIR := /tmp
export PDK_ROOT FLOW_HOME

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	BGE_ROOT=$(ROOT) BGE_RTL=$(RTL_DIR)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# Stage inputs, hashed by content
SYNTH_INPUTS = $(sort $(wildcard $(RTL_DIR)/*.sv)) flow/config.mk flow/dordogne_bge_flow.sdc \
	constraints/dordogne_bge_func.sdc flow/synth_report.py
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/floorplan.py flow/place_pins.tcl flow/place_macros.tcl \
	flow/scan_replace.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/set_rc.tcl
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan flow/scan_stitch.tcl flow/port_buffers.tcl
PLACE_INPUTS = $(STAMPS)/global_place flow/report_timing.tcl
CTS_INPUTS = $(STAMPS)/place flow/cts.tcl flow/cts_trunk.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/post_cts.tcl \
	scripts/clock_report.tcl scripts/clock_power.tcl
GRT_INPUTS = $(STAMPS)/cts flow/route.mk flow/pre_grt.tcl flow/scan_rethread.tcl flow/report_timing.tcl
ROUTE_INPUTS = $(STAMPS)/grt
FINISH_INPUTS = $(STAMPS)/route

# The ECO variant starts from another variant's final database and its
# sign-off extraction
ECO_FROM ?= base
FROM_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dordogne_bge/$(ECO_FROM)
ECO_INPUTS = $(WORK_HOME)/stamps/$(ECO_FROM)/finish flow/eco.tcl flow/clock_trim.tcl flow/eco_hold.tcl flow/fastroute.tcl flow/pre_grt.tcl flow/route.mk
# Spare cells and decap go into the fill of the ECO's database
SPARES_INPUTS = $(STAMPS)/eco flow/spares.tcl flow/spare_sites.py flow/eco_hold.tcl flow/fastroute.tcl \
	flow/pre_grt.tcl flow/route.mk flow/final_timing.tcl
FINAL_STAGE = $(if $(filter eco%,$(FLOW_VARIANT)),spares,finish)
SIGNOFF_CONFIG = signoff/dordogne_bge.toml

# Settings given on the command line that change a stage's result
GRT_SETTINGS = SKIP_INCREMENTAL_REPAIR=$(SKIP_INCREMENTAL_REPAIR)

# Runs a stage's commands unless the hash of its inputs matches its stamp.
# Inputs are named relative to the checkout, so that a checkout at another
# path keeps the stages of the build folder that it is given.
define staged
	@mkdir -p $(STAMPS)
	@hash=$$(cd $(ROOT) && { sha256sum $(patsubst $(ROOT)/%,%,$(2)); echo "$(3)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(1): inputs unchanged, kept"; \
	else \
		rm -f $(STAMPS)/$(1); \
		$(MAKE) --no-print-directory run-$(1) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global_place place cts grt route finish ci-flow clean-flow
.PHONY: run-synth run-floorplan run-global_place run-place run-cts run-grt run-route run-finish eco run-eco spares run-spares

synth:
	$(call staged,synth,$(SYNTH_INPUTS))

floorplan: synth
	$(call staged,floorplan,$(FLOORPLAN_INPUTS))

global_place: floorplan
	$(call staged,global_place,$(GLOBAL_PLACE_INPUTS))

place: global_place
	$(call staged,place,$(PLACE_INPUTS))

cts: place
	$(call staged,cts,$(CTS_INPUTS))

grt: cts
	$(call staged,grt,$(GRT_INPUTS),$(GRT_SETTINGS))

route: grt
	$(call staged,route,$(ROUTE_INPUTS))

finish: route
	$(call staged,finish,$(FINISH_INPUTS))

eco:
	@test "$(FINAL_STAGE)" = spares || { echo "make eco writes the variant named by FLOW_VARIANT, which must begin with eco"; exit 1; }
	$(MAKE) --no-print-directory finish FLOW_VARIANT=$(ECO_FROM)
	$(call staged,eco,$(ECO_INPUTS))

spares: eco
	$(call staged,spares,$(SPARES_INPUTS))

run-synth:
	$(ORFS) clean_synth
	$(ORFS) synth
	python3 flow/synth_report.py $(REPORTS)/synth_stat.txt --out $(REPORTS)/synth_units.txt

run-floorplan:
	python3 flow/floorplan.py --stat $(REPORTS)/synth_stat.txt --liberty $(SLOW_STDCELL) \
		--lef-dir $(SRAM_LEF_DIR) --out $(FLOORPLAN)
	$(ORFS) do-floorplan

run-global_place:
	rm -f $(RESULTS)/scan_chains_stitched.txt
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

run-place:
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) STAGE_DB=3_place.odb \
		$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(REPORTS)/placed_timing.log

# The planned trunk and trees are the project's own stage script, in place
# of the stock tree builder. The clock report and the clock network's power
# judge the plan before routing; a missed clock target (exit 1) is judged by
# make signoff, a crash stops here.
run-cts:
	$(ORFS) clean_cts
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	test -s $(RESULTS)/4_1_cts.odb && test -s $(RESULTS)/4_cts.sdc
	$(ORFS) do-4_cts
	RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) STAGE_DB=4_cts.odb \
		$(OPENROAD) -log $(REPORTS)/clock_report.log scripts/clock_report.tcl; test $$? -le 1
	RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) STAGE_DB=4_cts.odb BGE_MODE=shift \
		$(OPENROAD) -log $(REPORTS)/clock_report_shift.log scripts/clock_report.tcl; test $$? -le 1
	RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) STAGE_DB=4_cts.odb \
		$(OPENROAD) -log $(REPORTS)/clock_power.log scripts/clock_power.tcl

run-grt:
	rm -f $(RESULTS)/5_*.odb $(RESULTS)/5_*.sdc
	$(ORFS) do-5_1_grt
	RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) STAGE_DB=5_1_grt.odb BGE_PARASITICS=global_routing \
		$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(REPORTS)/grt_timing.log

run-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

run-finish:
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	test -s $(RESULTS)/6_final.odb && test -s $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory final-timing

# The final database's timing in each mode at each corner, with the sign-off
# run's own extraction, which the ECO stage reads too
.PHONY: final-timing
final-timing:
	signoff run signoff/dordogne_bge.toml -D variant=$(FLOW_VARIANT) --only parasitics -j $(NUM_CORES) \
		--out build/signoff/parasitics_$(FLOW_VARIANT)
	pids=""; \
	for mode in func shift; do \
		for corner in slow typ fast; do \
			spef=$$(ls $(ROOT)/build/signoff/parasitics_$(FLOW_VARIANT)/parasitics/$${corner}_*.spef) || exit 1; \
			BGE_MODE=$$mode BGE_CORNER=$$corner BGE_SPEF=$$spef RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) \
				STAGE_DB=6_final.odb openroad -exit -no_init -threads 2 flow/final_timing.tcl \
				> $(REPORTS)/final_timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		done; \
	done; \
	rc=0; for pid in $$pids; do wait $$pid || rc=1; done; test $$rc = 0
	for mode in func shift; do \
		for corner in slow typ fast; do \
			log=$(REPORTS)/final_timing_$${mode}_$$corner.log; \
			test $$(grep -A4 "== Worst paths" $$log | grep -c " ns, ") = 4 || { echo "$$log: worst paths missing"; exit 1; }; \
			grep -A4 "== Worst paths" $$log | tail -4; \
		done; \
	done

run-eco:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(addprefix $(FROM_RESULTS)/,6_final.odb 6_final.sdc 5_route.sdc 1_2_yosys.v 2_floorplan.odb scan_chains.txt) $(RESULTS)/
# A pass that leaves antenna violations names their gate pins, and one that
# leaves router violations names the held nets in them; the next pass starts
# again from the same database with a diode at each pin and those nets routed
# with the edits (flow/eco.tcl)
	for pass in 1 2 3; do \
		rm -f $(RESULTS)/eco_antenna_pins.txt $(RESULTS)/eco_free_nets.txt; \
		if $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco$$([ $$pass = 1 ] || echo _pass$$pass) \
			BGE_SPEF_DIR=$(ROOT)/build/signoff/parasitics_$(ECO_FROM)/parasitics BGE_FROM_DEF=$(FROM_RESULTS)/6_final.def \
			BGE_ECO_DIODES=$(RESULTS)/eco_diode_pins.txt BGE_ECO_FREE=$(RESULTS)/eco_free_nets_all.txt; then break; fi; \
		test $$pass -lt 3 || exit 1; \
		test -s $(RESULTS)/eco_antenna_pins.txt || test -s $(RESULTS)/eco_free_nets.txt || exit 1; \
		echo "ECO pass $$pass failed; the next pass adds diodes at these pins and routes these held nets again:"; \
		touch $(RESULTS)/eco_antenna_pins.txt $(RESULTS)/eco_free_nets.txt; \
		cat $(RESULTS)/eco_antenna_pins.txt $(RESULTS)/eco_free_nets.txt; \
		cat $(RESULTS)/eco_antenna_pins.txt >> $(RESULTS)/eco_diode_pins.txt; \
		cat $(RESULTS)/eco_free_nets.txt >> $(RESULTS)/eco_free_nets_all.txt; \
	done
	$(ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(RESULTS)/6_final.odb && test -s $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_eco.odb
	cp $(RESULTS)/6_final.def $(RESULTS)/6_eco.def
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_eco.sdc

# The spares stage starts again from the ECO's database each time
# A pass whose router leaves violations on tie nets writes out the places of
# their cells, and the next pass starts again with those places taken
run-spares:
	rm -rf $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.* $(RESULTS)/spares.tsv \
		$(RESULTS)/spares $(RESULTS)/spares_avoid*.txt
	for pass in 1 2 3; do \
		rm -f $(RESULTS)/spares_avoid_new.txt; \
		if $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/spares.tcl RUN_LOG_NAME_STEM=6_0_spares$$([ $$pass = 1 ] || echo _pass$$pass) \
			BGE_FROM_DEF=$(RESULTS)/6_eco.def BGE_FLOORPLAN_JSON=$(WORK_HOME)/floorplan/$(ECO_FROM)/floorplan.json \
			BGE_SPARES_AVOID=$(RESULTS)/spares_avoid.txt; then break; fi; \
		test $$pass -lt 3 && test -s $(RESULTS)/spares_avoid_new.txt || exit 1; \
		echo "Spares pass $$pass failed; the next pass avoids these places:"; \
		cat $(RESULTS)/spares_avoid_new.txt | tee -a $(RESULTS)/spares_avoid.txt; \
	done
	cp $(RESULTS)/6_eco.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(RESULTS)/6_final.odb && test -s $(RESULTS)/6_final.gds && test -s $(RESULTS)/spares.tsv
	$(MAKE) --no-print-directory final-timing

# CI: through global placement, then the constraint, legality and supply checks
ci-flow: global_place
	for sdc in dordogne_bge_func.sdc dordogne_bge_shift.sdc; do \
		CI_SDC=$$sdc RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) $(OPENROAD) flow/ci_checks.tcl \
			> $(REPORTS)/ci_$$sdc.log 2>&1 || exit 1; \
		! grep -E "(WARNING STA|Warning:).*(not found|matched nothing|missing set_input_delay|unconstrained)" $(REPORTS)/ci_$$sdc.log || exit 1; \
	done
	python3 scripts/check_floorplan.py --results $(RESULTS) --floorplan $(FLOORPLAN) --stage 3_3_place_gp.odb

clean-flow:
	rm -rf $(WORK_HOME)/results/ihp-sg13g2/dordogne_bge/$(FLOW_VARIANT) $(LOGS) $(REPORTS) \
		$(WORK_HOME)/objects/ihp-sg13g2/dordogne_bge/$(FLOW_VARIANT) $(FLOORPLAN) $(STAMPS)

# Checks that CI runs
.PHONY: model-test ci-signoff ci-early ci-floorplan-check

model-test:
	cd model && python3 -m pytest -q tests

ci-signoff:
	signoff run signoff/dordogne_bge.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/ci_rtl

ci-early: global_place
	signoff run signoff/dordogne_bge.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) \
		--out build/signoff/ci_early

ci-floorplan-check: global_place
	python3 scripts/check_floorplan.py --results $(RESULTS) --floorplan $(FLOORPLAN) --stage 3_3_place_gp.odb

# Sign-off: the full command on the routed GDS, then the project's own scripts
.PHONY: signoff power-sources scan-flush reset-xcheck clock-check

power-sources: $(if $(filter eco%,$(FLOW_VARIANT)),eco,floorplan)
	BGE_ODB=$(RESULTS)/2_floorplan.odb BGE_OUT=$(WORK_HOME)/power_sources.toml \
		openroad -exit -no_init scripts/power_sources.tcl
	cmp $(WORK_HOME)/power_sources.toml signoff/power_sources.toml

# The database of record is the ECO variant's, with its spare cells and
# decap. The command's verdict is kept while the own scripts run, so that
# every miss is seen.
SIGNOFF_VARIANT ?= eco
signoff:
	$(MAKE) --no-print-directory signoff-variant FLOW_VARIANT=$(SIGNOFF_VARIANT)

.PHONY: signoff-variant floorplan-check
signoff-variant: $(FINAL_STAGE) power-sources
	rc=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(NUM_CORES) --record \
		--out build/signoff/full_$(FLOW_VARIANT) || rc=1; \
	$(MAKE) --no-print-directory -k scan-flush reset-xcheck clock-check crossing-skew gate-enable-report floorplan-check || rc=1; \
	exit $$rc

scan-flush: $(FINAL_STAGE)
	python3 scripts/scan_flush.py --odb $(RESULTS)/6_final.odb --work $(WORK_HOME)/scan_flush

reset-xcheck:
	python3 scripts/reset_xcheck.py --work build/reset_xcheck

# Clock targets on the final database with the sign-off extraction: insertion,
# skew, gate inputs and gated share at the slow corner, skew at the fast one,
# and scan_clk's insertion in shift mode at the slow corner
clock-check: $(FINAL_STAGE)
	rc=0; \
	for run in func:slow func:fast shift:slow; do \
		mode=$${run%:*}; corner=$${run#*:}; \
		spef=$$(ls $(ROOT)/build/signoff/parasitics_$(FLOW_VARIANT)/parasitics/$${corner}_*.spef) || exit 1; \
		BGE_MODE=$$mode BGE_CORNER=$$corner BGE_SPEF=$$spef RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) STAGE_DB=6_final.odb \
			$(OPENROAD) -log $(REPORTS)/clock_report_final_$${mode}_$$corner.log scripts/clock_report.tcl > /dev/null || rc=1; \
		grep -A40 "^region" $(REPORTS)/clock_report_final_$${mode}_$$corner.log | grep -v "^\[" ; \
	done; \
	exit $$rc

# Skew that the chip may add between core_clk and cfg_clk: the crossing
# paths' setup slack at the slow corner and hold slack at the fast one
.PHONY: crossing-skew
crossing-skew: $(FINAL_STAGE)
	for corner in slow fast; do \
		spef=$$(ls $(ROOT)/build/signoff/parasitics_$(FLOW_VARIANT)/parasitics/$${corner}_*.spef) || exit 1; \
		BGE_CORNER=$$corner BGE_SPEF=$$spef RESULTS_DIR=$(RESULTS) BGE_ROOT=$(ROOT) STAGE_DB=6_final.odb \
			$(OPENROAD) -log $(REPORTS)/crossing_$$corner.log scripts/crossing_slack.tcl > /dev/null || exit 1; \
	done
	python3 scripts/crossing_skew.py $(REPORTS)/crossing_slow.log $(REPORTS)/crossing_fast.log > $(REPORTS)/crossing_skew.txt; \
		rc=$$?; cat $(REPORTS)/crossing_skew.txt; exit $$rc

floorplan-check: $(FINAL_STAGE)
	python3 scripts/check_floorplan.py --results $(RESULTS) --floorplan $(WORK_HOME)/floorplan/$(if $(filter eco%,$(FLOW_VARIANT)),$(ECO_FROM),$(FLOW_VARIANT)) \
		--stage 6_final.odb

# Power by region on the full sign-off run and on two workloads that close
# regional gates (lane 1 masked and lane 2 without stored beam, the RLS engine never
# enabled), each a power-only run of the sign-off configuration
.PHONY: power-breakdown
POWER_WORKLOADS = masked no_rls
power-breakdown: $(FINAL_STAGE)
	test -f build/signoff/full_$(FLOW_VARIANT)/power/instances.tsv
	for workload in $(POWER_WORKLOADS); do \
		signoff run signoff/dordogne_bge_$$workload.toml -D variant=$(FLOW_VARIANT) --only power \
			-j $(NUM_CORES) --out build/signoff/power_$${workload}_$(FLOW_VARIANT) || exit 1; \
	done
	openroad -python -exit scripts/power_regions.py $(RESULTS)/6_final.odb $(REPORTS)/power_regions.tsv \
		build/signoff/full_$(FLOW_VARIANT) $(foreach workload,$(POWER_WORKLOADS),build/signoff/power_$(workload)_$(FLOW_VARIANT))
	cat $(REPORTS)/power_regions.tsv

# Sequential equivalence of the RLS engine with survivors 31 (phase_free without the
# access phase term) and 106 (shift_q loaded every cycle); fails unless both are proved
.PHONY: formal-mutants
formal-mutants:
	status=0; for mutation in phase_free shift_issue; do \
		formal/mutant_equiv.sh $$mutation build/formal/$$mutation || status=1; \
	done; exit $$status

# RLS update time with RLS_MULTIPLIERS at 2. The sign-off bench instantiates the
# design once with its default of 1, so this count gets an own bench, which fails
# the target when the figure misses RLS_UPDATE_CYCLES by more than 3 cycles.
RLS_MULTIPLIERS ?= 2
RLS_UPDATE_CYCLES ?= 258
RLS_TIMING = build/rls_timing/multipliers_$(RLS_MULTIPLIERS)
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: rls-timing
rls-timing:
	mkdir -p $(RLS_TIMING)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		--top-module rls_timing_tb -GMULTIPLIERS=$(RLS_MULTIPLIERS) -j $(NUM_CORES) --Mdir $(RLS_TIMING) -o rls_timing \
		$(addprefix $(KIT_SRAM)/,RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v) $(DESIGN_FILES) tests/rls_timing_tb.sv \
		> $(RLS_TIMING).build.log 2>&1 || { tail -20 $(RLS_TIMING).build.log; exit 1; }
	$(RLS_TIMING)/rls_timing +rls_update_cycles=$(RLS_UPDATE_CYCLES) | tee $(RLS_TIMING).log
	grep -q "^BENCH PASS" $(RLS_TIMING).log

print-%:
	@echo $($*)

include flow/gates.mk
include flow/handoff.mk
