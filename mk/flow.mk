# PHYSICAL FLOW
FLOW_DESIGN ?= design.json
FLOW_OUT ?= build/rac
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
SIGNOFF_CONFIG ?= signoff/rac.toml
SIGNOFF_OUT ?= build/signoff/rac
# For example --record -j 12.
SIGNOFF_ARGS ?=

OPENROAD = openroad -exit -no_init -no_splash
FLOW_ENV = FLOW_DIR=$(CURDIR)/flow OUT_DIR=$(CURDIR)/$(FLOW_OUT) SDC_FILE=$(CURDIR)/$(FLOW_SDC) TMPDIR=/tmp
FLOW_LOG = $(FLOW_OUT)/logs
FLOW_STAMPS = $(FLOW_OUT)/stamps
FLOW_COMMON = flow/libraries.tcl flow/rc.tcl $(FLOW_SDC)

.PHONY: synth floorplan scan pdn global-place place check-place ci-place show-check-failures \
    cts timing-repair global-route route eco final gds views check-views check-views-fault pin-order check-layout \
    signoff signoff-final FORCE

# CONTENT STAMPS
# A stage depends on the md5 of its input files, not on their dates, because a fresh checkout gets new dates while
# build/ keeps the old databases. The stamp is rewritten only when the md5 changes, and a missing input fails here.
# An OpenROAD stage also stamps the lines of flow/settings.tcl that its scripts read, so that a change of one
# stage's settings reruns that stage and those after it.
define content_stamp
$(FLOW_STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@$(if $(3),$(3) > $$@.settings,true)
	@{ echo "$(sort $(2))"; md5sum $(sort $(2)); $(if $(3),cat $$@.settings;) } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# SYNTHESIS
# Synthesis takes nothing from the settings, so a change of the floorplan or later stages does not rerun it.
$(eval $(call content_stamp,synth,$(FLOW_DESIGN) $(FLOW_FILES) flow/synth.tcl flow/abc_delay.script flow/abc_buffers.v))

$(FLOW_OUT)/synth.v: $(FLOW_STAMPS)/synth.md5
	@mkdir -p $(FLOW_LOG)
	$(FLOW_ENV) DESIGN_FILES="$(FLOW_FILES)" yosys -c flow/synth.tcl > $(FLOW_LOG)/1_synth.log 2>&1 \
	    || (tail -20 $(FLOW_LOG)/1_synth.log; exit 1)
	python3 scripts/cell_report.py $(FLOW_OUT)/synth_stat.json | tee $(FLOW_OUT)/synth_cells.txt

synth: $(FLOW_OUT)/synth.v

# OPENROAD STAGES
stage_settings = python3 scripts/stage_settings.py flow/settings.tcl $(filter %.tcl,$(1))

# Each stage reads the database of the one before and writes its own: output, input, script, other scripts.
define openroad_stage
$(eval $(call content_stamp,$(3),flow/$(3).tcl $(FLOW_COMMON) $(4),$(call stage_settings,flow/$(3).tcl $(FLOW_COMMON) $(4))))
$(FLOW_OUT)/$(1): $(2) $(FLOW_STAMPS)/$(3).md5
	@mkdir -p $(FLOW_LOG)
	$(FLOW_ENV) $(OPENROAD) flow/$(3).tcl > $(FLOW_LOG)/$(3).log 2>&1 || (tail -30 $(FLOW_LOG)/$(3).log; exit 1)
endef

$(eval $(call openroad_stage,2_floorplan.odb,$(FLOW_OUT)/synth.v,floorplan))
$(eval $(call openroad_stage,3_scan.odb,$(FLOW_OUT)/2_floorplan.odb,scan))
$(eval $(call openroad_stage,4_pdn.odb,$(FLOW_OUT)/3_scan.odb,pdn))
$(eval $(call openroad_stage,5_global_place.odb,$(FLOW_OUT)/4_pdn.odb,place_global,flow/scan_stitch.tcl flow/bank_registers.tcl))
$(eval $(call openroad_stage,6_detail_place.odb,$(FLOW_OUT)/5_global_place.odb,place_detail))
$(eval $(call openroad_stage,6_1_place_repair.odb,$(FLOW_OUT)/6_detail_place.odb,place_repair,flow/latency.tcl))
$(eval $(call openroad_stage,7_cts.odb,$(FLOW_OUT)/6_1_place_repair.odb,cts,flow/clock_arrival.tcl))
$(eval $(call openroad_stage,8_timing_repair.odb,$(FLOW_OUT)/7_cts.odb,timing_repair,flow/stage_report.tcl flow/clock_arrival.tcl flow/rebuffer.tcl))
$(eval $(call openroad_stage,9_global_route_repair.odb,$(FLOW_OUT)/8_timing_repair.odb,global_route,flow/stage_report.tcl flow/clock_arrival.tcl flow/global_route_setup.tcl))
$(eval $(call openroad_stage,9_global_route.odb,$(FLOW_OUT)/9_global_route_repair.odb,global_route_final,flow/stage_report.tcl flow/rebuffer.tcl flow/global_route_setup.tcl))
$(eval $(call openroad_stage,10_route.odb,$(FLOW_OUT)/9_global_route.odb,route))
$(eval $(call openroad_stage,final/rac.odb,$(FLOW_OUT)/10_route.odb,eco,flow/stage_report.tcl flow/clock_arrival.tcl flow/eco_measure.tcl))

floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/3_scan.odb
pdn: $(FLOW_OUT)/4_pdn.odb
global-place: $(FLOW_OUT)/5_global_place.odb
cts: $(FLOW_OUT)/7_cts.odb
timing-repair: $(FLOW_OUT)/8_timing_repair.odb
global-route: $(FLOW_OUT)/9_global_route.odb
route: $(FLOW_OUT)/10_route.odb
eco final: $(FLOW_OUT)/final/rac.odb

# GDS
$(eval $(call content_stamp,stream,flow/stream.py))

$(FLOW_OUT)/final/rac.gds: $(FLOW_OUT)/final/rac.odb $(FLOW_STAMPS)/stream.md5
	klayout -zz -rd design_name=rac -rd in_def=$(FLOW_OUT)/final/rac.def -rd out_file=$@ -r flow/stream.py \
	    > $(FLOW_LOG)/stream.log 2>&1 || (tail -20 $(FLOW_LOG)/stream.log; rm -f $@; exit 1)
	@test -s $@ || (cat $(FLOW_LOG)/stream.log; exit 1)

gds: $(FLOW_OUT)/final/rac.gds

# HAND-OFF VIEWS
# Written from the final layout: the extraction and the netlists first, then the SDC of each mode and a timing
# model for each corner, each in its own session. OUT_DIR is absolute here, so FLOW_OUT may be either.
VIEWS_DIR = $(FLOW_OUT)/views
VIEWS_ENV = FLOW_DIR=$(CURDIR)/flow OUT_DIR=$(abspath $(FLOW_OUT)) TMPDIR=/tmp
VIEWS_CORNERS = slow typ fast
VIEWS_SCRIPTS = flow/views.tcl flow/views_sdc.tcl flow/views_model.tcl flow/eco_measure.tcl

$(eval $(call content_stamp,views,$(VIEWS_SCRIPTS) $(FLOW_COMMON) $(FLOW_SHIFT_SDC),$(call stage_settings,$(VIEWS_SCRIPTS) flow/libraries.tcl)))

$(VIEWS_DIR)/rac.gds: $(FLOW_OUT)/final/rac.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rac.v $(VIEWS_DIR)/rac_physical.v $(VIEWS_DIR)/rac.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/rac_%.spef) &: \
    $(FLOW_OUT)/final/rac.odb $(FLOW_STAMPS)/views.md5
	@mkdir -p $(FLOW_LOG) $(FLOW_OUT)/reports $(VIEWS_DIR)
	$(VIEWS_ENV) ECO_DB=final/rac.odb ECO_SPEF=views.spef $(OPENROAD) flow/eco_measure.tcl \
	    > $(FLOW_LOG)/views_extract.log 2>&1 || (tail -30 $(FLOW_LOG)/views_extract.log; exit 1)
	$(VIEWS_ENV) $(OPENROAD) flow/views.tcl > $(FLOW_LOG)/views.log 2>&1 || (tail -30 $(FLOW_LOG)/views.log; exit 1)

