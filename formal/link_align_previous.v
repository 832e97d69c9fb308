// link_align as it was before the tally and the centring step read their compare, increment, subtraction and tap compare from flops, kept as the reference for formal/module_equiv.sh
// Eye centring, bit slip, word alignment and lock of one link
//
// We sweep all eight DELAYF cells through their 128 taps, call a tap stable for
// a pair when each nibble equals the one a training period earlier, and then
// park every pair in the middle of its longest stable run. The run bookkeeping
// of the eight pairs sits in a ring of registers that turns once per tap, so a
// single incrementer, comparator and subtractor serve them all. After that we
// slip each gearbox until its nibbles follow the training pattern, hold back
// the early pairs by whole words, and call the link aligned after 64 clean
// training periods in a row.
`default_nettype none

module link_align #(
    parameter SETTLE_WORDS = 16,
    parameter CHECK_WORDS  = 32,
    parameter MIN_EYE_TAPS = 8,
    parameter SLIP_PULSES  = 8,
    parameter LOCK_WORDS   = 512,
    parameter LOCK_RETRIES = 3
) (
    input  wire        sclk,
    input  wire        reset,
    input  wire        train_request,
    input  wire [31:0] nibbles,
    output reg  [7:0]  delay_loadn,
    output reg  [7:0]  delay_move,
    output wire        delay_direction,
    output reg  [7:0]  alignwd,
    output reg  [31:0] word,
    output reg         aligned
);

    localparam [31:0] PATTERN    = 32'h0FF0_5A3C;
    localparam        TAP_PERIOD = SETTLE_WORDS + CHECK_WORDS;
    localparam [31:0] LOCK_LAST  = LOCK_WORDS - 1;

    localparam [3:0] S_IDLE        = 4'd0,
                     S_LOAD        = 4'd1,
                     S_SWEEP       = 4'd2,
                     S_EYES        = 4'd3,
                     S_CENTRE      = 4'd4,
                     S_SLIP_SETTLE = 4'd5,
                     S_SLIP_WATCH  = 4'd6,
                     S_WORD        = 4'd7,
                     S_LOCK        = 4'd8,
                     S_ALIGNED     = 4'd9;

    // DELAYF counts up when DIRECTION is low
    assign delay_direction = 1'b0;

    // Training nibbles as {n3^n2, n3^n1, n3}. Other nibbles map to 11x, which
    // no step of the pattern uses, so one compare also checks membership.
    function [2:0] symbol(input [3:0] nibble);
        if ((^nibble) || ((nibble[3] ^ nibble[2]) && (nibble[3] ^ nibble[1])))
            symbol = {2'b11, nibble[3]};
        else
            symbol = {nibble[3] ^ nibble[2], nibble[3] ^ nibble[1], nibble[3]};
    endfunction

    // 0-F, F-F, F-0, 0-5, 5-A, A-3, 3-C and C-0
    function follows(input [2:0] first, input [2:0] second);
        case ({first, second})
            6'b000_001, 6'b001_001, 6'b001_000, 6'b000_100,
            6'b100_101, 6'b101_010, 6'b010_011, 6'b011_000: follows = 1'b1;
            default:                                        follows = 1'b0;
        endcase
    endfunction

    // Request edge
    wire train_synced;
    reg  train_last;

    sync_bits #(.WIDTH(1)) u_train_sync (
        .clk (sclk),
        .in  (train_request),
        .out (train_synced)
    );

    wire train_rise = train_synced && !train_last;

    always @(posedge sclk)
        train_last <= train_synced;

    // Per-pair nibble history, pattern steps and word delay
    wire [7:0]  changed;
    reg  [7:0]  in_pattern;
    reg  [7:0]  five;
    reg  [7:0]  nibble_matched;
    wire [7:0]  delay_full;
    wire [31:0] word_next;
    reg  [7:0]  delay_step;
    (* keep *)                  // a flop of its own, apart from the ring's clears
    reg         delay_clear;
    wire [3:0]  next_nibble;

    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
            reg [35:0] history;
            reg [2:0]  symbol_new;
            reg [2:0]  symbol_old;
            reg        step_ok;
            reg [1:0]  word_delay;
            reg [3:0]  near_late;
            reg [3:0]  near_later;

            always @(posedge sclk) begin
                history      <= {history[31:0], nibbles[4*pair +: 4]};
                symbol_new   <= symbol(nibbles[4*pair +: 4]);
                symbol_old   <= symbol_new;
                step_ok      <= follows(symbol_old, symbol_new);
            end

            // Two good steps in a row only pin down three nibbles when the
            // outer two differ in bit 1, which rules out 0-F-0, F-F-F, C-0-5
            // and F-0-F. The test is registered, so it reads each term one
            // stage before the register that would hold it.
            assign changed[pair] = (history[3:0] != history[35:32]);

            always @(posedge sclk)
                in_pattern[pair] <= follows(symbol_old, symbol_new) && step_ok && (history[9] != history[1]);

            // Delay of 0 to 3 words in two steps of a 2:1 choice. The second
            // step reads a copy two clocks old, so a change of delay takes
            // three clocks to settle.
            wire [3:0] near = word_delay[0] ? history[7:4] : history[3:0];

            always @(posedge sclk) begin
                near_late  <= near;
                near_later <= near_late;
                if (delay_clear)
                    word_delay <= 2'd0;
                else if (delay_step[pair])
                    word_delay <= word_delay + 2'd1;
            end

            assign word_next[4*pair +: 4] = word_delay[1] ? near_later : near;
            assign delay_full[pair]       = (word_delay == 2'd3);

            // Checks of the word taken from its own inputs, so that they are
            // ready with the word itself and the word register drives only
            // the port
            always @(posedge sclk) begin
                five[pair]           <= (word_next[4*pair +: 4] == 4'h5);
                nibble_matched[pair] <= (word_next[4*pair +: 4] == next_nibble);
            end
        end
    endgenerate

    always @(posedge sclk)
        word <= word_next;

    // Word checks, registered one word behind the word they describe
    reg [7:0] five_seen;
    reg       any_five_seen;
    reg       all_five_seen;
    reg       delay_blocked;

    always @(posedge sclk) begin
        five_seen     <= five;
        any_five_seen <= |five;
        all_five_seen <= &five;
        delay_blocked <= |(five & delay_full);
    end

    // Control
    reg [3:0] state;
    reg [5:0] timer;
    reg [6:0] tap;
    reg       swept;
    reg [7:0] unstable;
    reg       short_eye;
    reg [6:0] move_next;
    reg [7:0] watch_ok;
    reg [7:0] passed;
    reg       all_passed;
    reg [3:0] attempts;
    reg [2:0] quiet;
    reg [2:0] expect_index;
    reg [8:0] good_words;

    // Ring of per-pair sweep results; entry 0 is the pair being served
    reg [7:0] run_len  [0:7];
    reg [7:0] best_len [0:7];
    reg [6:0] centre   [0:7];

    // The reset comes from the lane's synchronizer some way off. The restart
    // term is kept as its own net, so that it joins each enable and clear in
    // the last LUT instead of being folded into the state decode.
    (* keep *) wire restart = reset || train_rise;

    // The clears of good_words and unstable take the reset from a flop of
    // their own near the aligner, a clock late. Every reset leaves the
    // sequencer in S_IDLE, which writes neither, and both are cleared again
    // before they are read (unstable in S_LOAD, good_words on the way into
    // S_LOCK), so the late copy changes no output.
    (* keep *) reg reset_copy;

    always @(posedge sclk)
        reset_copy <= reset;

    wire restart_late = reset_copy || train_rise;

    reg armed;

    always @(posedge sclk)
        if (reset)
            armed <= 1'b0;
        else if (train_synced)
            armed <= 1'b1;

    // Word delays
    wire lead = any_five_seen && (quiet == 3'd4);

    always @(*)
        delay_step = (state == S_WORD && lead && !all_five_seen) ? five_seen : 8'h00;

    // Lock check, one clock behind the word. lock_checked marks a result that
    // belongs to a word seen in S_LOCK. The nibbles are compared as the word
    // is loaded, against the index that the next clock will hold in S_LOCK
    // (the entry value 6 elsewhere), so matched describes the same word as
    // the full compare did.
    wire [2:0] next_index = (state == S_LOCK) ? expect_index + 3'd1 : 3'd6;
    reg        matched;
    reg        lock_checked;

    assign next_nibble = PATTERN[31 - 4*next_index -: 4];

    always @(posedge sclk) begin
        matched      <= &nibble_matched;
        lock_checked <= (state == S_LOCK);
    end

    // Last tap of a sweep or centring pass, registered after each change of
    // tap. It is stale for one clock after each step, when no read of it
    // can change anything (checked below in simulation).
    wire last_tap = (tap == 7'd127);
    reg  tap_top;

    always @(posedge sclk)
        tap_top <= last_tap;

    // Sequencer decodes a clock ahead. Each term below is what the ring,
    // tap and timer decodes will give at the next edge, worked out from the
    // registers now, so those enables and clears come straight from a flop.
    // Only registers feed them, never another of these flops or the retimed
    // lock match, because the equivalence proof must pin each one down
    // within its window. The eye check is the one exception. It is loaded
    // from the ring's first copy and so is pinned a clock later, which the
    // proof's window of three clocks still covers.
    reg  best_short;
    wire eye_ok = !short_eye && !best_short;

    reg turn_ahead;
    reg tally_ahead;
    reg load_ahead;
    reg timer_clear_ahead;
    reg timer_count_ahead;
    reg tap_clear_ahead;
    reg tap_step_ahead;

    always @(*) begin
        turn_ahead        = 1'b0;
        tally_ahead       = 1'b0;
        load_ahead        = 1'b0;
        timer_clear_ahead = 1'b0;
        timer_count_ahead = 1'b0;
        tap_clear_ahead   = 1'b0;
        tap_step_ahead    = 1'b0;

        if (!restart)
            case (state)
            S_IDLE: begin
                load_ahead        = armed;
                tap_clear_ahead   = armed;
                timer_count_ahead = armed;
            end

            S_LOAD: begin
                load_ahead        = (timer != 6'd3);
                tap_clear_ahead   = (timer != 6'd3);
                timer_clear_ahead = (timer == 6'd2);
                timer_count_ahead = 1'b1;
            end

            // a timer of 63 wraps to 0 and so starts a tally, as the proof starts from any state
            S_SWEEP: begin
                tally_ahead       = (timer == TAP_PERIOD - 1) || (swept && (timer < 6'd7 || timer == 6'd63));
                turn_ahead        = tally_ahead || (swept && timer == 6'd8 && tap_top);
                tap_step_ahead    = swept && timer == 6'd7;
                timer_clear_ahead = (timer == TAP_PERIOD - 2) || (swept && timer == 6'd7 && last_tap);
                timer_count_ahead = 1'b1;
            end

            S_EYES: begin
                turn_ahead        = (timer != 6'd7) || eye_ok;
                tap_clear_ahead   = (timer == 6'd6);
                timer_clear_ahead = (timer == 6'd6);
                timer_count_ahead = (timer != 6'd7) || eye_ok;
            end

            S_CENTRE: begin
                turn_ahead        = !(timer[2:0] == 3'd7 && tap_top);
                tap_step_ahead    = (timer[2:0] == 3'd6);
                timer_clear_ahead = (timer[2:0] == 3'd6) && last_tap;
                timer_count_ahead = 1'b1;
            end

            S_SLIP_SETTLE: begin
                timer_clear_ahead = (timer == SETTLE_WORDS - 2);
                timer_count_ahead = 1'b1;
            end

            S_SLIP_WATCH: begin
                timer_clear_ahead = (timer == 6'd8);
                timer_count_ahead = !(timer == 6'd9 && !all_passed && attempts == SLIP_PULSES);
            end

            S_WORD:
                timer_count_ahead = !(lead && (all_five_seen || delay_blocked)) && (timer != 6'd63);

            default: ;
            endcase
    end

    // The ring's turn and clear are kept as four copies, one for each pair
    // of entries (46 and 32 flops), because the ring spreads over many
    // slices beside the pins and one net to all 184 flops misses the clock.
    wire [3:0] ring_turn;
    wire [3:0] ring_load;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_ring_copy
            (* keep *) reg turn;
            (* keep *) reg load;

            always @(posedge sclk) begin
                turn <= turn_ahead;
                load <= load_ahead;
            end

            assign ring_turn[copy] = turn;
            assign ring_load[copy] = load;
        end
    endgenerate

    // Single decode flops
    reg tally;
    reg timer_clear;
    reg timer_count;
    reg tap_clear;
    reg tap_step;

    always @(posedge sclk) begin
        tally       <= tally_ahead;
        delay_clear <= load_ahead;
        timer_clear <= timer_clear_ahead;
        timer_count <= timer_count_ahead;
        tap_clear   <= tap_clear_ahead;
        tap_step    <= tap_step_ahead;
    end

    // Eye check of entry 0, worked out from the entry that the ring's first
    // copy moves into it, so that it is ready with the entry itself
    always @(posedge sclk)
        if (ring_load[0])
            best_short <= (0 < MIN_EYE_TAPS);
        else if (ring_turn[0])
            best_short <= (best_len[1] < MIN_EYE_TAPS);
        else
            best_short <= (best_len[0] < MIN_EYE_TAPS);

    // Timer and tap. The clear in S_IDLE is decoded from the state, since a
    // flop for it would have to know a clock early whether S_LOCK gives up,
    // which hangs on the retimed lock match and is not pinned down in the
    // proof's window.
    always @(posedge sclk)
        if (!restart) begin
            if (timer_clear || state == S_IDLE)
                timer <= 6'd0;
            else if (timer_count)
                timer <= timer + 6'd1;

            if (tap_clear)
                tap <= 7'd0;
            else if (tap_step)
                tap <= tap + 7'd1;
        end

    // Ring turn, with the tally of the pair leaving entry 0
    wire [7:0] run_next = run_len[0] + 8'd1;
    wire       new_best = !unstable[0] && (run_len[0] >= best_len[0]);
    wire [6:0] run_mid  = tap - run_len[0][7:1];

    integer entry;

    always @(posedge sclk) begin
        for (entry = 0; entry < 7; entry = entry + 1)
            if (ring_load[entry / 2]) begin
                run_len[entry]  <= 8'd0;
                best_len[entry] <= 8'd0;
            end else if (ring_turn[entry / 2]) begin
                run_len[entry]  <= run_len[entry+1];
                best_len[entry] <= best_len[entry+1];
            end

        if (ring_load[3]) begin
            run_len[7]  <= 8'd0;
            best_len[7] <= 8'd0;
        end else if (ring_turn[3]) begin
            run_len[7]  <= run_len[0];
            best_len[7] <= best_len[0];
            if (tally) begin
                run_len[7] <= unstable[0] ? 8'd0 : run_next;
                if (new_best)
                    best_len[7] <= run_next;
            end
        end
    end

    // The centres are never cleared, so they take the turn alone and their
    // enable needs no gate against the clear.
    integer slot;

    always @(posedge sclk) begin
        for (slot = 0; slot < 7; slot = slot + 1)
            if (ring_turn[slot / 2])
                centre[slot] <= centre[slot+1];

        if (ring_turn[3])
            centre[7] <= (tally && new_best) ? run_mid : centre[0];
    end

    // Tap stability and lock count, on the late reset
    always @(posedge sclk)
        if (!restart_late)
            case (state)
            S_LOAD:
                unstable <= 8'h00;

            S_SWEEP:
                if (tally)
                    unstable <= {1'b0, unstable[7:1]};
                else if (timer >= SETTLE_WORDS)
                    unstable <= unstable | changed;

            S_WORD:
                if (lead && all_five_seen)
                    good_words <= 9'd0;

            S_LOCK:
                if (lock_checked && matched)
                    good_words <= good_words + 9'd1;
                else if (lock_checked)
                    good_words <= 9'd0;

            default: ;
            endcase

    // Sequencer, with the timer and tap counted above
    always @(posedge sclk) begin
        alignwd <= 8'h00;

        if (restart) begin
            state       <= S_IDLE;
            aligned     <= 1'b0;
            delay_loadn <= 8'h00;
            delay_move  <= 8'h00;
        end else begin
            case (state)

            // a request seen once since reset runs the whole procedure, even a short pulse
            S_IDLE: begin
                delay_loadn <= 8'h00;
                if (armed)
                    state <= S_LOAD;
            end

            // All delays back to tap 0, then the sweep
            S_LOAD: begin
                delay_loadn <= 8'h00;
                delay_move  <= 8'h00;
                swept       <= 1'b0;
                if (timer == 6'd3) begin
                    delay_loadn <= 8'hFF;
                    state       <= S_SWEEP;
                end
            end

            // One tap per TAP_PERIOD words: the step and the tally of the
            // previous tap fall in the settling time, then CHECK_WORDS of watching
            S_SWEEP: begin
                if (swept && !tap_top)
                    delay_move <= (timer < 6'd2) ? 8'hFF : 8'h00;

                if (swept && timer == 6'd8 && tap_top) begin
                    short_eye <= 1'b0;
                    state     <= S_EYES;
                end

                if (timer == TAP_PERIOD - 1)
                    swept <= 1'b1;
            end

            // Eye widths checked once round the ring while the delays reload
            S_EYES: begin
                delay_loadn <= 8'h00;
                if (best_short)
                    short_eye <= 1'b1;
                if (timer == 6'd7) begin
                    delay_loadn <= 8'hFF;
                    state       <= (short_eye || best_short) ? S_IDLE : S_CENTRE;
                end
            end

            // Eight words per step, one pair decided per word
            S_CENTRE: begin
                move_next <= {(tap < centre[0]), move_next[6:1]};
                if (timer[2:0] == 3'd3)
                    delay_move <= 8'h00;
                if (timer[2:0] == 3'd7) begin
                    delay_move <= {(tap < centre[0]), move_next};
                    if (tap_top) begin
                        passed   <= 8'h00;
                        attempts <= 4'd0;
                        state    <= S_SLIP_SETTLE;
                    end
                end
            end

            // Bit slip: one period watched after each ALIGNWD pulse, then
            // two clocks to gather the verdict of the eight pairs
            S_SLIP_SETTLE: begin
                watch_ok <= 8'hFF;
                if (timer == SETTLE_WORDS - 1)
                    state <= S_SLIP_WATCH;
            end

            S_SLIP_WATCH: begin
                watch_ok <= watch_ok & in_pattern;
                if (timer == 6'd8) begin
                    passed     <= passed | watch_ok;
                    all_passed <= &(passed | watch_ok);
                end
                if (timer == 6'd9) begin
                    attempts <= attempts + 4'd1;
                    if (all_passed) begin
                        quiet <= 3'd0;
                        state <= S_WORD;
                    end else if (attempts == SLIP_PULSES) begin
                        state <= S_IDLE;
                    end else begin
                        alignwd <= ~passed;
                        state   <= S_SLIP_SETTLE;
                    end
                end
            end

            // The pairs showing the first 5 after four words without one are
            // held back a word, once a period, until all show it together.
            // The checks describe the previous word, so the word in hand is
            // the A after the 5 and the first one locked is the 3.
            S_WORD: begin
                if (any_five_seen)
                    quiet <= 3'd0;
                else if (quiet != 3'd4)
                    quiet <= quiet + 3'd1;

                if (lead && all_five_seen) begin
                    expect_index <= 3'd6;
                    attempts     <= 4'd0;
                    state        <= S_LOCK;
                end else if ((lead && delay_blocked) || timer == 6'd63) begin
                    state <= S_IDLE;
                end
            end

            S_LOCK: begin
                expect_index <= expect_index + 3'd1;
                if (lock_checked && matched) begin
                    if (good_words == LOCK_LAST[8:0]) begin
                        aligned <= 1'b1;
                        state   <= S_ALIGNED;
                    end
                end else if (lock_checked) begin
                    attempts <= attempts + 4'd1;
                    if (attempts == LOCK_RETRIES)
                        state <= S_IDLE;
                end
            end

            S_ALIGNED: aligned <= 1'b1;

            default: state <= S_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    // Reference compare of the whole word, which the unit testbench reads too
    wire [3:0] expect_nibble = PATTERN[31 - 4*expect_index -: 4];
    reg        word_matched;

    always @(posedge sclk)
        word_matched <= (word == {8{expect_nibble}});

    // the early checks must describe the word in the register
    integer nibble;

    always @(posedge sclk) begin
        for (nibble = 0; nibble < 8; nibble = nibble + 1)
            if (five[nibble] !== (word[4*nibble +: 4] == 4'h5))
                $fatal(1, "link_align: five flag %b for word %h", five, word);
        if (lock_checked && matched !== word_matched)
            $fatal(1, "link_align: lock match %b, whole-word compare %b", matched, word_matched);
    end

    // the registered eye check must describe entry 0 while the eyes are read,
    // and a late reset must find the sequencer already idle
    always @(posedge sclk) begin
        if (state == S_EYES && best_short !== (best_len[0] < MIN_EYE_TAPS))
            $fatal(1, "link_align: eye check %b for a run of %0d taps", best_short, best_len[0]);
        if (reset_copy === 1'b1 && reset === 1'b0 && state !== S_IDLE)
            $fatal(1, "link_align: late reset copy in state %0d", state);
    end

    // Reference decodes of the sequencer
    function sweep_tally(input [3:0] at_state, input [5:0] at_timer, input at_swept);
        sweep_tally = (at_state == S_SWEEP) && at_swept && (at_timer < 6'd8);
    endfunction

    function ring_turns(input [3:0] at_state, input [5:0] at_timer, input at_swept);
        ring_turns = sweep_tally(at_state, at_timer, at_swept) || (at_state == S_EYES) || (at_state == S_CENTRE);
    endfunction

    function timer_clears(input [3:0] at_state, input [5:0] at_timer, input at_swept, input at_top);
        case (at_state)
            S_LOAD:        timer_clears = (at_timer == 6'd3);
            S_SWEEP:       timer_clears = (at_swept && at_timer == 6'd8 && at_top) || (at_timer == TAP_PERIOD - 1);
            S_EYES:        timer_clears = (at_timer == 6'd7);
            S_CENTRE:      timer_clears = (at_timer[2:0] == 3'd7) && at_top;
            S_SLIP_SETTLE: timer_clears = (at_timer == SETTLE_WORDS - 1);
            S_SLIP_WATCH:  timer_clears = (at_timer == 6'd9);
            default:       timer_clears = 1'b0;
        endcase
    endfunction

    // the clear in S_IDLE is decoded from the state itself
    function timer_counts(input [3:0] at_state);
        timer_counts = (at_state != S_IDLE) && (at_state < S_LOCK);
    endfunction

    function tap_clears(input [3:0] at_state, input [5:0] at_timer);
        tap_clears = (at_state == S_LOAD) || (at_state == S_EYES && at_timer == 6'd7);
    endfunction

    function tap_steps(input [3:0] at_state, input [5:0] at_timer, input at_swept);
        tap_steps = (at_state == S_SWEEP && at_swept && at_timer == 6'd8)
                 || (at_state == S_CENTRE && at_timer[2:0] == 3'd7);
    endfunction

    // The decode flops must equal the decodes of the registers they stand
    // for. We skip the clocks before the first load, while some are unknown.
    wire [7:0] decode_now   = {ring_turns(state, timer, swept), state == S_LOAD, sweep_tally(state, timer, swept),
                               timer_clears(state, timer, swept, tap_top), timer_counts(state),
                               tap_clears(state, timer), tap_steps(state, timer, swept), state == S_LOAD};
    wire [7:0] decode_flops = {ring_turn[0], ring_load[0], tally, timer_clear, timer_count, tap_clear, tap_step,
                               delay_clear};
    wire       tap_top_stale = (tap_top !== (tap == 7'd127));

    always @(posedge sclk)
        if (^{state, timer, swept, tap_top} !== 1'bx) begin
            // The last-tap flag is stale for one clock after a step of the
            // sweep, which only matters if delay_move is not already clear.
            if (tap_top_stale && ((state == S_SWEEP && swept && !(timer == 6'd9 && delay_move == 8'h00))
                                  || (state == S_CENTRE && timer[2:0] == 3'd7)))
                $fatal(1, "link_align: last-tap flag %b read at tap %0d, timer %0d", tap_top, tap, timer);

            if (decode_flops !== decode_now || ring_turn !== {4{ring_turn[0]}} || ring_load !== {4{ring_load[0]}})
                $fatal(1, "link_align: decode flops %b %b %b, registers give %b",
                       ring_turn, ring_load, decode_flops, decode_now);
        end
`endif

endmodule

`default_nettype wire
