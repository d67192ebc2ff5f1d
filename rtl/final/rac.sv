// Word-valid remote access cache of the node controller, final revision with fill forwarding.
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

    // RESETS
    logic core_rst_n;
    logic cfg_core_rst_n;

    rac_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    rac_reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_core_rst_n)
    );

    // Scan chains are stitched in the layout.
    assign scan_out = 8'd0;

    // DECLARATIONS
    logic         ctrl_enable;
    logic         ctrl_parity_en;
    logic         ctrl_count_en;
    logic         parity_clear_req;
    logic         parity_clear_ack;
    logic [31:0]  read_hit_count;
    logic [31:0]  read_miss_count;
    logic [31:0]  write_hit_count;
    logic [31:0]  write_miss_count;
    logic [31:0]  proto_error_count;
    logic         parity_flag;
    logic [7:0]   parity_count;
    logic [5:0]   parity_last_set;
    logic [1:0]   parity_last_way;

    logic         read_hit;
    logic         read_miss;
    logic         write_hit;
    logic         write_miss;
    logic         proto_error;
    logic         parity_error;
    logic [5:0]   parity_set;
    logic [1:0]   parity_way;

    logic [3:0]   response_count;
    logic         response_push;
    logic [5:0]   response_id;
    logic         response_write;
    logic         response_error;
    logic [2:0]   response_bank;
    logic [63:0]  response_data;

    logic [2:0]   forward_held;
    logic         forward_free;
    logic         forward_load;
    logic [23:0]  forward_ids;
    logic         forward_grant;
    logic [3:0]   forward_take;
    logic         forward_push;
    logic [5:0]   forward_id;
    logic [63:0]  forward_data;

    logic         tag0_enable;
    logic         tag0_write;
    logic         tag1_enable;
    logic         tag1_write;
    logic         tag_read;
    logic [5:0]   tag_addr;
    logic [63:0]  tag_wdata;
    logic [63:0]  tag_mask;
    logic [63:0]  tag0_rdata;
    logic [63:0]  tag1_rdata;
    logic         mask_enable;
    logic         mask_write;
    logic         mask_read;
    logic [5:0]   mask_addr;
    logic [63:0]  mask_wdata;
    logic [63:0]  mask_bits;
    logic [63:0]  mask_rdata;

    logic [7:0]   bank_read;
    logic [7:0]   bank_write;
    logic [7:0]   bank_may_access;
    logic [7:0]   bank_may_write;
    logic [63:0]  bank_addr;
    logic [63:0]  bank_be;
    logic [7:0]   bank_fill;
    logic         bank_victim;
    logic [63:0]  write_data;
    logic [63:0]  fill_data;
    logic [511:0] bank_read_data;
    logic [511:0] bank_wb_data;

    // REQUEST PIPELINE
    rac_pipe #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_pipe (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .ctrl_enable    (ctrl_enable),
        .ctrl_parity_en (ctrl_parity_en),
        .pb_req_valid   (pb_req_valid),
        .pb_req_ready   (pb_req_ready),
        .pb_req_write   (pb_req_write),
        .pb_req_addr    (pb_req_addr),
        .pb_req_be      (pb_req_be),
        .pb_req_wdata   (pb_req_wdata),
        .pb_req_id      (pb_req_id),
        .response_count (response_count),
        .response_push  (response_push),
        .response_id    (response_id),
        .response_write (response_write),
        .response_error (response_error),
        .response_bank  (response_bank),
        .forward_held   (forward_held),
        .forward_free   (forward_free),
        .forward_load   (forward_load),
        .forward_ids    (forward_ids),
        .forward_grant  (forward_grant),
        .forward_take   (forward_take),
        .tag0_enable    (tag0_enable),
        .tag0_write     (tag0_write),
        .tag1_enable    (tag1_enable),
        .tag1_write     (tag1_write),
        .tag_read       (tag_read),
        .tag_addr       (tag_addr),
        .tag_wdata      (tag_wdata),
        .tag_mask       (tag_mask),
        .tag0_rdata     (tag0_rdata),
        .tag1_rdata     (tag1_rdata),
        .mask_enable    (mask_enable),
        .mask_write     (mask_write),
        .mask_read      (mask_read),
        .mask_addr      (mask_addr),
        .mask_wdata     (mask_wdata),
        .mask_bits      (mask_bits),
        .mask_rdata     (mask_rdata),
        .bank_read      (bank_read),
        .bank_write     (bank_write),
        .bank_may_access (bank_may_access),
        .bank_may_write (bank_may_write),
        .bank_addr      (bank_addr),
        .bank_be        (bank_be),
        .bank_fill      (bank_fill),
        .bank_victim    (bank_victim),
        .write_data     (write_data),
        .fill_data      (fill_data),
        .bank_wb_data   (bank_wb_data),
        .pe_miss_valid  (pe_miss_valid),
        .pe_miss_ready  (pe_miss_ready),
        .pe_miss_line   (pe_miss_line),
        .pe_miss_mask   (pe_miss_mask),
        .pe_miss_tag    (pe_miss_tag),
        .pe_wb_valid    (pe_wb_valid),
        .pe_wb_ready    (pe_wb_ready),
        .pe_wb_line     (pe_wb_line),
        .pe_wb_mask     (pe_wb_mask),
        .pe_wb_word     (pe_wb_word),
        .pe_wb_data     (pe_wb_data),
        .pe_wb_last     (pe_wb_last),
        .pe_fill_valid  (pe_fill_valid),
        .pe_fill_ready  (pe_fill_ready),
        .pe_fill_tag    (pe_fill_tag),
        .pe_fill_word   (pe_fill_word),
        .pe_fill_data   (pe_fill_data),
        .pe_inv_valid   (pe_inv_valid),
        .pe_inv_ready   (pe_inv_ready),
        .pe_inv_line    (pe_inv_line),
        .pe_inv_mask    (pe_inv_mask),
        .pe_ack_valid   (pe_ack_valid),
        .pe_ack_ready   (pe_ack_ready),
        .pe_ack_line    (pe_ack_line),
        .read_hit       (read_hit),
        .read_miss      (read_miss),
        .write_hit      (write_hit),
        .write_miss     (write_miss),
        .proto_error    (proto_error),
        .parity_error   (parity_error),
        .parity_set     (parity_set),
        .parity_way     (parity_way)
    );

    // TAG AND MASK MACROS
    rac_sram_64x64 u_tag0 (
        .clk      (clk),
        .enable   (tag0_enable),
        .write    (tag0_write),
        .read     (tag_read),
        .addr     (tag_addr),
        .wdata    (tag_wdata),
        .bit_mask (tag_mask),
        .rdata    (tag0_rdata)
    );

    rac_sram_64x64 u_tag1 (
        .clk      (clk),
        .enable   (tag1_enable),
        .write    (tag1_write),
        .read     (tag_read),
        .addr     (tag_addr),
        .wdata    (tag_wdata),
        .bit_mask (tag_mask),
        .rdata    (tag1_rdata)
    );

    rac_sram_64x64 u_mask (
        .clk      (clk),
        .enable   (mask_enable),
        .write    (mask_write),
        .read     (mask_read),
        .addr     (mask_addr),
        .wdata    (mask_wdata),
        .bit_mask (mask_bits),
        .rdata    (mask_rdata)
    );

    // DATA BANKS
    for (genvar b = 0; b < 8; b++) begin : g_bank
        rac_bank #(
            .INDEX (b)
        ) u_bank (
            .clk        (clk),
            .rst_n      (core_rst_n),
            .scan_en    (scan_en),
            .cmd_read   (bank_read[b]),
            .cmd_write  (bank_write[b]),
            .cmd_may_access (bank_may_access[b]),
            .cmd_may_write (bank_may_write[b]),
            .cmd_addr   (bank_addr[8*b +: 8]),
            .cmd_be     (bank_be[8*b +: 8]),
            .cmd_fill   (bank_fill[b]),
            .cmd_victim (bank_victim),
            .write_data (write_data),
            .fill_data  (fill_data),
            .read_data  (bank_read_data[64*b +: 64]),
            .wb_data    (bank_wb_data[64*b +: 64])
        );
    end

    // RESPONSE PATH
    rac_steer u_steer (
        .bank_data (bank_read_data),
        .select    (response_bank),
        .enable    (~response_write & ~response_error),
        .data      (response_data)
    );

    rac_forward u_forward (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .load      (forward_load),
        .fill_data (fill_data),
        .fill_ids  (forward_ids),
        .grant     (forward_grant),
        .take      (forward_take),
        .push      (forward_push),
        .push_id   (forward_id),
        .push_data (forward_data),
        .held      (forward_held),
        .free      (forward_free)
    );

    rac_rspq #(
        .DEPTH (rac_pkg::RESPONSE_DEPTH)
    ) u_rspq (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .push         (response_push),
        .push_id      (response_id),
        .push_write   (response_write),
        .push_error   (response_error),
        .push_data    (response_data),
        .forward_push (forward_push),
        .forward_id   (forward_id),
        .forward_data (forward_data),
        .pb_rsp_valid (pb_rsp_valid),
        .pb_rsp_ready (pb_rsp_ready),
        .pb_rsp_id    (pb_rsp_id),
        .pb_rsp_rdata (pb_rsp_rdata),
        .pb_rsp_write (pb_rsp_write),
        .pb_rsp_error (pb_rsp_error),
        .pop          (),
        .count        (response_count)
    );

    // COUNTERS AND PARITY STATUS
    rac_stats u_stats (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .count_en          (ctrl_count_en),
        .read_hit          (read_hit),
        .read_miss         (read_miss),
        .write_hit         (write_hit),
        .write_miss        (write_miss),
        .proto_error       (proto_error),
        .parity_error      (parity_error),
        .parity_set        (parity_set),
        .parity_way        (parity_way),
        .parity_clear_req  (parity_clear_req),
        .parity_clear_ack  (parity_clear_ack),
        .read_hit_count    (read_hit_count),
        .read_miss_count   (read_miss_count),
        .write_hit_count   (write_hit_count),
        .write_miss_count  (write_miss_count),
        .proto_error_count (proto_error_count),
        .parity_flag       (parity_flag),
        .parity_count      (parity_count),
        .parity_last_set   (parity_last_set),
        .parity_last_way   (parity_last_way)
    );

    // CONFIGURATION REGISTERS
    rac_regs u_regs (
        .cfg_clk           (cfg_clk),
        .cfg_rst_n         (cfg_core_rst_n),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .ctrl_enable       (ctrl_enable),
        .ctrl_parity_en    (ctrl_parity_en),
        .ctrl_count_en     (ctrl_count_en),
        .parity_clear_req  (parity_clear_req),
        .parity_clear_ack  (parity_clear_ack),
        .read_hit_count    (read_hit_count),
        .read_miss_count   (read_miss_count),
        .write_hit_count   (write_hit_count),
        .write_miss_count  (write_miss_count),
        .proto_error_count (proto_error_count),
        .parity_flag       (parity_flag),
        .parity_count      (parity_count),
        .parity_last_set   (parity_last_set),
        .parity_last_way   (parity_last_way)
    );

endmodule