$(VIEWS_DIR)/rac_func.sdc $(VIEWS_DIR)/rac_shift.sdc: $(VIEWS_DIR)/rac_%.sdc: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/rac_%.spef)
	$(VIEWS_ENV) SDC_FILE=$(CURDIR)/$(if $(filter func,$*),$(FLOW_SDC),$(FLOW_SHIFT_SDC)) VIEW_SDC=$(abspath $@) \
	    $(OPENROAD) flow/views_sdc.tcl > $(FLOW_LOG)/views_sdc_$*.log 2>&1 || (tail -30 $(FLOW_LOG)/views_sdc_$*.log; exit 1)

$(VIEWS_CORNERS:%=$(VIEWS_DIR)/rac_%.lib): $(VIEWS_DIR)/rac_%.lib: $(VIEWS_DIR)/rac_%.spef
	$(VIEWS_ENV) SDC_FILE=$(CURDIR)/$(FLOW_SDC) VIEW_CORNER=$* $(OPENROAD) flow/views_model.tcl \
	    > $(FLOW_LOG)/views_model_$*.log 2>&1 || (tail -30 $(FLOW_LOG)/views_model_$*.log; exit 1)
	@test -s $@ || (echo "$@ was not written"; exit 1)

views: $(VIEWS_DIR)/rac.gds $(VIEWS_DIR)/rac_func.sdc $(VIEWS_DIR)/rac_shift.sdc $(VIEWS_CORNERS:%=$(VIEWS_DIR)/rac_%.lib)

