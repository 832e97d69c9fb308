// Register load of the latency runs, included inside the testbench module

    // Requests of 64 counter reads, with load_outstanding of them kept in
    // flight. Each answer brings the next request, so the card always has a
    // 64-operation answer waiting when the port turns to control frames.
    localparam int LOAD_OPERATIONS = 64;

    int          load_outstanding;
    bit          loading = 1'b0;
    int          load_posted = 0;
    int          load_answered = 0;
    logic [15:0] load_first_tag = 16'h8000;
    real         load_last_answer = 0.0;

    task automatic post_load_request();
        logic [15:0] tag;
        logic [15:0] address;
        int          counter;

        tag = load_first_tag + 16'(load_posted);
        host.put16(42, 16'hDA67);
        host.put16(44, tag);
        host.put16(46, 16'(LOAD_OPERATIONS));
        host.put16(48, 16'h0000);
        for (int i = 0; i < LOAD_OPERATIONS; i++) begin
            counter = (load_posted * LOAD_OPERATIONS + i) % (LANES * COUNTERS);
            address = lane_register(counter / COUNTERS, FIRST_COUNTER + 6'(counter % COUNTERS));
            host.put8(50 + 8 * i, 8'd1);
            host.put8(51 + 8 * i, 8'h00);
            host.put16(52 + 8 * i, address);
            host.put32(54 + 8 * i, 32'h0);
        end
        load_posted++;
        host.send_udp(host.register_source_port, 16'hDA00, 8 + 8 * LOAD_OPERATIONS);
    endtask

    // answers in the order posted, every read done
    task automatic check_load_answer();
        logic [15:0] tag;
        int          bad;

        tag = {host.response[2], host.response[3]};
        if ({host.response[0], host.response[1]} != 16'hDA67 || tag != load_first_tag + 16'(load_answered) ||
            {host.response[4], host.response[5]} != 16'(LOAD_OPERATIONS) ||
            host.response_length != 8 + 8 * LOAD_OPERATIONS)
            miss($sformatf("register load answer tag %04x of %0d operations, %0d bytes, expected tag %04x",
                           tag, {host.response[4], host.response[5]}, host.response_length,
                           load_first_tag + 16'(load_answered)));
        bad = 0;
        for (int i = 0; i < LOAD_OPERATIONS; i++)
            if (host.response[8 + 8 * i] != 8'd1 || host.response[9 + 8 * i] != 8'd0)
                bad++;
        if (bad > 0)
            miss($sformatf("register load answer %04x: %0d reads not done", tag, bad));
        load_answered++;
        load_last_answer = $realtime;
    endtask

    initial begin : register_answers
        int seen;
        wait (loading);
        seen = host.responses;
        forever begin
            wait (host.responses != seen);
            seen++;
            check_load_answer();
        end
    end

    initial begin : register_load
        wait (loading);
        while (loading) begin
            if (load_posted - load_answered < load_outstanding)
                post_load_request();
            else
                @(posedge rx_clk);
        end
    end

    task automatic final_load();
        real limit;
        loading = 1'b0;
        limit = $realtime + 100000.0;
        while (load_answered < load_posted && $realtime < limit)
            #1000;
        $display("tb: register load of %0d requests of %0d reads, %0d in flight, %0d answered",
                 load_posted, LOAD_OPERATIONS, load_outstanding, load_answered);
        if (load_answered != load_posted)
            miss($sformatf("register load: %0d of %0d requests unanswered", load_posted - load_answered,
                           load_posted));
    endtask
