// Hit and miss counters, protocol error count and parity status of the core domain.
module rac_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        count_en,

    // EVENTS
    input  logic        read_hit,
    input  logic        read_miss,
    input  logic        write_hit,
    input  logic        write_miss,
    input  logic        proto_error,
    input  logic        parity_error,
    input  logic [5:0]  parity_set,
    input  logic [1:0]  parity_way,

    // CLEAR HANDSHAKE
    input  logic        parity_clear_req,
    output logic        parity_clear_ack,

    // STATUS
    output logic [31:0] read_hit_count,
    output logic [31:0] read_miss_count,
    output logic [31:0] write_hit_count,
    output logic [31:0] write_miss_count,
    output logic [31:0] proto_error_count,
    output logic        parity_flag,
    output logic [7:0]  parity_count,
    output logic [5:0]  parity_last_set,
    output logic [1:0]  parity_last_way
);

    logic parity_clear;
    logic count_enable;         // core copy of CTRL.COUNT_EN

    // COUNT ENABLE COPY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_enable <= 1'b1;
        end else begin
            count_enable <= count_en;
        end
    end

    // COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hit_count <= 32'd0;
            read_miss_count <= 32'd0;
            write_hit_count <= 32'd0;
            write_miss_count <= 32'd0;
            proto_error_count <= 32'd0;
        end else begin
            if (read_hit & count_enable) begin
                read_hit_count <= read_hit_count + 32'd1;
            end
            if (read_miss & count_enable) begin
                read_miss_count <= read_miss_count + 32'd1;
            end
            if (write_hit & count_enable) begin
                write_hit_count <= write_hit_count + 32'd1;
            end
            if (write_miss & count_enable) begin
                write_miss_count <= write_miss_count + 32'd1;
            end
            if (proto_error) begin
                proto_error_count <= proto_error_count + 32'd1;
            end
        end
    end

    // PARITY STATUS
    // The acknowledgment is the request delayed by one cycle, so each request
    // clears the status once.
    assign parity_clear = parity_clear_req & ~parity_clear_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_clear_ack <= 1'b0;
            parity_flag <= 1'b0;
            parity_count <= 8'd0;
            parity_last_set <= 6'd0;
            parity_last_way <= 2'd0;
        end else begin
            parity_clear_ack <= parity_clear_req;
            if (parity_clear) begin
                parity_flag <= 1'b0;
                parity_count <= 8'd0;
            end else if (parity_error) begin
                parity_flag <= 1'b1;
                parity_count <= parity_count + {7'd0, parity_count != 8'hFF};
            end
            if (parity_error) begin
                parity_last_set <= parity_set;
                parity_last_way <= parity_way;
            end
        end
    end

endmodule
