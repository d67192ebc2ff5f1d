// AXI4-Lite slave and configuration registers of the cfg_clk domain.
module rac_regs (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,

    // AXI4-LITE SLAVE
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] axi_wdata,      // bits 2:0 are writable
    input  logic [3:0]  axi_wstrb,      // byte 0 only
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,

    // CONTROL TO THE CORE
    output logic        ctrl_enable,
    output logic        ctrl_parity_en,
    output logic        ctrl_count_en,
    output logic        parity_clear_req,
    input  logic        parity_clear_ack,

    // STATUS FROM THE CORE
    input  logic [31:0] read_hit_count,
    input  logic [31:0] read_miss_count,
    input  logic [31:0] write_hit_count,
    input  logic [31:0] write_miss_count,
    input  logic [31:0] proto_error_count,
    input  logic        parity_flag,
    input  logic [7:0]  parity_count,
    input  logic [5:0]  parity_last_set,
    input  logic [1:0]  parity_last_way
);

    localparam logic [11:0] ADDR_CTRL       = 12'h000;
    localparam logic [11:0] ADDR_PARITY     = 12'h004;
    localparam logic [11:0] ADDR_READ_HIT   = 12'h010;
    localparam logic [11:0] ADDR_READ_MISS  = 12'h014;
    localparam logic [11:0] ADDR_WRITE_HIT  = 12'h018;
    localparam logic [11:0] ADDR_WRITE_MISS = 12'h01C;
    localparam logic [11:0] ADDR_PROTO_ERR  = 12'h020;

    logic        aw_take;
    logic        w_take;
    logic        b_done;
    logic        ar_take;
    logic        r_done;
    logic        aw_held;           // address taken, write not yet done
    logic        w_held;            // data taken, write not yet done
    logic        write_go;
    logic        aw_held_next;
    logic        w_held_next;
    logic        bvalid_next;
    logic        rvalid_next;
    logic        write_error;       // address not a multiple of 4
    logic        write_ctrl;
    logic        write_parity;
    logic        write_byte0;
    logic [2:0]  write_bits;
    logic [31:0] read_value;

    // WRITE HANDSHAKE
    assign aw_take = axi_awvalid & axi_awready;
    assign w_take = axi_wvalid & axi_wready;
    assign b_done = axi_bvalid & axi_bready;
    assign write_go = aw_held & w_held;

    assign aw_held_next = aw_take | (aw_held & ~write_go);
    assign w_held_next = w_take | (w_held & ~write_go);
    assign bvalid_next = write_go | (axi_bvalid & ~b_done);

    // Ready stays low in reset and rises at the first edge after it.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_bresp <= 2'b00;
        end else begin
            aw_held <= aw_held_next;
            w_held <= w_held_next;
            axi_awready <= ~aw_held_next & ~bvalid_next;
            axi_wready <= ~w_held_next & ~bvalid_next;
            axi_bvalid <= bvalid_next;
            if (write_go) begin
                axi_bresp <= {write_error, 1'b0};
            end
        end
    end

    // Only byte 0 holds writable bits.
    always_ff @(posedge cfg_clk) begin
        if (aw_take) begin
            write_error <= (axi_awaddr[1:0] != 2'b00);
            write_ctrl <= (axi_awaddr == ADDR_CTRL);
            write_parity <= (axi_awaddr == ADDR_PARITY);
        end
        if (w_take) begin
            write_byte0 <= axi_wstrb[0];
            write_bits <= axi_wdata[2:0];
        end
    end

    // CTRL
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            ctrl_enable <= 1'b1;
            ctrl_parity_en <= 1'b1;
            ctrl_count_en <= 1'b1;
        end else if (write_go & write_ctrl & write_byte0) begin
            ctrl_enable <= write_bits[0];
            ctrl_parity_en <= write_bits[1];
            ctrl_count_en <= write_bits[2];
        end
    end

    // PARITY CLEAR REQUEST
    // A clear written while ack is still high would be lost. It cannot happen,
    // because the next write completes at least two cfg_clk cycles after req
    // falls, and ack falls one clk cycle after req.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            parity_clear_req <= 1'b0;
        end else if (parity_clear_ack) begin
            parity_clear_req <= 1'b0;
        end else if (write_go & write_parity & write_byte0 & write_bits[0]) begin
            parity_clear_req <= 1'b1;
        end
    end

    // READ DECODE
    // Core registers are sampled directly. This is a timed path, because every
    // rising edge of cfg_clk coincides with a rising edge of clk.
    always_comb begin
        case (axi_araddr)
            ADDR_CTRL:       read_value = {29'd0, ctrl_count_en, ctrl_parity_en, ctrl_enable};
            ADDR_PARITY:     read_value = {8'd0, parity_last_way, parity_last_set, parity_count, 7'd0, parity_flag};
            ADDR_READ_HIT:   read_value = read_hit_count;
            ADDR_READ_MISS:  read_value = read_miss_count;
            ADDR_WRITE_HIT:  read_value = write_hit_count;
            ADDR_WRITE_MISS: read_value = write_miss_count;
            ADDR_PROTO_ERR:  read_value = proto_error_count;
            default:         read_value = 32'd0;
        endcase
    end

    // READ HANDSHAKE
    assign ar_take = axi_arvalid & axi_arready;
    assign r_done = axi_rvalid & axi_rready;
    assign rvalid_next = ar_take | (axi_rvalid & ~r_done);

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            axi_arready <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_rresp <= 2'b00;
        end else begin
            axi_arready <= ~rvalid_next;
            axi_rvalid <= rvalid_next;
            if (ar_take) begin
                axi_rresp <= {axi_araddr[1:0] != 2'b00, 1'b0};
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (ar_take) begin
            axi_rdata <= read_value;
        end
    end

endmodule
