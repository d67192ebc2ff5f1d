// Word-valid remote access cache of the node controller.
module rac #(
    parameter int TRACKER_ENTRIES = 16
) (
    // CLOCKS, RESETS AND TEST
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // PROCESSOR BRIDGE REQUEST
    input  logic        pb_req_valid,
    output logic        pb_req_ready,
    input  logic        pb_req_write,
    input  logic [39:0] pb_req_addr,
    input  logic [7:0]  pb_req_be,
    input  logic [63:0] pb_req_wdata,
    input  logic [5:0]  pb_req_id,

    // PROCESSOR BRIDGE RESPONSE
    output logic        pb_rsp_valid,
    input  logic        pb_rsp_ready,
    output logic [5:0]  pb_rsp_id,
    output logic [63:0] pb_rsp_rdata,
    output logic        pb_rsp_write,
    output logic        pb_rsp_error,

    // PROTOCOL ENGINE MISS REQUEST
    output logic        pe_miss_valid,
    input  logic        pe_miss_ready,
    output logic [33:0] pe_miss_line,
    output logic [7:0]  pe_miss_mask,
    output logic [4:0]  pe_miss_tag,

    // PROTOCOL ENGINE WRITEBACK
    output logic        pe_wb_valid,
    input  logic        pe_wb_ready,
    output logic [33:0] pe_wb_line,
    output logic [7:0]  pe_wb_mask,
    output logic [2:0]  pe_wb_word,
    output logic [63:0] pe_wb_data,
    output logic        pe_wb_last,

    // PROTOCOL ENGINE FILL
    input  logic        pe_fill_valid,
    output logic        pe_fill_ready,
    input  logic [4:0]  pe_fill_tag,
    input  logic [2:0]  pe_fill_word,
    input  logic [63:0] pe_fill_data,

    // PROTOCOL ENGINE INVALIDATION AND ACKNOWLEDGMENT
    input  logic        pe_inv_valid,
    output logic        pe_inv_ready,
    input  logic [33:0] pe_inv_line,
    input  logic [7:0]  pe_inv_mask,
    output logic        pe_ack_valid,
    input  logic        pe_ack_ready,
    output logic [33:0] pe_ack_line,

    // CONFIGURATION AXI4-LITE
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp
);

endmodule
