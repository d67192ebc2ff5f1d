package rac_ref_pkg;

    // ADDRESS FIELDS
    typedef logic [36:0] word_key_t;        // {line, word}

    function automatic logic [33:0] line_of(input logic [39:0] address);
        return address[39:6];
    endfunction

    function automatic logic [2:0] word_of(input logic [39:0] address);
        return address[5:3];
    endfunction

    function automatic logic [39:0] address_of(input logic [33:0] line, input logic [2:0] word);
        return {line, word, 3'b000};
    endfunction

    function automatic logic [5:0] set_of(input logic [33:0] line);
        return line[5:0];
    endfunction

    function automatic logic [27:0] tag_of(input logic [33:0] line);
        return line[33:6];
    endfunction

    function automatic logic [33:0] make_line(input logic [27:0] tag, input logic [5:0] set);
        return {tag, set};
    endfunction

    function automatic logic [63:0] merge_bytes(input logic [63:0] old_value, input logic [63:0] data,
                                                input logic [7:0] enables);
        logic [63:0] result;
        for (int b = 0; b < 8; b++)
            result[8*b +: 8] = enables[b] ? data[8*b +: 8] : old_value[8*b +: 8];
        return result;
    endfunction

    // Home starts from a hash of the address, so no table is needed for words never touched.
    function automatic logic [63:0] initial_home(input word_key_t key);
        logic [63:0] x;
        x = {27'h5a5_1c3b, key} ^ 64'h9e37_79b9_7f4a_7c15;
        x = x ^ (x >> 29);
        x = x * 64'hbf58_476d_1ce4_e5b9;
        x = x ^ (x >> 32);
        return x;
    endfunction

    // REGISTER MAP
    localparam logic [11:0] CTRL       = 12'h000;
    localparam logic [11:0] PARITY     = 12'h004;
    localparam logic [11:0] READ_HIT   = 12'h010;
    localparam logic [11:0] READ_MISS  = 12'h014;
    localparam logic [11:0] WRITE_HIT  = 12'h018;
    localparam logic [11:0] WRITE_MISS = 12'h01C;
    localparam logic [11:0] PROTO_ERR  = 12'h020;

    localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
    localparam logic [1:0]  AXI_OKAY   = 2'b00;
    localparam logic [1:0]  AXI_SLVERR = 2'b10;

    // WORD HISTORY
    // Versions are numbered from 0 in acceptance order. Home holds one of
    // them, and a writeback may only move home forward to a newer one.
    typedef struct {
        longint accept_cycle;
        int     version;
        int     id;
    } read_record_t;

    class rac_word;
        logic [63:0] versions[$];
        read_record_t answered_reads[$];        // kept while a read of the word is outstanding
        int          reads_outstanding  = 0;
        int          first_version      = 0;
        int          home_version       = 0;
        int          done_write_version = -1;   // newest write that has responded
        int          writes_outstanding = 0;
        longint      last_write_accept  = -1;
        longint      last_write_event   = -1;   // acceptance or response of a write

        function new(input logic [63:0] home_value);
            versions.push_back(home_value);
        endfunction

        function int current_version();
            return first_version + versions.size() - 1;
        endfunction

        function logic [63:0] current();
            return versions[versions.size() - 1];
        endfunction

        function logic [63:0] value_of(input int version);
            return versions[version - first_version];
        endfunction

        function void prune();
            while (first_version < home_version) begin
                void'(versions.pop_front());
                first_version++;
            end
        endfunction
    endclass

    // REQUESTS
    class rac_request;
        int          id          = -1;
        bit          write;
        logic [39:0] address;
        logic [7:0]  enables;
        logic [63:0] wdata;
        bit          error_expected;
        logic [63:0] allowed[$];
        int          allowed_version[$];
        int          version     = -1;          // of a write, or the version a read returned
        longint      fill_wait   = -1;          // beat transfer to response, for a read that waited for one
        longint      accept_cycle   = -1;
        longint      response_cycle = -1;
        bit          accepted;
        bit          answered;
        bit          dropped;
        logic [63:0] rdata;

        function new(input bit write, input logic [39:0] address, input logic [7:0] enables,
                     input logic [63:0] wdata);
            this.write   = write;
            this.address = address;
            this.enables = enables;
            this.wdata   = wdata;
        endfunction

        function word_key_t key();
            return {line_of(address), word_of(address)};
        endfunction
    endclass

    // REFERENCE MODEL
    class rac_ref_model;
        rac_word     words[word_key_t];
        rac_request  outstanding[int];
        bit [63:0]   poisoned_sets;
        bit          parity_enabled = 1;
        bit          count_enabled  = 1;
        longint      reads_counted;
        longint      writes_counted;
        longint      errors_answered;
        longint      responses;
        string       failure;                   // last failure text, empty when none

        function rac_word word(input word_key_t key);
            if (!words.exists(key)) begin
                logic [63:0] start = initial_home(key);
                rac_word fresh = new(start);
                words[key] = fresh;
            end
            return words[key];
        endfunction

        function logic [63:0] current_value(input word_key_t key);
            return word(key).current();
        endfunction

        function logic [63:0] home_value(input word_key_t key);
            rac_word w = word(key);
            return w.value_of(w.home_version);
        endfunction

        function bit word_busy(input word_key_t key);
            foreach (outstanding[id])
                if (outstanding[id].key() == key)
                    return 1;
            return 0;
        endfunction

        function bit error_for(input logic [39:0] address);
            return address[2:0] != 3'b000 || (parity_enabled && poisoned_sets[set_of(line_of(address))]);
        endfunction

        // acceptance order decides the value of every read and write
        function void accept(input rac_request request, input longint cycle);
            rac_word w;
            request.accepted       = 1;
            request.accept_cycle   = cycle;
            request.error_expected = error_for(request.address);
            outstanding[request.id] = request;
            if (request.error_expected)
                return;

            if (count_enabled) begin
                if (request.write)
                    writes_counted++;
                else
                    reads_counted++;
            end

            w = word(request.key());
            if (request.write) begin
                w.versions.push_back(merge_bytes(w.current(), request.wdata, request.enables));
                request.version = w.current_version();
                w.writes_outstanding++;
                w.last_write_accept = cycle;
                w.last_write_event  = cycle;
            end else begin
                request.allowed.push_back(w.current());
                request.allowed_version.push_back(w.current_version());
                w.reads_outstanding++;
            end
        endfunction

        function bit respond(input int id, input bit write, input bit error, input logic [63:0] rdata,
                             input longint cycle);
            rac_request request;
            rac_word w;
            bit value_ok;
            responses++;
            if (!outstanding.exists(id)) begin
                failure = $sformatf("response with ID %0d, which is not outstanding", id);
                return 0;
            end
            request = outstanding[id];
            outstanding.delete(id);
            request.answered       = 1;
            request.response_cycle = cycle;
            request.rdata          = rdata;

            if (write != request.write) begin
                failure = $sformatf("ID %0d address %h: write flag %0b, request write %0b",
                                    id, request.address, write, request.write);
                return 0;
            end
            if (error != request.error_expected) begin
                failure = $sformatf("ID %0d address %h: error flag %0b, expected %0b",
                                    id, request.address, error, request.error_expected);
                return 0;
            end
            if (error) begin
                errors_answered++;
                if (rdata != 64'd0) begin
                    failure = $sformatf("ID %0d: error response with data %h", id, rdata);
                    return 0;
                end
                return 1;
            end

            w = word(request.key());
            if (request.write) begin
                w.writes_outstanding--;
                w.last_write_event = cycle;
                if (request.version > w.done_write_version)
                    w.done_write_version = request.version;
                if (rdata != 64'd0) begin
                    failure = $sformatf("ID %0d: write acknowledgment with data %h", id, rdata);
                    return 0;
                end
                return 1;
            end

            value_ok = 0;
            foreach (request.allowed[i])
                if (!value_ok && request.allowed[i] == rdata) begin
                    value_ok = 1;
                    request.version = request.allowed_version[i];
                end
            w.reads_outstanding--;
            if (!value_ok) begin
                failure = $sformatf("ID %0d read %h accepted at cycle %0d: data %h, expected %h%s",
                                    id, request.address, request.accept_cycle, rdata, request.allowed[0],
                                    request.allowed.size() > 1 ? $sformatf(" or %h", request.allowed[1]) : "");
                return 0;
            end
            return read_order(w, request);
        endfunction

        // Reads of one word return versions in acceptance order, whatever the
        // order of their responses. Two reads that may each return the old or
        // the new value at a home change must not return them crossed.
        function bit read_order(input rac_word w, input rac_request request);
            read_record_t record;
            foreach (w.answered_reads[i]) begin
                read_record_t other = w.answered_reads[i];
                if ((other.accept_cycle < request.accept_cycle && other.version > request.version)
                    || (other.accept_cycle > request.accept_cycle && other.version < request.version)) begin
                    failure = $sformatf("reads of %h out of acceptance order: ID %0d accepted at cycle %0d returned version %0d, ID %0d accepted at cycle %0d returned version %0d",
                                        request.address, other.id, other.accept_cycle, other.version, request.id,
                                        request.accept_cycle, request.version);
                    return 0;
                end
            end
            if (w.reads_outstanding == 0) begin
                w.answered_reads.delete();
            end else begin
                record.accept_cycle = request.accept_cycle;
                record.version      = request.version;
                record.id           = request.id;
                w.answered_reads.push_back(record);
            end
            return 1;
        endfunction

        // a written-back word must be a version newer than home
        function bit writeback(input word_key_t key, input logic [63:0] data);
            rac_word w = word(key);
            for (int v = w.current_version(); v > w.home_version; v--) begin
                if (w.value_of(v) == data) begin
                    w.home_version = v;
                    w.prune();
                    return 1;
                end
            end
            failure = $sformatf("writeback of line %h word %0d: data %h is no local write newer than home %h",
                                key[36:3], key[2:0], data, w.value_of(w.home_version));
            return 0;
        endfunction

        // snapshot taken when an invalidation transfers
        function int required_version(input word_key_t key);
            return word(key).done_write_version;
        endfunction

        // Home changes a word only when no write to it can fall on either
        // side of the invalidation and no fill of it is in flight, so every
        // read keeps one or two allowed values.
        function bit acknowledge(input word_key_t key, input int required, input longint inv_cycle,
                                 input bit home_may_change, input logic [63:0] new_value, output bit changed);
            rac_word w = word(key);
            changed = 0;
            if (w.home_version < required) begin
                failure = $sformatf("acknowledgment of line %h before word %0d was written back (home %h, local %h)",
                                    key[36:3], key[2:0], w.value_of(w.home_version), w.value_of(required));
                return 0;
            end
            if (!home_may_change || w.writes_outstanding != 0 || w.last_write_event >= inv_cycle)
                return 1;

            w.versions.push_back(new_value);
            w.home_version = w.current_version();
            w.prune();
            changed = 1;
            foreach (outstanding[id])
                if (!outstanding[id].write && !outstanding[id].error_expected && outstanding[id].key() == key
                    && outstanding[id].accept_cycle > w.last_write_accept) begin
                    outstanding[id].allowed.push_back(new_value);
                    outstanding[id].allowed_version.push_back(w.current_version());
                end
            return 1;
        endfunction

        // cache contents are lost, home keeps what was written back
        function void core_reset();
            foreach (outstanding[id])
                outstanding[id].dropped = 1;
            outstanding.delete();
            foreach (words[key]) begin
                rac_word w = words[key];
                while (w.current_version() > w.home_version)
                    void'(w.versions.pop_back());
                w.writes_outstanding = 0;
                w.reads_outstanding  = 0;
                w.answered_reads.delete();
                if (w.done_write_version > w.home_version)
                    w.done_write_version = w.home_version;
            end
            poisoned_sets  = '0;
            reads_counted  = 0;
            writes_counted = 0;
        endfunction
    endclass

endpackage
