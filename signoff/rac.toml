include = "signoff/rac.limits.toml"
design = "design.json"
# The flat run of about 60,000 cells and eleven SRAMs needs longer than the default time-outs.
patience = 4
# clk and cfg_clk come from one source at a fixed phase, their edges within 100 ps at the pins (integration notes, Clocks).
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/rac/synth.v"
odb = "build/rac/final/rac.odb"
gds = "build/rac/final/rac.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into eight chains after global placement, so scan_out loses its RTL tie"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so the low bit of every AXI4-Lite response is zero"

[[allow]]
what = "constant_output"
names = ["pe_miss_tag[4]"]
reason = "miss tags are the tracker entry numbers, 0 to 15 with 16 entries, and the fifth bit serves builds with more than 16"

[[allow]]
what = "unread_input"
names = ["axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the writable fields are bits 2 to 0 of CTRL and the write-1-to-clear bit 0 of PARITY, all in byte 0, so the upper data bits and their strobes are not read"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "asynchronous core reset, sampled as data by both stages of the two-stage synchronizer, so that assertion and release both take effect at the second clk edge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.meta"]
modes = ["func"]
reason = "asynchronous register reset, sampled as data by both stages of the two-stage synchronizer, so that assertion and release both take effect at the second cfg_clk edge"

[[timing.macro_pin]]
name = ["*u_sram/A_DOUT[*]"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF, a limit no load meets"

# The LEF abstract and the timing models are committed for the chip; make views writes them again from the final
# layout, and they must equal the committed ones.
[[rebuilt]]
committed = "views/rac/rac.lef"
built = "build/rac/views/rac.lef"

[[rebuilt]]
committed = "views/rac/*.lib"
built = "build/rac/views/*.lib"
