// FILL WAIT PROBE
// Built only with FILL_PROBE defined. It looks inside the design, which no check of the bench
// does, to split the workload's fill wait by how each read was answered, and it only prints.
typedef enum {ANSWER_NONE, ANSWER_LOOKUP, ANSWER_FORWARD, ANSWER_BANK, ANSWER_REPLAY} probe_answer_e;

typedef struct {
    longint        accept;
    word_key_t     key;
    probe_answer_e answer;
    longint        beat;                // transfer of the beat that was granted
    longint        grant;
    longint        push;                // forward register to response queue
    longint        fire;                // completion fire or C2 lookup
    longint        delay;               // beat to response, -1 when the read did not wait
    bit            beside_c5;           // pushed at the edge of a C5 response
    int            room_before;         // free entries before the reservation of C0
    bit            c0_reserved;
} probe_read_t;

probe_read_t probe_open[64];
probe_read_t probe_done[$];
longint      probe_beat_cycle;
longint      probe_rsp_stalls[$];

always @(posedge clk) begin
    if (!core_drop) begin
        int          id;
        probe_read_t read;
        longint      beat;

        if (pb_req_valid && pb_req_ready && !pb_req_write) begin
            probe_open[pb_req_id] = probe_read_t'{answer: ANSWER_NONE, default: 0};
            probe_open[pb_req_id].accept = cycle;
            probe_open[pb_req_id].key = {pb_req_addr[39:6], pb_req_addr[5:3]};
        end
        if (pe_fill_valid && pe_fill_ready)
            probe_beat_cycle = cycle;

        // GRANT
        if (dut.u_pipe.forward_grant) begin
            for (int j = 0; j < 4; j++) begin
                if (dut.u_pipe.fill_slots[j]) begin
                    id = dut.u_pipe.forward_ids[6*j +: 6];
                    probe_open[id].beat = probe_beat_cycle;
                    probe_open[id].grant = cycle;
                    probe_open[id].room_before = 8 - int'(dut.u_pipe.reserved_count);
                    probe_open[id].c0_reserved = dut.u_pipe.s0_reserved;
                    if (dut.u_pipe.forward_take[j])
                        probe_open[id].answer = ANSWER_FORWARD;
                end
            end
        end

        // ANSWERS
        if (dut.u_forward.push) begin
            id = dut.u_forward.push_id;
            probe_open[id].push = cycle;
            probe_open[id].beside_c5 = dut.u_rspq.push;
        end
        if (dut.u_pipe.complete_fire && dut.u_pipe.complete_read) begin
            id = dut.u_pipe.complete_entry.primary_id;
            probe_open[id].answer = ANSWER_BANK;
            probe_open[id].fire = cycle;
        end
        if (dut.u_pipe.d_respond && !dut.u_pipe.s2.write && !dut.u_pipe.d_respond_error) begin
            id = dut.u_pipe.s2.id;
            probe_open[id].answer = dut.u_pipe.s2.replay ? ANSWER_REPLAY : ANSWER_LOOKUP;
            probe_open[id].fire = cycle;
        end

        // RESPONSE
        // The wait is taken exactly as the bench takes it for fill_wait_cycles.
        if (pb_rsp_valid && !pb_rsp_ready)
            probe_rsp_stalls.push_back(cycle);
        if (pb_rsp_valid && pb_rsp_ready && !pb_rsp_write && !pb_rsp_error) begin
            read = probe_open[pb_rsp_id];
            beat = -1;
            if (last_beat.exists(read.key) && last_beat[read.key] < cycle)
                beat = last_beat[read.key];
            else if (previous_beat.exists(read.key) && previous_beat[read.key] < cycle)
                beat = previous_beat[read.key];
            read.delay = beat > read.accept ? cycle - beat : -1;
            read.fire = read.answer == ANSWER_FORWARD ? read.push : read.fire;
            read.push = cycle;
            probe_done.push_back(read);
        end
    end
end

function automatic void probe_report(input longint start_cycle, input longint end_cycle);
    probe_answer_e classes[5] = '{ANSWER_FORWARD, ANSWER_BANK, ANSWER_REPLAY, ANSWER_LOOKUP, ANSWER_NONE};
    longint        stalls = 0;
    longint        waited = 0;
    longint        total = 0;

    foreach (probe_rsp_stalls[n])
        stalls += (probe_rsp_stalls[n] > start_cycle && probe_rsp_stalls[n] <= end_cycle);
    foreach (probe_done[n]) begin
        if (probe_done[n].accept > start_cycle && probe_done[n].accept <= end_cycle && probe_done[n].delay >= 0) begin
            waited++;
            total += probe_done[n].delay;
        end
    end
    $display("probe: %0d reads waited, mean %0.2f, %0d cycles with a response held by pb_rsp_ready", waited,
             real'(total) / real'(waited), stalls);

    // ONE LINE PER ANSWER
    // Segments are beat to grant, grant to fire (push into the queue or C2 answer), fire to response.
    foreach (classes[c]) begin
        longint delays[$];
        longint sum = 0, to_grant = 0, to_fire = 0, to_response = 0, beside = 0, short_room = 0;
        int     bucket[6];
        foreach (probe_done[n]) begin
            probe_read_t read = probe_done[n];
            if (read.accept <= start_cycle || read.accept > end_cycle || read.delay < 0 || read.answer != classes[c])
                continue;
            delays.push_back(read.delay);
            sum += read.delay;
            to_grant += read.grant - read.beat;
            to_fire += read.fire - read.grant;
            to_response += read.push - read.fire;
            beside += read.beside_c5;
            short_room += (read.room_before == 1 && read.c0_reserved);
            bucket[read.delay <= 3 ? 0 : read.delay <= 6 ? read.delay - 3 : read.delay <= 20 ? 4 : 5]++;
        end
        if (delays.size() == 0)
            continue;
        delays.sort();
        $display("probe: %s %0d reads, mean %0.2f, median %0d, 90th %0d, max %0d, <=3 %0d, 4 %0d, 5 %0d, 6 %0d, 7-20 %0d, >20 %0d",
                 classes[c].name(), delays.size(), real'(sum) / delays.size(), delays[delays.size() / 2],
                 delays[(delays.size() * 9) / 10], delays[$], bucket[0], bucket[1], bucket[2], bucket[3], bucket[4],
                 bucket[5]);
        $display("probe: %s segments %0.2f %0.2f %0.2f, %0d pushed beside C5, %0d granted with one free entry taken by C0",
                 classes[c].name(), real'(to_grant) / delays.size(), real'(to_fire) / delays.size(),
                 real'(to_response) / delays.size(), beside, short_room);
    end
endfunction
