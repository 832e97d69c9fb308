// Link events of one lane and the failing lane's recovery figures, included in the per-lane block

            // Link events seen at the sender: clock stops, reboots,
            // CRC-bad blocks and words that break the framing. Anomalies
            // within 30 us of an event's reference belong to that event, so a
            // burst counts once. The reference is the clock's return for a
            // stop and the first anomaly otherwise.
            localparam int  EVENT_LIMIT = 16;
            localparam int  LOG_LIMIT = 1024;
            localparam real EVENT_WINDOW = 30000.0;

            localparam int EVENT_CLOCK = 1;
            localparam int EVENT_REBOOT = 2;
            localparam int EVENT_CRC = 4;
            localparam int EVENT_FRAMING = 8;

            int  event_kinds [0:EVENT_LIMIT-1];
            real event_start [0:EVENT_LIMIT-1];
            real event_reference [0:EVENT_LIMIT-1];
            real stop_length [0:EVENT_LIMIT-1];

            // partition starts and final blocks, with the records sent by then
            int     starts = 0;
            real    start_time [0:LOG_LIMIT-1];
            longint start_records [0:LOG_LIMIT-1];
            int     start_seq [0:LOG_LIMIT-1];
            int     ends = 0;
            real    end_time [0:LOG_LIMIT-1];
            longint end_records [0:LOG_LIMIT-1];
            int     hello_count = 0;
            real    hello_time [0:63];

            task automatic open_event(input int kind);
                int last;
                last = lane_events[lane] - 1;
                if (last >= 0 && last < EVENT_LIMIT &&
                    (event_reference[last] < 0.0 || $realtime - event_reference[last] < EVENT_WINDOW)) begin
                    event_kinds[last] |= kind;
                    if (kind == EVENT_CLOCK)
                        event_reference[last] = -1.0;
                    return;
                end
                if (lane_events[lane] < EVENT_LIMIT) begin
                    event_kinds[lane_events[lane]] = kind;
                    event_start[lane_events[lane]] = $realtime;
                    event_reference[lane_events[lane]] = kind == EVENT_CLOCK ? -1.0 : $realtime;
                    stop_length[lane_events[lane]] = 0.0;
                end
                lane_events[lane]++;
            endtask

            // lane active again after each event, from the LED
            int  active_rises = 0;
            real active_time [0:63];

            always @(led[lane])
                if (led[lane] === 1'b1) begin
                    if (active_rises < 64)
                        active_time[active_rises] = $realtime;
                    active_rises++;
                end

            // Each event on the failing lane: recovery times, the first good
            // result of a partition started after the event, and the rate
            // from that partition up to the next event.
            task automatic failure_summary();
                real reference;
                real next_start;
                real first_good;
                real active_at;
                real hello_at;
                real seconds;
                real rate;
                real percent;
                int  first_seq;
                int  first;
                int  last;
                int  partitions;
                string kinds;
                string from;

                for (int e = 0; e < lane_events[lane] && e < EVENT_LIMIT; e++) begin
                    reference = event_reference[e];
                    next_start = e + 1 < lane_events[lane] && e + 1 < EVENT_LIMIT ? event_start[e + 1] : 1.0e18;
                    kinds = "";
                    if ((event_kinds[e] & EVENT_CLOCK) != 0)
                        kinds = {kinds, " clock stop"};
                    if ((event_kinds[e] & EVENT_REBOOT) != 0)
                        kinds = {kinds, " reboot"};
                    if ((event_kinds[e] & EVENT_CRC) != 0)
                        kinds = {kinds, " CRC-bad blocks"};
                    if ((event_kinds[e] & EVENT_FRAMING) != 0)
                        kinds = {kinds, " lost framing"};
                    $display("lane %0d: event %0d,%s, at %0.2f us%s", lane, e + 1, kinds, event_start[e] / 1000.0,
                             stop_length[e] > 0.0 ? $sformatf(", clock stopped %0.2f us", stop_length[e]) : "");
                    if ((event_kinds[e] & EVENT_CLOCK) != 0)
                        from = "the clock's return";
                    else
                        from = "the event";
                    if (reference < 0.0) begin
                        miss($sformatf("lane %0d: clock of event %0d never returned", lane, e + 1));
                        continue;
                    end

                    active_at = -1.0;
                    for (int i = 0; i < active_rises && i < 64; i++)
                        if (active_at < 0.0 && active_time[i] > reference)
                            active_at = active_time[i];
                    hello_at = -1.0;
                    for (int i = 0; i < hello_count && i < 64; i++)
                        if (hello_at < 0.0 && hello_time[i] > reference)
                            hello_at = hello_time[i];

                    first_good = -1.0;
                    first_seq = -1;
                    first = -1;
                    for (int i = 0; i < starts && i < LOG_LIMIT; i++)
                        if (start_time[i] > reference && start_time[i] < next_start) begin
                            if (first < 0 && hello_at >= 0.0 && start_time[i] > hello_at)
                                first = i;
                            if (host.scoreboard.by_results[lane * 65536 + start_seq[i]] &&
                                (first_good < 0.0 || host.scoreboard.final_time[lane * 65536 + start_seq[i]] < first_good)) begin
                                first_good = host.scoreboard.final_time[lane * 65536 + start_seq[i]];
                                first_seq = start_seq[i];
                            end
                        end
                    $display("lane %0d: event %0d, from %s: lane active after %0.1f us, hello after %0.1f us, first good result after %0.1f us (partition %0d)",
                             lane, e + 1, from,
                             active_at < 0.0 ? -1.0 : (active_at - reference) / 1000.0,
                             hello_at < 0.0 ? -1.0 : (hello_at - reference) / 1000.0,
                             first_good < 0.0 ? -1.0 : (first_good - reference) / 1000.0, first_seq);
                    if (first_good < 0.0)
                        miss($sformatf("lane %0d: no good result after event %0d", lane, e + 1));
                    else if ((first_good - reference) / 1000.0 > recovery_bound_us)
                        miss($sformatf("lane %0d: first good result %0.1f us after event %0d, bound %0.1f us", lane,
                                       (first_good - reference) / 1000.0, e + 1, recovery_bound_us));

                    // rate from the first partition after the hello that
                    // ends the event to the last final block before the next one
                    last = -1;
                    for (int i = 0; i < ends && i < LOG_LIMIT; i++)
                        if (first >= 0 && end_time[i] > start_time[first] && end_time[i] < next_start)
                            last = i;
                    partitions = 0;
                    for (int i = 0; i < ends && i < LOG_LIMIT; i++)
                        if (first >= 0 && end_time[i] > start_time[first] && i <= last)
                            partitions++;
                    if (first < 0 || last < 0 || partitions < window_partitions) begin
                        miss($sformatf("lane %0d: %0d partitions after event %0d, %0d needed for the rate", lane,
                                       partitions, e + 1, window_partitions));
                        continue;
                    end
                    seconds = (end_time[last] - start_time[first]) * 1.0e-9;
                    rate = (end_records[last] - start_records[first]) / seconds;
                    percent = 100.0 * rate * (1.0 + lane_ppm[lane] * 1.0e-6) / FORMAT_MAXIMUM;
                    $display("lane %0d: event %0d, after it %0.2f M records/s, %0.2f %% of the format maximum over %0d partitions in %0.1f us",
                             lane, e + 1, rate / 1.0e6, percent, partitions, seconds * 1.0e6);
                    if (percent < rate_floor)
                        miss($sformatf("lane %0d: rate %0.2f %% after event %0d, floor %0.2f %%", lane, percent, e + 1,
                                       rate_floor));
                end
            endtask
