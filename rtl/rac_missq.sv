// Miss request output register, loaded from the tracker's words still to send.
module rac_missq (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        send_valid,
    input  logic [4:0]  send_tag,
    input  logic [33:0] send_line,
    input  logic [7:0]  send_mask,
    output logic        send_take,

    output logic        pe_miss_valid,
    input  logic        pe_miss_ready,
    output logic [33:0] pe_miss_line,
    output logic [7:0]  pe_miss_mask,
    output logic [4:0]  pe_miss_tag
);

    assign send_take = send_valid & (~pe_miss_valid | pe_miss_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pe_miss_valid <= 1'b0;
        end else if (send_take) begin
            pe_miss_valid <= 1'b1;
        end else if (pe_miss_ready) begin
            pe_miss_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (send_take) begin
            pe_miss_line <= send_line;
            pe_miss_mask <= send_mask;
            pe_miss_tag <= send_tag;
        end
    end

endmodule
