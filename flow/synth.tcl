yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(OUT_DIR)

# LIBRARIES
read_liberty -lib $cell_lib
set macro_names {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set blackboxes {}
foreach macro $macro_names {
    read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
    lappend blackboxes --blackboxed-module $macro
}

# Pads and the cells the platform keeps out of logic mapping.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# READ
read_slang -D SYNTHESIS --top rac --ignore-assertions --blackboxed-module sg13g2_slgcp_1 {*}$blackboxes {*}$::env(DESIGN_FILES)
hierarchy -check -top rac

# GENERIC SYNTHESIS
synth -top rac -flatten -noabc

# Flip-flops take the names of their outputs, so equivalence and scan reports can match registers.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
# ABC maps for the period of clk in the func mode.
set clock_period_ps 7140
abc -script $::env(FLOW_DIR)/abc_delay.script -liberty $cell_lib -D $clock_period_ps {*}$dont_use

# ABC's fanout buffers are removed here, as placement would remove them, so that the netlist counts the cells that
# placement starts from. Placement repair buffers the placed wires.
techmap -map $::env(FLOW_DIR)/abc_buffers.v t:sg13g2_buf_*
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $cell_lib
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
