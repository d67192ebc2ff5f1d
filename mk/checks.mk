# PROJECT CHECKS OUTSIDE SIGN-OFF
XCHECK_OUT := build/xcheck
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: xcheck xcheck-fault

# Four-state reset check in Icarus on the synthesized netlist, with the kit's cell and SRAM models.
# The netlist is used because Icarus cannot elaborate the RTL's packed arrays of structs.
XCHECK_NETLIST ?= build/rac/synth.v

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
