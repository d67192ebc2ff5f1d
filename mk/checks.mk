# PROJECT CHECKS OUTSIDE SIGN-OFF
# Each build folder keeps its own check outputs. With one shared folder, the final revision's scan flush took the
# base revision's scan netlist, which was newer than the final database, and failed on 906 bits.
FLOW_OUT ?= build/rac
XCHECK_OUT := $(FLOW_OUT)/xcheck
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: xcheck xcheck-fault

# Four-state reset check in Icarus on the synthesized netlist, with the kit's cell and SRAM models.
# The netlist is used because Icarus cannot elaborate the RTL's packed arrays of structs.
XCHECK_NETLIST ?= $(FLOW_OUT)/synth.v

$(XCHECK_OUT)/xcheck.vvp: tests/xcheck/rac_xcheck_tb.sv $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_OUT)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s rac_xcheck_tb tests/xcheck/rac_xcheck_tb.sv $(XCHECK_NETLIST) \
	    $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(XCHECK_OUT)/compile.log 2>&1 \
	    || (grep -v 'sorry: ifnone' $(XCHECK_OUT)/compile.log; exit 1)

xcheck: $(XCHECK_OUT)/xcheck.vvp
	vvp -n $< > $(XCHECK_OUT)/xcheck.log 2>&1; cat $(XCHECK_OUT)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_OUT)/xcheck.log

# The check must fail when the resets never act.
xcheck-fault: $(XCHECK_OUT)/xcheck.vvp
	vvp -n $< +skip_reset > $(XCHECK_OUT)/xcheck_fault.log 2>&1; tail -3 $(XCHECK_OUT)/xcheck_fault.log
	grep -q '^XCHECK FAIL' $(XCHECK_OUT)/xcheck_fault.log

# SCAN SHIFT SIMULATION
# Every chain is flushed with a pseudo-random sequence in Icarus on the stitched netlist.
SCAN_OUT := $(FLOW_OUT)/scan
SCAN_DB ?= $(FLOW_OUT)/6_detail_place.odb
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SCAN_LENGTHS = $(shell awk '$$1 == "chain" {printf "+length%s=%s ", $$2, $$4}' $(SCAN_CHAINS))

.PHONY: scan-flush scan-flush-fault

$(SCAN_OUT)/rac_scan.v: $(SCAN_DB) flow/scan_netlist.tcl
	@mkdir -p $(SCAN_OUT)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ openroad -exit -no_init -no_splash flow/scan_netlist.tcl > $(SCAN_OUT)/netlist.log 2>&1

# The kit's register models switch Q with no delay, so a register behind a deeper branch of the clock tree takes
# its neighbour's new value. A run-time copy gives every register output 100 ps.
$(SCAN_OUT)/sg13g2_stdcell_delayed.v: $(CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(SCAN_OUT)
	sed 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.1 (Q, int_fwire_IQ);/' $< > $@
	test $$(grep -c 'buf #0.1 (Q, int_fwire_IQ)' $@) -gt 10

$(SCAN_OUT)/scan.vvp: tests/scan/rac_scan_tb.sv $(SCAN_OUT)/rac_scan.v $(SCAN_OUT)/sg13g2_stdcell_delayed.v
	iverilog -g2012 -DFUNCTIONAL -o $@ -s rac_scan_tb tests/scan/rac_scan_tb.sv $(SCAN_OUT)/rac_scan.v \
	    $(SCAN_OUT)/sg13g2_stdcell_delayed.v $(CELL_MODELS)/sg13g2_udp.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(SCAN_OUT)/compile.log 2>&1 \
	    || (grep -v 'sorry: ifnone' $(SCAN_OUT)/compile.log; exit 1)

scan-flush: $(SCAN_OUT)/scan.vvp
	test $$(grep -c '^chain' $(SCAN_CHAINS)) -eq 8
	vvp -n $< $(SCAN_LENGTHS) > $(SCAN_OUT)/scan.log 2>&1; tail -3 $(SCAN_OUT)/scan.log
	grep -q '^SCAN PASS' $(SCAN_OUT)/scan.log

# The flush must fail when a chain is taken one flop longer than it is.
scan-flush-fault: $(SCAN_OUT)/scan.vvp
	vvp -n $< +length3=$$(awk '$$1 == "chain" && $$2 == 3 {print $$4 + 1}' $(SCAN_CHAINS)) $(SCAN_LENGTHS) \
	    > $(SCAN_OUT)/scan_fault.log 2>&1; tail -2 $(SCAN_OUT)/scan_fault.log
	grep -q '^SCAN FAIL' $(SCAN_OUT)/scan_fault.log
