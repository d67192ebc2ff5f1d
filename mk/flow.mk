# PHYSICAL FLOW
FLOW_DESIGN ?= design.json
FLOW_OUT ?= build/rac
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))

OPENROAD = openroad -exit -no_init -no_splash
FLOW_ENV = FLOW_DIR=$(CURDIR)/flow OUT_DIR=$(CURDIR)/$(FLOW_OUT) SDC_FILE=$(CURDIR)/$(FLOW_SDC) TMPDIR=/tmp
FLOW_LOG = $(FLOW_OUT)/logs

.PHONY: synth floorplan scan pdn global-place place check-place ci-place show-check-failures

# SYNTHESIS
$(FLOW_OUT)/synth.v: $(FLOW_DESIGN) $(FLOW_FILES) flow/synth.tcl flow/abc_delay.script flow/settings.tcl
	@mkdir -p $(FLOW_LOG)
	$(FLOW_ENV) DESIGN_FILES="$(FLOW_FILES)" yosys -c flow/synth.tcl > $(FLOW_LOG)/1_synth.log 2>&1 \
	    || (tail -20 $(FLOW_LOG)/1_synth.log; exit 1)
	python3 scripts/cell_report.py $(FLOW_OUT)/synth_stat.json | tee $(FLOW_OUT)/synth_cells.txt

synth: $(FLOW_OUT)/synth.v

# OPENROAD STAGES
define openroad_stage
$(FLOW_OUT)/$(1): $(2) flow/$(3).tcl flow/libraries.tcl flow/settings.tcl $(FLOW_SDC)
	@mkdir -p $(FLOW_LOG)
	$(FLOW_ENV) $(OPENROAD) flow/$(3).tcl > $(FLOW_LOG)/$(3).log 2>&1 || (tail -30 $(FLOW_LOG)/$(3).log; exit 1)
endef

$(eval $(call openroad_stage,2_floorplan.odb,$(FLOW_OUT)/synth.v,floorplan))
$(eval $(call openroad_stage,3_scan.odb,$(FLOW_OUT)/2_floorplan.odb,scan))
$(eval $(call openroad_stage,4_pdn.odb,$(FLOW_OUT)/3_scan.odb,pdn))
$(eval $(call openroad_stage,5_global_place.odb,$(FLOW_OUT)/4_pdn.odb flow/scan_stitch.tcl,place_global))
$(eval $(call openroad_stage,6_detail_place.odb,$(FLOW_OUT)/5_global_place.odb,place_detail))

floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/3_scan.odb
pdn: $(FLOW_OUT)/4_pdn.odb
global-place: $(FLOW_OUT)/5_global_place.odb

# TIMING
$(FLOW_OUT)/timing_%.txt: $(FLOW_OUT)/%.odb flow/report_timing.tcl flow/latency.tcl $(FLOW_SDC)
	$(FLOW_ENV) STAGE_DB=$*.odb $(OPENROAD) flow/report_timing.tcl > $(FLOW_LOG)/timing_$*.log 2>&1 \
	    || (tail -30 $(FLOW_LOG)/timing_$*.log; exit 1)

place: $(FLOW_OUT)/6_detail_place.odb $(FLOW_OUT)/timing_6_detail_place.txt

# CHECKS
check-place: $(FLOW_OUT)/5_global_place.odb $(FLOW_OUT)/6_detail_place.odb
	$(FLOW_ENV) STAGE_DB=5_global_place.odb $(OPENROAD) flow/check_constraints.tcl > $(FLOW_LOG)/check_func.log 2>&1 \
	    || (tail -30 $(FLOW_LOG)/check_func.log; exit 1)
	$(FLOW_ENV) SDC_FILE=$(CURDIR)/$(FLOW_SHIFT_SDC) STAGE_DB=5_global_place.odb $(OPENROAD) flow/check_constraints.tcl \
	    > $(FLOW_LOG)/check_shift.log 2>&1 || (tail -30 $(FLOW_LOG)/check_shift.log; exit 1)
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_OUT)/6_detail_place.odb flow/settings.tcl \
	    > $(FLOW_LOG)/check_floorplan.log 2>&1 || (cat $(FLOW_LOG)/check_floorplan.log; exit 1)
	cat $(FLOW_LOG)/check_floorplan.log

ci-place: check-place

# Every project check must fail on its bad inputs in tests/cases.
show-check-failures: $(FLOW_OUT)/6_detail_place.odb
	python3 scripts/run_fault_cases.py $(FLOW_OUT)/6_detail_place.odb $(FLOW_OUT)/cases
