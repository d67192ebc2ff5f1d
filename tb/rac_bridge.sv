module rac_bridge (
    input  logic        clk,

    output logic        pb_req_valid,
    input  logic        pb_req_ready,
    output logic        pb_req_write,
    output logic [39:0] pb_req_addr,
    output logic [7:0]  pb_req_be,
    output logic [63:0] pb_req_wdata,
    output logic [5:0]  pb_req_id,

    input  logic        pb_rsp_valid,
    output logic        pb_rsp_ready,
    input  logic [5:0]  pb_rsp_id,
    input  logic [63:0] pb_rsp_rdata,
    input  logic        pb_rsp_write,
    input  logic        pb_rsp_error
);
    import rac_ref_pkg::*;
    import rac_tb_pkg::*;

    rac_request current;

    function automatic int free_id();
        int candidates[$];
        for (int id = 0; id < 64; id++)
            if (!model.outstanding.exists(id))
                candidates.push_back(id);
        if (candidates.size() == 0)
            return -1;
        return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    // A read waited for a fill when the last good beat of its word before the
    // response transferred after the read was accepted. The engine may record
    // a beat of this same edge first, so only earlier beats count.
    function automatic longint fill_wait(input word_key_t key, input longint accept_cycle);
        longint beat = -1;
        if (last_beat.exists(key) && last_beat[key] < cycle)
            beat = last_beat[key];
        else if (previous_beat.exists(key) && previous_beat[key] < cycle)
            beat = previous_beat[key];
        return beat > accept_cycle ? cycle - beat : -1;
    endfunction

    initial begin
        pb_req_valid = 0;
        pb_req_write = 0;
        pb_req_addr  = '0;
        pb_req_be    = '0;
        pb_req_wdata = '0;
        pb_req_id    = '0;
        pb_rsp_ready = 0;
    end

    always @(posedge clk) begin
        if (core_drop) begin
            current = null;
            pb_req_valid <= 0;
            pb_rsp_ready <= 0;
        end else begin
            // RESPONSE
            if (trace && pb_rsp_valid && pb_rsp_ready)
                $display("%0d rsp id %0d data %h write %0b error %0b", cycle, pb_rsp_id, pb_rsp_rdata, pb_rsp_write,
                         pb_rsp_error);
            if (trace && pb_req_valid && pb_req_ready)
                $display("%0d req id %0d write %0b address %h be %h data %h", cycle, pb_req_id, pb_req_write,
                         pb_req_addr, pb_req_be, pb_req_wdata);
            if (pb_rsp_valid && pb_rsp_ready) begin
                rac_request request;
                request = model.outstanding.exists(pb_rsp_id) ? model.outstanding[pb_rsp_id] : null;
                if (!model.respond(pb_rsp_id, pb_rsp_write, pb_rsp_error, pb_rsp_rdata, cycle))
                    fail(model.failure);
                last_response_cycle = cycle;
                if (request != null && !request.write)
                    request.fill_wait = fill_wait(request.key(), request.accept_cycle);
                if (request != null) begin
                    latency_sum += cycle - request.accept_cycle;
                    latency_count++;
                    if (cycle - request.accept_cycle == 6)
                        fixed_latency_count++;
                end
            end

            if (pb_req_valid && !pb_req_ready)
                ready_low_cycles++;
            if (!pb_req_valid)
                offer_gap_cycles++;

            // ACCEPTANCE
            if (pb_req_valid && pb_req_ready && current != null) begin
                model.accept(current, cycle);
                accepted_count++;
                if (first_accept_cycle < 0)
                    first_accept_cycle = cycle;
                last_accept_cycle = cycle;
                current = null;
            end

            // NEXT REQUEST
            if (current == null && bridge_queue.size() > 0) begin
                int id;
                id = free_id();
                if (id >= 0) begin
                    current = bridge_queue.pop_front();
                    current.id = id;
                    pb_req_valid <= 1;
                    pb_req_write <= current.write;
                    pb_req_addr  <= current.address;
                    pb_req_be    <= current.write ? current.enables : 8'($urandom);
                    pb_req_wdata <= current.write ? current.wdata : {$urandom, $urandom};
                    pb_req_id    <= id[5:0];
                end
            end
            if (current == null)
                pb_req_valid <= 0;

            pb_rsp_ready <= !rsp_hold && $urandom_range(99) < rsp_ready_pct;
        end
    end

endmodule
