source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)

# Flops become scan flops here, because scan_replace crashes on IHP once the power grid exists.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

write_db $::env(OUT_DIR)/3_scan.odb
