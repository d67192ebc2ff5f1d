// Writeback buffer control and the beats of one line on pe_wb_*.
module rac_writeback (
    input  logic         clk,
    input  logic         rst_n,

    // LOAD OF C2
    input  logic         load,              // the victim read is in the bank commands of this cycle
    input  logic [33:0]  load_line,
    input  logic [7:0]   load_mask,
    output logic         busy,
    output logic [33:0]  line,
    output logic         done,              // last beat transferred at this edge

    // WORDS OF THE BANKS
    input  logic [511:0] bank_words,        // wb_data of banks 7 to 0

    // WRITEBACK PORT
    output logic         pe_wb_valid,
    input  logic         pe_wb_ready,
    output logic [33:0]  pe_wb_line,
    output logic [7:0]   pe_wb_mask,
    output logic [2:0]   pe_wb_word,
    output logic [63:0]  pe_wb_data,
    output logic         pe_wb_last
);

    logic [7:0]  mask;
    logic [7:0]  remaining;
    logic [1:0]  settle;                    // cycles until wb_data holds the victim
    logic [2:0]  word;
    logic [7:0]  word_bit;
    logic [7:0]  bank_pick;                 // one-hot bank of the next beat
    logic [2:0]  word_hold;                 // first word left if this cycle's beat stays
    logic [2:0]  word_step;                 // first word left if this cycle's beat goes
    logic [2:0]  word_next;
    logic        advance;
    logic [63:0] picked_word;

    // BUFFER STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            remaining <= '0;
            settle <= '0;
        end else if (load) begin
            busy <= 1'b1;
            remaining <= load_mask;
            settle <= 2'd2;
        end else begin
            if (done) begin
                busy <= 1'b0;
            end
            if (advance) begin
                remaining <= remaining & ~word_bit;
            end
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

    // The idle buffer samples the C2 victim at every edge, because the load is decided too late for
    // an enable. Its line and mask are read only while busy.
    always_ff @(posedge clk) begin
        if (!busy) begin
            line <= load_line;
            mask <= load_mask;
        end
    end

    // NEXT BEAT
    // The word and its bank are registered a cycle ahead, because the bank words sit in both towers and the select
    // must not add the priority pick to the wires across the die. They come from the buffer state alone. A load
    // holds the first beat back for two edges, and by then they follow the loaded mask and line.
    // Both candidates come from registers alone, and the handshake only selects between them, because pe_wb_ready
    // arrives 3.2 ns into the cycle: through the priority pick it took 16 gates from the port to bank_pick, 0.77 ns
    // short after the clock tree (run 23).
    function automatic logic [2:0] first_word(input logic [7:0] words);
        first_word = '0;
        for (int w = 7; w >= 0; w--) begin
            if (words[w]) begin
                first_word = 3'(w);
            end
        end
    endfunction

    assign word_hold = first_word(remaining);
    assign word_step = first_word(remaining & ~word_bit);
    assign word_next = advance ? word_step : word_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
            bank_pick <= '0;
        end else begin
            word <= word_next;
            bank_pick <= advance ? 8'b1 << (word_step ^ line[2:0]) : 8'b1 << (word_hold ^ line[2:0]);
        end
    end

    assign word_bit = 8'b1 << word;
    assign advance = busy & (settle == 2'd0) & |remaining & (~pe_wb_valid | pe_wb_ready);
    assign done = pe_wb_valid & pe_wb_ready & pe_wb_last;

    // BANK WORD SELECT
    always_comb begin
        picked_word = '0;
        for (int b = 0; b < 8; b++) begin
            picked_word |= bank_words[64*b +: 64] & {64{bank_pick[b]}};
        end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pe_wb_valid <= 1'b0;
        end else if (advance) begin
            pe_wb_valid <= 1'b1;
        end else if (pe_wb_ready) begin
            pe_wb_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            pe_wb_line <= line;
            pe_wb_mask <= mask;
            pe_wb_word <= word;
            pe_wb_data <= picked_word;
            pe_wb_last <= (remaining == word_bit);
        end
    end

    // CHECKS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(load && busy))
            else $error("rac_writeback: victim read while the buffer is busy");
        end
    end

endmodule
