// Response steering from the eight bank output registers, zero for a response without data.
module rac_steer (
    input  logic [511:0] bank_data,     // {bank 7, ..., bank 0}
    input  logic [2:0]   select,
    input  logic         enable,        // clear for a write acknowledgment or an error
    output logic [63:0]  data
);

    logic [63:0] pair_data [4];
    logic [63:0] tower_data [2];
    logic        upper;
    logic        lower;

    // The two banks of a channel meet first and the two towers last, so the
    // final mux sits at the center column beside the response queue. The
    // enable joins the registered tower select, which keeps the zeroing of
    // acknowledgments off the data path.
    for (genvar p = 0; p < 4; p++) begin : g_pair
        assign pair_data[p] = select[0] ? bank_data[128*p+64 +: 64] : bank_data[128*p +: 64];
    end

    for (genvar t = 0; t < 2; t++) begin : g_tower
        assign tower_data[t] = select[1] ? pair_data[2*t+1] : pair_data[2*t];
    end

    assign upper = enable & select[2];
    assign lower = enable & ~select[2];
    assign data = ({64{upper}} & tower_data[1]) | ({64{lower}} & tower_data[0]);

endmodule