# The models must agree with flat timing of the same netlist and SPEF, and the check must fail on a changed arc.
check-views: views
	python3 scripts/check_views.py $(VIEWS_DIR) $(FLOW_OUT)/lib $(VIEWS_CORNERS)

check-views-fault: views
	python3 scripts/run_views_cases.py $(VIEWS_DIR) $(FLOW_OUT)/lib $(FLOW_OUT)/cases/views

# TIMING
$(eval $(call content_stamp,report_timing,flow/report_timing.tcl flow/latency.tcl $(FLOW_COMMON),$(call stage_settings,flow/report_timing.tcl flow/latency.tcl flow/libraries.tcl)))

$(FLOW_OUT)/timing_%.txt: $(FLOW_OUT)/%.odb $(FLOW_STAMPS)/report_timing.md5
	$(FLOW_ENV) STAGE_DB=$*.odb $(OPENROAD) flow/report_timing.tcl > $(FLOW_LOG)/timing_$*.log 2>&1 \
	    || (tail -30 $(FLOW_LOG)/timing_$*.log; exit 1)

place: $(FLOW_OUT)/6_1_place_repair.odb $(FLOW_OUT)/timing_6_1_place_repair.txt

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

# PIN ORDER
# doc/pin_order.csv is generated from the final database and given to both neighbours.
pin-order: $(FLOW_OUT)/final/rac.odb
	openroad -python -no_splash -exit scripts/pin_order.py write $< doc/pin_order.csv

# LAYOUT CHECKS
check-layout: $(FLOW_OUT)/final/rac.gds
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_OUT)/final/rac.odb flow/settings.tcl --final \
	    > $(FLOW_LOG)/check_floorplan_final.log 2>&1 || (cat $(FLOW_LOG)/check_floorplan_final.log; exit 1)
	tail -1 $(FLOW_LOG)/check_floorplan_final.log
	FLOW_DIR=$(CURDIR)/flow OUT_DIR=$(abspath $(FLOW_OUT)) TMPDIR=/tmp $(OPENROAD) scripts/check_sram_loads.tcl \
	    > $(FLOW_LOG)/check_sram_loads.log 2>&1 || (grep -v '^\[INFO' $(FLOW_LOG)/check_sram_loads.log; exit 1)
	grep -v '^\[INFO' $(FLOW_LOG)/check_sram_loads.log
	python3 scripts/check_gds_layers.py $(FLOW_OUT)/final/rac.gds
	openroad -python -no_splash -exit scripts/pin_order.py check $(FLOW_OUT)/final/rac.odb doc/pin_order.csv
	python3 scripts/run_layout_cases.py $(FLOW_OUT)/final/rac.odb $(FLOW_OUT)/final/rac.gds $(FLOW_OUT)/cases

# SIGN-OFF
# The sign-off run and the project's own checks all run, and the target fails at the end if any of them failed. The
# views come first, since sign-off compares the committed LEF and timing models with the ones just built.
# OPEN passes here as it does for the command, because every item that fails is then listed in signoff/pending.
signoff: $(FLOW_OUT)/final/rac.gds views
	@rm -f $(FLOW_LOG)/check_layout.pass $(FLOW_LOG)/xcheck.pass $(FLOW_LOG)/scan_flush.pass
	-signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(FLOW_LOG)/signoff.log 2>&1
	-$(MAKE) --no-print-directory check-layout && touch $(FLOW_LOG)/check_layout.pass
	-$(MAKE) --no-print-directory xcheck xcheck-fault && touch $(FLOW_LOG)/xcheck.pass
	-$(MAKE) --no-print-directory SCAN_DB=$(FLOW_OUT)/final/rac.odb scan-flush scan-flush-fault && touch $(FLOW_LOG)/scan_flush.pass
	tail -n 1 $(FLOW_LOG)/signoff.log
	tail -n 1 $(FLOW_LOG)/signoff.log | grep -Eq '^SIGNOFF (PASS|OPEN)'
	test -f $(FLOW_LOG)/check_layout.pass
	test -f $(FLOW_LOG)/xcheck.pass
	test -f $(FLOW_LOG)/scan_flush.pass

# The final revision is laid out by the same flow, and its sign-off holds it to the base revision's final layout.
signoff-final: $(FLOW_OUT)/final/rac.odb
	$(MAKE) --no-print-directory signoff FLOW_DESIGN=designs/rac_final.json FLOW_OUT=build/rac_final \
	    SIGNOFF_CONFIG=signoff/rac_final.toml SIGNOFF_OUT=build/signoff/rac_final
