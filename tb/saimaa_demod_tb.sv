`timescale 1ns/1ps

module saimaa_demod_tb;

    // LIMITS
    localparam MAX_WORDS    = 131072;
    localparam MAX_FRAMES   = 2048;
    localparam MAX_REQUESTS = 1024;
    localparam MAX_HEADERS  = 4096;
    localparam CHANNELS     = 64;
    localparam HOP_WORDS    = 512;
    localparam HOP_SYMBOLS  = 128;
    localparam LATENCY_LIMIT = 270;
    localparam ERROR_LIMIT  = 20;

    // L_fe(i) of the plan's front-end latency table plus the least FIFO crossing of three cycles,
    // so that the latency figure is an upper bound.
    localparam integer FRONT_END_LATENCY [0:7] = '{49, 65, 81, 97, 53, 69, 85, 101};

    // Ignored header (type 0). It costs one FIFO read and counts in words_dropped.
    localparam [32:0] IGNORED_WORD = 33'h1_0000_0000;

    // The saturated run's fillers write channel 0's frequency word again, one FIFO read each. A filler lost or read
    // twice in a full FIFO then changes config_writes, where an ignored header would look like a data word read
    // while no hop is open.
    localparam FILLER_WORDS = 16;

    // First hop of the overrun case's round over all sub-bands
    localparam ROUND_HOP = 32;

    // Hop of the read_overwrite case whose last metric word starts frame 2 over frame 0 (epoch 10)
    localparam OVERWRITE_HOP = 10;

    // Hops of the current_subband case: sub-band 7 at epoch 2, when one frame is let out, and at epoch 6, when
    // out_ready rises for good
    localparam PULSE_HOP   = 57;
    localparam RELEASE_HOP = 61;
    localparam LATE_SUBBAND = 7;

    // Frames that the egress may hold while out_ready is low: two buffered and one in the output register
    localparam HELD_LIMIT = 3;

    // Cycles after the last word taken until the last metric words are written, L_fe and the FIFO with margin
    localparam QUEUE_SETTLE = 300;

    localparam [15:0] FINAL_TAG = 16'hE0F1;
    localparam [15:0] RESET_TAG = 16'hE0A5;
    localparam [15:0] PAIR_TAG  = 16'hB100;
    localparam [15:0] BURST_TAG = 16'hC200;

    // CLOCKS AND RESET
    reg  core_clk   = 1'b0;
    reg  fe_clk     = 1'b0;
    reg  core_rst_n = 1'b0;
    reg  fe_running = 1'b0;
    reg  setup_done = 1'b0;
    real core_period = 1.111;
    real fe_period   = 1.25;
    real fe_phase    = 0.3;

    initial begin
        wait (setup_done);
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        wait (setup_done);
        #(fe_phase);
        forever begin
            if (!fe_running)
                wait (fe_running);
            #(fe_period / 2.0) fe_clk = 1'b1;
            #(fe_period / 2.0) fe_clk = 1'b0;
        end
    end

    // DESIGN
    reg         in_valid  = 1'b0;
    reg         in_hdr    = 1'b0;
    reg  [31:0] in_data   = 32'd0;
    wire        in_ready;
    wire        out_valid;
    wire        out_last;
    wire        out_status;
    wire [31:0] out_data;
    reg         out_ready = 1'b0;
    reg         scan_en   = 1'b0;
    reg  [15:0] scan_in   = 16'd0;
    wire [15:0] scan_out;

    saimaa_demod dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .fe_clk     (fe_clk),
        .in_valid   (in_valid),
        .in_hdr     (in_hdr),
        .in_data    (in_data),
        .in_ready   (in_ready),
        .out_valid  (out_valid),
        .out_last   (out_last),
        .out_status (out_status),
        .out_data   (out_data),
        .out_ready  (out_ready),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ERRORS
    integer errors = 0;

    task automatic finish_run;
        begin
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    task automatic count_error;
        begin
            errors = errors + 1;
            if (errors >= ERROR_LIMIT) begin
                $display("ERROR: stopping after %0d errors", errors);
                finish_run;
            end
        end
    endtask

    // CASE DATA
    string          test_name;
    string          case_name;
    reg [8*128-1:0] path;
    reg [8*64-1:0]  case_folder;
    reg [32:0] ingress_word [0:MAX_WORDS-1];
    reg [31:0] frame_word [0:4*MAX_FRAMES-1];
    reg [31:0] case_count [0:5];
    integer    case_words;
    integer    case_frames;

    integer frame_next [0:MAX_FRAMES-1];    // next expected frame of the same channel
    integer channel_next [0:CHANNELS-1];    // next expected frame of each channel, -1 if none

    task automatic load_case(input string name);
        integer index;
        integer channel;
        begin
            case_name = name;
            for (index = 0; index < 6; index = index + 1)
                case_count[index] = 32'hFFFF_FFFF;
            $sformat(path, "%0s/%0s/counts.hex", case_folder, name);
            $readmemh(path, case_count);
            case_words  = case_count[0];
            case_frames = case_count[1];
            if (case_count[5] === 32'hFFFF_FFFF || case_words <= 0 || case_words > MAX_WORDS || case_frames < 0
                || case_frames > MAX_FRAMES) begin
                $display("ERROR: case %0s cannot be read or does not fit (%0d words, %0d frames)", name, case_words,
                         case_frames);
                count_error;
                finish_run;
            end

            ingress_word[case_words - 1] = 33'h0_DEAD_BEEF;
            $sformat(path, "%0s/%0s/ingress.hex", case_folder, name);
            $readmemh(path, ingress_word);
            if (ingress_word[case_words - 1] === 33'h0_DEAD_BEEF) begin
                $display("ERROR: case %0s: ingress.hex holds fewer than %0d words", name, case_words);
                count_error;
                finish_run;
            end

            if (case_frames > 0) begin
                frame_word[4 * case_frames - 1] = 32'hDEAD_BEEF;
                $sformat(path, "%0s/%0s/frames.hex", case_folder, name);
                $readmemh(path, frame_word);
                if (frame_word[4 * case_frames - 1] === 32'hDEAD_BEEF) begin
                    $display("ERROR: case %0s: frames.hex holds fewer than %0d frames", name, case_frames);
                    count_error;
                    finish_run;
                end
            end

            // Per-channel lists in completion order
            for (channel = 0; channel < CHANNELS; channel = channel + 1)
                channel_next[channel] = -1;
            for (index = case_frames - 1; index >= 0; index = index - 1) begin
                channel = frame_word[4 * index][31:26];
                frame_next[index] = channel_next[channel];
                channel_next[channel] = index;
            end
            $display("case %0s: %0d ingress words, %0d frames, hops_cut %0d, words_dropped %0d, config_writes %0d",
                     name, case_words, case_frames, case_count[2], case_count[3], case_count[4]);
        end
    endtask

    // TIME
    integer core_cycle = 0;
    real    core_edge_time = 0.0;

    // Core cycles since start, with the fraction since the last core edge.
    function automatic real core_time;
        begin
            core_time = core_cycle + ($realtime - core_edge_time) / core_period;
        end
    endfunction

    function automatic integer round_cycles(input real value);
        begin
            round_cycles = $rtoi(value + 0.5);
        end
    endfunction

    // INGRESS PARSER
    // Counts what the design must count from the words that it accepted, in acceptance order.
    reg     parse_on = 1'b0;
    integer words_accepted = 0;
    reg     hop_open = 1'b0;
    integer hop_words = 0;
    integer hops_cut = 0;
    integer words_dropped = 0;
    integer config_writes = 0;
    reg [11:0] pending_word [0:CHANNELS-1];
    reg [15:0] last_hop = 16'd0;
    integer header_count = 0;
    reg [15:0] header_hop [0:MAX_HEADERS-1];
    integer hops_complete = 0;
    real    hop_end_time = 0.0;
    integer headers_as_data = 0;

    integer request_count = 0;
    integer requests_done = 0;
    integer requests_skipped = 0;
    reg [15:0] request_tag [0:MAX_REQUESTS-1];
    reg [15:0] request_hop [0:MAX_REQUESTS-1];
    integer request_headers [0:MAX_REQUESTS-1];
    integer request_cut [0:MAX_REQUESTS-1];
    integer request_dropped [0:MAX_REQUESTS-1];
    integer request_config [0:MAX_REQUESTS-1];
    reg     request_droppable [0:MAX_REQUESTS-1];
    integer droppable_count = 0;

    // With exact_status set, a request is dropped exactly when answer_budget is 0 as it arrives. The sequencer
    // sets the budget when out_ready falls with the egress idle (the output register and two waiting requests)
    // and keeps requests away from the edges of the hold.
    reg     exact_status = 1'b0;
    integer answer_budget = -1;
    integer drops_due = 0;

    // Throughput over saturated hops
    reg     measure_on = 1'b0;
    integer measured_hops = 0;
    real    hop_first_time = 0.0;
    integer words_since_first = 0;
    integer headers_since_first = 0;
    integer worst_data_cycles = 0;
    integer worst_overhead = -1000;
    integer back_to_back_hops = 0;
    reg     window_valid = 1'b0;

    // Counters that stop at 0xFFFF
    function automatic integer count_up(input integer value);
        begin
            count_up = (value >= 16'hFFFF) ? 16'hFFFF : value + 1;
        end
    endfunction

    task automatic clear_parser;
        integer channel;
        begin
            words_accepted = 0;
            hop_open = 1'b0;
            hop_words = 0;
            hops_cut = 0;
            words_dropped = 0;
            config_writes = 0;
            for (channel = 0; channel < CHANNELS; channel = channel + 1)
                pending_word[channel] = 12'd0;
            last_hop = 16'd0;
            header_count = 0;
            hops_complete = 0;
            headers_as_data = 0;
            request_count = 0;
            requests_done = 0;
            requests_skipped = 0;
            droppable_count = 0;
            drops_due = 0;
            measured_hops = 0;
            back_to_back_hops = 0;
            window_valid = 1'b0;
        end
    endtask

    function automatic reserved_set(input [31:0] data);
        begin
            case (data[31:28])
                4'd1: reserved_set = |data[20:16];
                4'd2: reserved_set = |data[27:22] || |data[15:12];
                4'd3: reserved_set = |data[27:16];
                default: reserved_set = |data[27:0];
            endcase
        end
    endfunction

    // Inside an open hop a header word with a reserved bit set is a data word.
    task automatic parse_word(input [32:0] word);
        real    now;
        integer waiting;
        integer span;
        reg     as_data;
        begin
            now = core_time();
            words_accepted = words_accepted + 1;
            words_since_first = words_since_first + 1;
            as_data = word[32] && hop_open && reserved_set(word[31:0]);
            if (as_data)
                headers_as_data = headers_as_data + 1;
            if (word[32] && !as_data) begin
                case (word[31:28])
                    4'd1: begin
                        if (hop_open) begin
                            hops_cut = count_up(hops_cut);
                            window_valid = 1'b0;
                        end
                        hop_open = 1'b1;
                        hop_words = 0;
                        last_hop = word[15:0];
                        if (header_count < MAX_HEADERS)
                            header_hop[header_count] = word[15:0];
                        header_count = header_count + 1;
                        headers_since_first = headers_since_first + 1;
                    end
                    4'd2: begin
                        // Channel numbers reach 8B - 1 = 63 at the default B, so every 6-bit channel is taken.
                        config_writes = (config_writes + 1) % 65536;
                        pending_word[word[21:16]] = word[11:0];
                    end
                    4'd3: begin
                        waiting = request_count - requests_done - requests_skipped;
                        request_tag[request_count] = word[15:0];
                        request_hop[request_count] = last_hop;
                        request_headers[request_count] = header_count;
                        request_cut[request_count] = hops_cut;
                        request_dropped[request_count] = words_dropped;
                        request_config[request_count] = config_writes;
                        request_droppable[request_count] = exact_status ? answer_budget == 0 : waiting >= 2;
                        if (request_droppable[request_count])
                            droppable_count = droppable_count + 1;
                        if (exact_status && answer_budget == 0)
                            drops_due = drops_due + 1;
                        if (answer_budget > 0)
                            answer_budget = answer_budget - 1;
                        request_count = request_count + 1;
                    end
                    default: words_dropped = count_up(words_dropped);
                endcase
            end else if (!hop_open) begin
                words_dropped = count_up(words_dropped);
            end else begin
                hop_words = hop_words + 1;
                if (hop_words == 1) begin
                    if (window_valid) begin
                        // Words between two first data words, the next header aside, each take one cycle.
                        span = round_cycles(now - hop_first_time) - (words_since_first - 1 - headers_since_first);
                        if (span > worst_overhead)
                            worst_overhead = span;
                        back_to_back_hops = back_to_back_hops + 1;
                    end
                    hop_first_time = now;
                    words_since_first = 1;
                    headers_since_first = 0;
                    window_valid = 1'b0;
                end
                if (hop_words == HOP_WORDS) begin
                    hop_open = 1'b0;
                    hops_complete = hops_complete + 1;
                    hop_end_time = now;
                    // The first hop of a stream fills the FIFO, so its window is short and is not counted.
                    if (measure_on && hops_complete > 1) begin
                        span = round_cycles(now - hop_first_time) + 1;
                        if (span > worst_data_cycles)
                            worst_data_cycles = span;
                        measured_hops = measured_hops + 1;
                        window_valid = 1'b1;
                    end
                end
            end
        end
    endtask

    // INGRESS DRIVER
    localparam SOURCE_NONE   = 0;
    localparam SOURCE_CASE   = 1;
    localparam SOURCE_INJECT = 2;
    localparam SOURCE_FILLER = 3;
    localparam SOURCE_JUNK   = 4;

    reg        drive_on = 1'b0;
    reg        drive_junk = 1'b0;
    reg        use_fillers = 1'b0;
    reg        random_gaps = 1'b0;
    integer    header_gap = 0;      // fe_clk cycles with in_valid low after each hop header of the case
    integer    gap_left = 0;
    integer    send_index = 0;
    integer    send_end = 0;
    integer    filler_left = 0;
    integer    filler_index = -1;
    integer    headers_sent = 0;
    integer    present_source = SOURCE_NONE;
    integer    inject_count = 0;
    reg [32:0] inject_word [0:7];
    integer    inject_slot;
    integer    fe_cycle = 0;
    reg        ready_previous = 1'b1;
    reg        first_cycle_check = 1'b0;
    reg [31:0] gap_lfsr = 32'h1;

    function automatic [31:0] lfsr_step(input [31:0] value);
        begin
            lfsr_step = {value[30:0], 1'b0} ^ (value[31] ? 32'h0400_0007 : 32'h0);
        end
    endfunction

    task automatic present(input integer source, input [32:0] word);
        begin
            present_source = source;
            in_valid <= 1'b1;
            in_hdr   <= word[32];
            in_data  <= word[31:0];
        end
    endtask

    always @(posedge fe_clk) begin
        fe_cycle = fe_cycle + 1;

        // Word taken at this edge
        if (in_valid && in_ready && present_source != SOURCE_NONE) begin
            if (first_cycle_check && words_accepted == 0 && parse_on && present_source != SOURCE_JUNK
                && ready_previous) begin
                $display("ERROR %0t: first word after reset not taken in the first cycle of in_ready", $realtime);
                count_error;
            end
            if (parse_on && present_source != SOURCE_JUNK)
                parse_word({in_hdr, in_data});
            case (present_source)
                SOURCE_CASE: send_index = send_index + 1;
                SOURCE_FILLER: if (filler_left > 0) filler_left = filler_left - 1;
                SOURCE_INJECT: begin
                    inject_count = inject_count - 1;
                    for (inject_slot = 0; inject_slot < 7; inject_slot = inject_slot + 1)
                        inject_word[inject_slot] = inject_word[inject_slot + 1];
                end
                default: ;
            endcase
            if ({in_hdr, in_data[31:28]} == 5'b1_0001 && present_source == SOURCE_CASE) begin
                headers_sent = headers_sent + 1;
                gap_left = header_gap;
            end
            present_source = SOURCE_NONE;
        end

        // Next word
        if (!drive_on) begin
            present_source = SOURCE_NONE;
            in_valid <= 1'b0;
        end else if (drive_junk) begin
            present(SOURCE_JUNK, IGNORED_WORD);
        end else if (present_source == SOURCE_JUNK || present_source == SOURCE_FILLER && filler_left == 0) begin
            present_source = SOURCE_NONE;
            in_valid <= 1'b0;
        end
        if (drive_on && !drive_junk && present_source == SOURCE_NONE) begin
            gap_lfsr = lfsr_step(gap_lfsr);
            if (random_gaps && gap_lfsr[2:0] == 3'd0) begin
                in_valid <= 1'b0;
            end else if (gap_left > 0) begin
                gap_left = gap_left - 1;
                in_valid <= 1'b0;
            end else if (inject_count > 0) begin
                present(SOURCE_INJECT, inject_word[0]);
            end else if (send_index < send_end) begin
                if (use_fillers && headers_sent > 0 && ingress_word[send_index][32:28] == 5'b1_0001
                    && filler_index != send_index) begin
                    filler_index = send_index;
                    filler_left = FILLER_WORDS;
                end
                if (filler_left > 0)
                    present(SOURCE_FILLER, {1'b1, 4'd2, 6'd0, 6'd0, 4'd0, pending_word[0]});
                else
                    present(SOURCE_CASE, ingress_word[send_index]);
            end else begin
                in_valid <= 1'b0;
            end
        end
        ready_previous = in_ready;
    end

    task automatic inject(input [32:0] word);
        begin
            inject_word[inject_count] = word;
            inject_count = inject_count + 1;
        end
    endtask

    // INGRESS CHECKS
    // in_ready after a reset: low by ready_deadline, then low until ready_release and for a handshake after it fell.
    reg  fe_checks_on = 1'b0;
    reg  reset_watch_fe = 1'b0;
    reg  ready_dropped = 1'b0;
    real ready_from = 0.0;
    real ready_deadline = 0.0;
    real ready_release = 0.0;
    real ready_low_time = 0.0;
    real handshake_time = 0.0;
    reg  ready_must_hold = 1'b0;
    reg  traffic_started = 1'b0;

    always @(posedge fe_clk) begin
        assert (!fe_checks_on || (^in_ready) !== 1'bx)
        else begin
            $display("ERROR %0t: in_ready is unknown", $realtime);
            count_error;
        end

        // Before ready_from a low in_ready may still come from a full FIFO or from the state before reset.
        if (reset_watch_fe && $realtime >= ready_from) begin
            if (!in_ready && !ready_dropped) begin
                ready_dropped = 1'b1;
                ready_low_time = $realtime;
            end else if (in_ready && ready_dropped
                         && ($realtime <= ready_release || $realtime <= ready_low_time + handshake_time)) begin
                $display("ERROR %0t: in_ready rose during reset or before the reset handshake could end", $realtime);
                count_error;
            end
            if (!ready_dropped && $realtime >= ready_deadline) begin
                $display("ERROR %0t: in_ready still high %.2f ns after core_rst_n fell", $realtime,
                         $realtime - ready_deadline + 4.0 * core_period + 4.0 * fe_period);
                count_error;
                ready_dropped = 1'b1;
                ready_low_time = $realtime;
            end
            if (ready_dropped && $realtime > ready_release && $realtime > ready_low_time + handshake_time)
                reset_watch_fe = 1'b0;
        end

        assert (!(ready_must_hold && traffic_started) || in_ready)
        else begin
            $display("ERROR %0t: in_ready fell during back-to-back hops at the stated clocks", $realtime);
            count_error;
        end
    end

    // EGRESS
    localparam READY_HIGH   = 0;
    localparam READY_LOW    = 1;
    localparam READY_RANDOM = 2;

    integer    ready_mode = READY_LOW;
    reg [31:0] ready_lfsr = 32'h1;
    integer    ready_burst = 0;
    reg        ready_level = 1'b1;

    always @(posedge core_clk) begin
        case (ready_mode)
            READY_HIGH: out_ready <= 1'b1;
            READY_LOW: out_ready <= 1'b0;
            default: begin
                ready_lfsr = lfsr_step(ready_lfsr);
                if (ready_burst == 0) begin
                    ready_level = ~ready_level;
                    ready_burst = 1 + (ready_level ? ready_lfsr[4:0] : ready_lfsr[3:0]);
                end
                ready_burst = ready_burst - 1;
                out_ready <= ready_level;
            end
        endcase
    end

    // EGRESS MONITOR
    reg        core_checks_on = 1'b0;
    reg        overrun_mode = 1'b0;
    reg        frame_log = 1'b0;
    reg        order_on = 1'b0;
    integer    order_subband = 0;
    integer    order_other [$];      // channels of the other sub-bands' frames, completion order
    integer    order_current [$];    // channels of the current sub-band's frames, completion order
    integer    next_other = 0;
    integer    next_current = 0;
    integer    older_frames = 0;     // frames completed before the first of the current sub-band
    integer    other_at_release = -1;
    integer    release_cycle = 0;
    reg        prefix_mode = 1'b0;
    integer    word_index = 0;
    reg        packet_status = 1'b0;
    reg [31:0] packet_word [0:3];
    integer    frames_received = 0;
    integer    frames_skipped = 0;
    integer    packets_received = 0;
    integer    status_received = 0;
    integer    egress_words = 0;
    integer    last_egress_cycle = 0;
    integer    last_frame_cycle = -100;
    integer    first_frame_cycle = -1;
    integer    first_frame_channel = -1;
    integer    reported_overruns = 0;

    // Snapshot when word 0 of a packet is first presented
    integer snap_headers;
    integer snap_cut;
    integer snap_dropped;
    integer snap_config;
    integer snap_frames;
    integer snap_recent;
    integer snap_skipped;

    // Last status packet
    reg [15:0] status_tag;
    reg [15:0] status_hop;
    reg [31:0] status_frames;
    reg [15:0] status_overruns;
    reg [15:0] status_cut;
    reg [15:0] status_dropped;
    reg [15:0] status_config;

    // Packet order after the release of out_ready, for the status meeting a frame
    integer packet_kind [0:15];
    integer packets_at_release = -1;

    reg        hold_armed = 1'b0;
    reg        hold_armed_previous = 1'b0;
    reg [34:0] held_value;
    reg        reset_watch_core = 1'b0;
    integer    reset_edges = 0;
    integer    reset_rise_edge = 0;
    reg        core_in_reset = 1'b0;

    task automatic clear_egress;
        begin
            word_index = 0;
            frames_received = 0;
            frames_skipped = 0;
            packets_received = 0;
            status_received = 0;
            egress_words = 0;
            first_frame_cycle = -1;
            first_frame_channel = -1;
            reported_overruns = 0;
            last_frame_cycle = -100;
            packets_at_release = -1;
        end
    endtask

    function automatic frame_matches(input integer frame);
        begin
            frame_matches = packet_word[0] === frame_word[4 * frame] && packet_word[1] === frame_word[4 * frame + 1]
                            && packet_word[2] === frame_word[4 * frame + 2]
                            && packet_word[3] === frame_word[4 * frame + 3];
        end
    endfunction

    task automatic check_frame;
        integer channel;
        integer frame;
        integer skipped;
        begin
            channel = packet_word[0][31:26];
            frame = channel_next[channel];
            if (overrun_mode) begin
                skipped = 0;
                while (frame >= 0 && !frame_matches(frame)) begin
                    frame = frame_next[frame];
                    skipped = skipped + 1;
                end
                if (frame < 0) begin
                    $display("ERROR %0t: frame of channel %0d equals no later expected frame of its channel: %h %h %h %h",
                             $realtime, channel, packet_word[0], packet_word[1], packet_word[2], packet_word[3]);
                    count_error;
                end else begin
                    frames_skipped = frames_skipped + skipped;
                    channel_next[channel] = frame_next[frame];
                end
            end else if (frame < 0) begin
                $display("ERROR %0t: extra frame of channel %0d: %h %h %h %h", $realtime, channel, packet_word[0],
                         packet_word[1], packet_word[2], packet_word[3]);
                count_error;
            end else begin
                if (!frame_matches(frame)) begin
                    $display("ERROR %0t: frame %0d of channel %0d differs, expected %h %h %h %h, got %h %h %h %h",
                             $realtime, frame, channel, frame_word[4 * frame], frame_word[4 * frame + 1],
                             frame_word[4 * frame + 2], frame_word[4 * frame + 3], packet_word[0], packet_word[1],
                             packet_word[2], packet_word[3]);
                    count_error;
                end
                channel_next[channel] = frame_next[frame];
            end
            if (order_on)
                check_order(channel);
            if (frame_log)
                $display("%0s: frame of channel %0d (entry %0d) ends %0d cycles after the release, %0d passed over",
                         test_name, channel, frame, core_cycle - release_cycle, frames_skipped);
            frames_received = frames_received + 1;
            last_frame_cycle = core_cycle;
            if (first_frame_cycle < 0) begin
                first_frame_cycle = core_cycle;
                first_frame_channel = channel;
            end
        end
    endtask

    // ORDER OF FRAMES
    // The frames of the current sub-band leave first and the others in completion order. Once out_ready rises
    // for good, only the frames that the egress held may leave ahead of the current sub-band's.
    task automatic start_order(input integer subband);
        integer frame;
        integer channel;
        begin
            order_other.delete();
            order_current.delete();
            older_frames = -1;
            for (frame = 0; frame < case_frames; frame = frame + 1) begin
                channel = frame_word[4 * frame][31:26];
                if (channel / 8 == subband) begin
                    if (older_frames < 0)
                        older_frames = frame;
                    order_current.push_back(channel);
                end else begin
                    order_other.push_back(channel);
                end
            end
            if (order_current.size() == 0) begin
                $display("ERROR: case %0s has no frame of sub-band %0d", case_name, subband);
                count_error;
            end
            order_subband = subband;
            next_other = 0;
            next_current = 0;
            other_at_release = -1;
            order_on = 1'b1;
        end
    endtask

    task automatic check_order(input integer channel);
        integer expected;
        integer position;
        reg     current;
        begin
            position = next_other + next_current;
            current = next_current > 0 && next_current < order_current.size()
                      || next_current == 0 && channel / 8 == order_subband && order_current.size() > 0;
            // Every frame that left before it was read before it, so the rest of the older frames stood ahead.
            if (next_current == 0 && channel / 8 == order_subband)
                $display("%0s: first frame of sub-band %0d after %0d held frames, read %0d places behind the head",
                         test_name, order_subband, next_other - other_at_release, older_frames - next_other);
            if (current) begin
                expected = order_current[next_current];
                next_current = next_current + 1;
            end else if (next_other < order_other.size()) begin
                expected = order_other[next_other];
                next_other = next_other + 1;
            end else begin
                expected = -1;
            end
            if (channel != expected) begin
                $display("ERROR %0t: frame %0d to leave is of channel %0d, expected channel %0d", $realtime, position,
                         channel, expected);
                count_error;
                order_on = 1'b0;
            end else if (next_current == 0 && other_at_release >= 0 && next_other - other_at_release > HELD_LIMIT) begin
                $display("ERROR %0t: %0d frames left after the release before any of sub-band %0d, at most %0d were held",
                         $realtime, next_other - other_at_release, order_subband, HELD_LIMIT);
                count_error;
                order_on = 1'b0;
            end
        end
    endtask

    function automatic in_range(input integer value, input integer low, input integer high);
        begin
            in_range = value >= low && value <= high;
        end
    endfunction

    task automatic check_status;
        integer request;
        integer index;
        integer least;
        reg     hop_known;
        begin
            status_tag = packet_word[0][15:0];
            status_hop = packet_word[0][31:16];
            status_frames = packet_word[1];
            status_overruns = packet_word[2][31:16];
            status_cut = packet_word[2][15:0];
            status_dropped = packet_word[3][31:16];
            status_config = packet_word[3][15:0];
            status_received = status_received + 1;

            // A third request while two wait may be dropped, and must be in the exact runs.
            request = requests_done + requests_skipped;
            while (request < request_count && request_droppable[request]
                   && (exact_status || request_tag[request] != status_tag)) begin
                requests_skipped = requests_skipped + 1;
                request = request + 1;
            end
            if (request >= request_count) begin
                $display("ERROR %0t: status packet with tag %h while no request waits", $realtime, status_tag);
                count_error;
            end else if (request_tag[request] != status_tag) begin
                $display("ERROR %0t: status packet with tag %h, expected tag %h", $realtime, status_tag,
                         request_tag[request]);
                count_error;
            end else begin
                requests_done = requests_done + 1;

                hop_known = status_hop == request_hop[request];
                for (index = request_headers[request]; index < snap_headers && index < MAX_HEADERS; index = index + 1)
                    if (header_hop[index] == status_hop)
                        hop_known = 1'b1;
                if (!hop_known) begin
                    $display("ERROR %0t: status %h: hop number %h is not that of a header parsed by then", $realtime,
                             status_tag, status_hop);
                    count_error;
                end
                if (!in_range(status_frames, snap_frames - snap_recent, snap_frames)) begin
                    $display("ERROR %0t: status %h: frames_sent %0d, expected %0d to %0d", $realtime, status_tag,
                             status_frames, snap_frames - snap_recent, snap_frames);
                    count_error;
                end
                if (!in_range(status_cut, request_cut[request], snap_cut)) begin
                    $display("ERROR %0t: status %h: hops_cut %0d, expected %0d to %0d", $realtime, status_tag,
                             status_cut, request_cut[request], snap_cut);
                    count_error;
                end
                if (!in_range(status_dropped, request_dropped[request], snap_dropped + droppable_count)) begin
                    $display("ERROR %0t: status %h: words_dropped %0d, expected %0d to %0d", $realtime, status_tag,
                             status_dropped, request_dropped[request], snap_dropped + droppable_count);
                    count_error;
                end
                if (!in_range(status_config, request_config[request], snap_config)) begin
                    $display("ERROR %0t: status %h: config_writes %0d, expected %0d to %0d", $realtime, status_tag,
                             status_config, request_config[request], snap_config);
                    count_error;
                end
                least = snap_skipped > reported_overruns ? snap_skipped : reported_overruns;
                if (!in_range(status_overruns, overrun_mode ? least : 0, overrun_mode ? case_frames : 0)) begin
                    $display("ERROR %0t: status %h: overrun_drops %0d, expected %0d to %0d", $realtime, status_tag,
                             status_overruns, overrun_mode ? least : 0, overrun_mode ? case_frames : 0);
                    count_error;
                end
                reported_overruns = status_overruns;
            end
        end
    endtask

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        core_edge_time = $realtime;

        // Unknown control outputs
        assert (!core_checks_on || (^{out_valid, out_last, out_status}) !== 1'bx)
        else begin
            $display("ERROR %0t: out_valid, out_last or out_status is unknown", $realtime);
            count_error;
        end

        // out_valid low from the second edge after core_rst_n falls
        if (reset_watch_core) begin
            reset_edges = reset_edges + 1;
            if (reset_edges >= 3 && out_valid) begin
                $display("ERROR %0t: out_valid is high %0d core edges after core_rst_n fell", $realtime,
                         reset_edges - 1);
                count_error;
            end
            if (reset_edges == 3)
                word_index = 0;
            if (!core_in_reset && reset_edges >= reset_rise_edge + 3)
                reset_watch_core = 1'b0;
        end

        // Outputs hold while out_valid && !out_ready
        assert (!hold_armed || reset_watch_core || {out_valid, out_last, out_status, out_data} === held_value)
        else begin
            $display("ERROR %0t: egress word changed while out_ready was low: %h, then %h", $realtime, held_value,
                     {out_valid, out_last, out_status, out_data});
            count_error;
        end
        hold_armed = out_valid && !out_ready && !reset_watch_core;
        held_value = {out_valid, out_last, out_status, out_data};

        // A new packet is presented
        if (out_valid && word_index == 0 && !hold_armed_previous) begin
            snap_headers = header_count;
            snap_cut = hops_cut;
            snap_dropped = words_dropped;
            snap_config = config_writes;
            snap_frames = frames_received;
            snap_recent = (core_cycle - last_frame_cycle <= 3) ? 1 : 0;
            snap_skipped = frames_skipped;
        end
        hold_armed_previous = out_valid && !out_ready;

        // Word taken at this edge. Before the first reset has acted the design holds whatever state it
        // started in, so its port is not judged.
        if (out_valid && out_ready && !(reset_watch_core && reset_edges < 3)) begin
            if ((^out_data) === 1'bx) begin
                $display("ERROR %0t: egress data %h is unknown", $realtime, out_data);
                count_error;
            end
            egress_words = egress_words + 1;
            last_egress_cycle = core_cycle;
            if (word_index == 0)
                packet_status = out_status;
            else if (out_status != packet_status) begin
                $display("ERROR %0t: word %0d of a %0s packet has out_status %b", $realtime, word_index,
                         packet_status ? "status" : "frame", out_status);
                count_error;
            end
            if (out_last != (word_index == 3)) begin
                $display("ERROR %0t: out_last is %b on word %0d of a packet", $realtime, out_last, word_index);
                count_error;
            end
            packet_word[word_index] = out_data;
            word_index = word_index + 1;
            if (word_index == 4 || out_last) begin
                if (packets_at_release >= 0 && packets_received - packets_at_release < 16)
                    packet_kind[packets_received - packets_at_release] = packet_status;
                if (word_index == 4) begin
                    if (packet_status)
                        check_status;
                    else
                        check_frame;
                end
                packets_received = packets_received + 1;
                word_index = 0;
            end
        end
    end

    // SEQUENCE HELPERS
    integer deadline_cycle = 0;

    always @(posedge core_clk) begin
        if (deadline_cycle > 0 && core_cycle > deadline_cycle) begin
            $display("ERROR %0t: watchdog, run %0s passed core cycle %0d", $realtime, test_name, deadline_cycle);
            errors = errors + 1;
            finish_run;
        end
    end

    task automatic wait_core(input integer cycles);
        begin
            repeat (cycles) @(posedge core_clk);
            @(negedge core_clk);
        end
    endtask

    // Reset with the fe_clk side watched: in_ready low within a few cycles of both clocks, then until the
    // handshake can have ended.
    task automatic pulse_reset(input integer cycles);
        begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            core_in_reset = 1'b1;
            reset_watch_core = 1'b1;
            reset_edges = 0;
            ready_dropped = 1'b0;
            ready_from = $realtime + 2.0 * core_period + 3.0 * fe_period;
            ready_deadline = $realtime + 4.0 * core_period + 4.0 * fe_period;
            ready_release = 1.0e9;
            reset_watch_fe = fe_running;
            parse_on = 1'b0;
            drive_junk = 1'b1;
            repeat (cycles) @(posedge core_clk);
            @(negedge core_clk);
            core_rst_n = 1'b1;
            core_in_reset = 1'b0;
            reset_rise_edge = reset_edges;
            ready_release = $realtime + 2.0 * core_period + 2.0 * fe_period;
        end
    endtask

    task automatic start_stream(input integer words, input reg prefix);
        begin
            @(negedge core_clk);
            clear_parser;
            clear_egress;
            prefix_mode = prefix;
            send_index = 0;
            send_end = words;
            filler_left = 0;
            filler_index = -1;
            headers_sent = 0;
            gap_left = 0;
            inject_count = 0;
            drive_junk = 1'b0;
            parse_on = 1'b1;
            drive_on = 1'b1;
        end
    endtask

    task automatic wait_sent;
        begin
            while (send_index < send_end || inject_count > 0 || present_source != SOURCE_NONE && drive_on
                   && !drive_junk)
                @(negedge core_clk);
        end
    endtask

    task automatic wait_accepted(input integer words);
        begin
            while (send_index < words && send_index < send_end)
                @(negedge core_clk);
        end
    endtask

    task automatic wait_injected;
        begin
            while (inject_count > 0 || present_source == SOURCE_INJECT)
                @(negedge core_clk);
        end
    endtask

    // Every request that must be answered has been.
    task automatic wait_answered;
        begin
            wait_injected;
            while (requests_done < request_count - drops_due)
                @(negedge core_clk);
        end
    endtask

    // Frames still due: wait until they have all left, or until the egress has been quiet for a while.
    task automatic drain(input integer quiet_cycles);
        integer quiet_from;
        reg     complete;
        begin
            quiet_from = core_cycle;
            complete = 1'b0;
            while (!complete && core_cycle - quiet_from < quiet_cycles) begin
                @(negedge core_clk);
                if (last_egress_cycle > quiet_from)
                    quiet_from = last_egress_cycle;
                complete = !overrun_mode && !prefix_mode && frames_received >= case_frames
                           && requests_done + requests_skipped >= request_count && word_index == 0;
            end
        end
    endtask

    // A status request after the traffic, with every counter exact, then nothing more.
    task automatic final_status;
        integer asked;
        integer expected_overruns;
        begin
            asked = request_count;
            inject({1'b1, 4'd3, 12'd0, FINAL_TAG});
            while (request_count <= asked || requests_done + requests_skipped < request_count)
                @(negedge core_clk);
            if (requests_skipped > 0)
                $display("note: %0d status requests dropped while two waited", requests_skipped);
            expected_overruns = overrun_mode ? case_frames - frames_received : 0;
            if (status_tag !== FINAL_TAG || status_hop !== last_hop || status_frames !== frames_received
                || status_overruns !== expected_overruns || status_cut !== hops_cut
                || status_dropped !== words_dropped + requests_skipped || status_config !== config_writes) begin
                $display("ERROR %0t: final status: tag %h hop %h frames_sent %0d overrun_drops %0d hops_cut %0d words_dropped %0d config_writes %0d",
                         $realtime, status_tag, status_hop, status_frames, status_overruns, status_cut,
                         status_dropped, status_config);
                $display("ERROR %0t: expected:     tag %h hop %h frames_sent %0d overrun_drops %0d hops_cut %0d words_dropped %0d config_writes %0d",
                         $realtime, FINAL_TAG, last_hop, frames_received, expected_overruns, hops_cut,
                         words_dropped + requests_skipped, config_writes);
                count_error;
            end
        end
    endtask

    // The whole case arrived, and the bench counted what the model counted.
    task automatic check_case_end(input integer fillers);
        integer channel;
        begin
            if (!prefix_mode) begin
                if (!overrun_mode && frames_received != case_frames) begin
                    $display("ERROR %0t: case %0s: %0d of %0d frames arrived", $realtime, case_name, frames_received,
                             case_frames);
                    count_error;
                end
                for (channel = 0; channel < CHANNELS; channel = channel + 1)
                    if (!overrun_mode && channel_next[channel] >= 0) begin
                        $display("ERROR %0t: channel %0d still waits for frame %0d", $realtime, channel,
                                 channel_next[channel]);
                        count_error;
                    end
                if (hops_cut != case_count[2] || words_dropped != case_count[3]
                    || config_writes - fillers != case_count[4] || last_hop != case_count[5][15:0]) begin
                    $display("ERROR: case %0s: bench counted hops_cut %0d words_dropped %0d config_writes %0d last hop %h, model %0d %0d %0d %h",
                             case_name, hops_cut, words_dropped, config_writes - fillers, last_hop, case_count[2],
                             case_count[3], case_count[4], case_count[5][15:0]);
                    count_error;
                end
            end
            $display("case %0s: %0d frames checked, %0d skipped by overrun, %0d status packets, %0d header words taken as data",
                     case_name, frames_received, frames_skipped, status_received, headers_as_data);
        end
    endtask

    task automatic quiet_end(input integer cycles);
        integer words;
        begin
            words = egress_words;
            wait_core(cycles);
            if (egress_words != words) begin
                $display("ERROR %0t: %0d egress words after the last expected packet", $realtime,
                         egress_words - words);
                count_error;
            end
        end
    endtask

    // Whole case: send it, wait for its frames, read the counters.
    task automatic run_case(input integer fillers);
        begin
            wait_sent;
            drain(1500);
            final_status;
            check_case_end(fillers);
            quiet_end(300);
        end
    endtask

    task automatic power_up(input reg fe_starts);
        begin
            fe_running = fe_starts;
            core_rst_n = 1'b0;
            core_in_reset = 1'b1;
            reset_watch_core = 1'b1;
            reset_edges = 0;
            ready_mode = READY_HIGH;
            reset_watch_fe = fe_starts;
            ready_dropped = 1'b0;
            ready_from = $realtime + 2.0 * core_period + 3.0 * fe_period + fe_phase;
            ready_deadline = $realtime + 4.0 * core_period + 4.0 * fe_period + fe_phase;
            ready_release = 1.0e9;
            wait_core(3);
            core_checks_on = 1'b1;
            wait_core(13);
            core_rst_n = 1'b1;
            core_in_reset = 1'b0;
            reset_rise_edge = reset_edges;
            ready_release = $realtime + 2.0 * core_period + 2.0 * fe_period;
            if (fe_starts)
                fe_checks_on = 1'b1;
        end
    endtask

    // Wait until in_ready has fallen after a reset
    task automatic wait_ready_low;
        begin
            while (!ready_dropped)
                @(negedge core_clk);
            fe_checks_on = 1'b1;
        end
    endtask

    // RUNS
    integer words_cut;
    integer hold_cycles;
    integer seed;
    integer latency;
    integer hold_requests;
    integer front_end;
    integer fe_edges;
    integer started;
    integer index;
    integer requests_seen;
    integer hold_hops;
    real    symbol_cycles;
    integer lead_cycles;
    integer overwrite_leads [$];
    integer write_due [0:7];
    integer gap_cycles;
    string  test_list;
    string  run_names [$];
    integer name_start;
    integer position;
    integer errors_before;

    initial begin : runs
        if (!$value$plusargs("test=%s", test_list))
            test_list = "workload";
        name_start = 0;
        for (position = 0; position <= test_list.len(); position = position + 1)
            if (position == test_list.len() || test_list.getc(position) == ",") begin
                run_names.push_back(test_list.substr(name_start, position - 1));
                name_start = position + 1;
            end
        test_name = run_names[0];
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.111;
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        if (!$value$plusargs("words=%d", words_cut))
            words_cut = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        gap_lfsr = 32'h9E37_79B9 ^ seed;
        ready_lfsr = 32'h7F4A_7C15 ^ (seed * 3);
        fe_phase = 0.27 * fe_period;
        if (test_name == "saturated") begin
            // Half the core period, out of phase with its edges, keeps the FIFO full and the window steady.
            fe_period = core_period / 2.0;
            fe_phase = core_period / 8.0;
        end
        if ($value$plusargs("fe_period_ns=%f", fe_period))
            fe_phase = 0.27 * fe_period;
        handshake_time = 2.0 * core_period + 2.0 * fe_period;
        $display("run %0s: core_clk %.4f ns, fe_clk %.4f ns", test_list, core_period, fe_period);
        setup_done = 1'b1;

        // Runs of a comma-separated list follow one another, each from its own power-up reset. The clocks are
        // those of the first, so saturated and fe_late only stand first.
        foreach (run_names[run]) begin
            test_name = run_names[run];
            errors_before = errors;
            clear_run;
            run_test;
            if (run_names.size() > 1)
                $display("run %0s: %0d errors", test_name, errors - errors_before);
        end
        finish_run;
    end

    task automatic clear_run;
        begin
            overrun_mode = 1'b0;
            exact_status = 1'b0;
            answer_budget = -1;
            measure_on = 1'b0;
            use_fillers = 1'b0;
            random_gaps = 1'b0;
            header_gap = 0;
            ready_must_hold = 1'b0;
            traffic_started = 1'b0;
            first_cycle_check = 1'b0;
            frame_log = 1'b0;
            order_on = 1'b0;
        end
    endtask

    task automatic run_test;
        case (test_name)
            "workload": begin
                load_case("workload");
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                power_up(1'b1);
                ready_must_hold = 1'b1;
                start_stream(words_cut > 0 ? words_cut : case_words, words_cut > 0);
                wait (words_accepted > 0);
                traffic_started = 1'b1;
                started = core_cycle;
                wait_sent;
                traffic_started = 1'b0;
                run_case(0);
                $display("FIGURE cycles %0d", last_frame_cycle - started);
            end

            "saturated": begin
                load_case("workload");
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                power_up(1'b1);
                measure_on = 1'b1;
                use_fillers = 1'b1;
                start_stream(words_cut > 0 ? words_cut : case_words, words_cut > 0);
                wait_sent;
                run_case(FILLER_WORDS * (header_count - 1));
                if (measured_hops == 0 || back_to_back_hops == 0) begin
                    $display("ERROR: no hop was measured");
                    count_error;
                end else begin
                    symbol_cycles = 1.0 * worst_data_cycles / HOP_SYMBOLS;
                    $display("saturated: %0d hops measured, worst %0d cycles for %0d data words", measured_hops,
                             worst_data_cycles, HOP_WORDS);
                    $display("FIGURE symbol_cycles %.4f", symbol_cycles);
                    $display("FIGURE hop_overhead_cycles %0d", worst_overhead);
                end
            end

            "single_frame": begin
                load_case("single_frame");
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                power_up(1'b1);
                start_stream(case_words, 1'b0);
                wait_sent;
                drain(1500);
                if (first_frame_cycle < 0) begin
                    $display("ERROR: no frame arrived");
                    count_error;
                end else begin
                    latency = round_cycles(first_frame_cycle - hop_end_time);
                    front_end = FRONT_END_LATENCY[first_frame_channel % 8];
                    $display("single_frame: first frame of channel %0d, %0d cycles from the last data word, L_fe %0d",
                             first_frame_channel, latency, front_end);
                    $display("FIGURE frame_latency_cycles %0d", latency - front_end);
                    if (latency > LATENCY_LIMIT + front_end) begin
                        $display("ERROR: frame latency %0d exceeds %0d + L_fe %0d", latency, LATENCY_LIMIT,
                                 front_end);
                        count_error;
                    end
                end
                final_status;
                check_case_end(0);
                quiet_end(300);
            end

            "reset_mid": begin
                // Reset while a frame is half out, held there by out_ready, and the front end is mid-hop
                load_case("workload");
                deadline_cycle = core_cycle + 2 * case_words + 40000;
                power_up(1'b1);
                start_stream(case_words, 1'b1);
                wait (frames_received >= 3 && word_index == 2);
                @(negedge core_clk);
                ready_mode = READY_LOW;
                wait_core(4);
                $display("reset_mid: reset after %0d frames and %0d words of the next, at data word %0d of a hop",
                         frames_received, word_index, hop_words);
                pulse_reset(20);
                wait_core(2);
                ready_mode = READY_HIGH;
                load_case("config");
                wait_ready_low;
                start_stream(case_words, 1'b0);
                run_case(0);
            end

            "reset_short": begin
                // Two-cycle reset mid-hop; the first word after it is a status request, taken in the first
                // cycle of in_ready.
                load_case("workload");
                deadline_cycle = core_cycle + 30000;
                power_up(1'b1);
                start_stream(case_words, 1'b1);
                wait_accepted(700);
                pulse_reset(2);
                load_case("single_frame");
                wait_ready_low;
                first_cycle_check = 1'b1;
                start_stream(case_words, 1'b0);
                inject({1'b1, 4'd3, 12'd0, RESET_TAG});
                wait (status_received > 0);
                if (status_hop !== 0 || status_frames !== 0 || status_overruns !== 0 || status_cut !== 0
                    || status_dropped !== 0 || status_config !== 0) begin
                    $display("ERROR %0t: status after reset not cleared: hop %h frames %0d overruns %0d cut %0d dropped %0d config %0d",
                             $realtime, status_hop, status_frames, status_overruns, status_cut, status_dropped,
                             status_config);
                    count_error;
                end
                run_case(0);
            end

            "fe_late": begin
                // fe_clk stopped through reset at power-up, and again mid-hop with a reset while it stands
                load_case("single_frame");
                deadline_cycle = core_cycle + 4 * case_words + 20000;
                power_up(1'b0);
                wait_core(60);
                fe_late_start;
                start_stream(case_words, 1'b1);
                wait_accepted(1300);
                drive_on = 1'b0;
                @(posedge fe_clk);
                @(negedge fe_clk);
                fe_running = 1'b0;
                fe_checks_on = 1'b0;
                wait_core(10);
                pulse_reset(10);
                wait_core(100);
                fe_late_start;
                start_stream(case_words, 1'b0);
                run_case(0);
            end

            "overrun": begin
                // out_ready is low for hold_cycles while sub-band 2 hops alone, and again from the first hop of the
                // round until the whole case has been taken (or the header of hop hold_hops).
                load_case("overrun");
                deadline_cycle = core_cycle + 2 * case_words + 40000;
                if (!$value$plusargs("hold_cycles=%d", hold_cycles))
                    hold_cycles = 12000;
                power_up(1'b1);
                overrun_mode = 1'b1;
                ready_mode = READY_LOW;
                start_stream(case_words, 1'b0);
                wait_core(hold_cycles);
                ready_mode = READY_HIGH;
                wait (header_count > ROUND_HOP);
                @(negedge core_clk);
                ready_mode = READY_LOW;
                $display("overrun: out_ready low again at core cycle %0d", core_cycle);
                if ($value$plusargs("hold_hops=%d", hold_hops))
                    wait (header_count > hold_hops);
                else
                    wait_sent;
                @(negedge core_clk);
                ready_mode = READY_HIGH;
                $display("overrun: out_ready high at core cycle %0d, after %0d hop headers", core_cycle, header_count);
                run_case(0);
                if (frames_received + frames_skipped > case_frames || status_overruns == 0) begin
                    $display("ERROR: no overrun seen, or frames out of account");
                    count_error;
                end
            end

            "malformed", "config", "ties", "repeat_hops", "header_between", "header_inside": begin
                load_case(test_name);
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                power_up(1'b1);
                start_stream(case_words, 1'b0);
                run_case(0);
            end

            "status_frame": begin
                // Requests meet the egress idle with out_ready high, in pairs taken in consecutive cycles, so that
                // the second can arrive as the first leaves the queue. Then five in a row with out_ready low: the
                // first is held in the output register, two wait and two are dropped. Last, out_ready falls when the
                // frames' hop ends and stays low while they decode and the next hop's requests arrive.
                load_case("status");
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                if (!$value$plusargs("hold_cycles=%d", hold_cycles))
                    hold_cycles = 1000;
                exact_status = 1'b1;
                power_up(1'b1);
                start_stream(case_words, 1'b0);

                // pairs, out_ready high
                wait (hops_complete >= 1);
                for (index = 0; index < 4; index = index + 1) begin
                    inject({1'b1, 4'd3, 12'd0, PAIR_TAG + 16'd2 * index[15:0]});
                    inject({1'b1, 4'd3, 12'd0, PAIR_TAG + 16'd2 * index[15:0] + 16'd1});
                    wait_answered;
                    wait_core(20 + 3 * index);
                end

                // five in a row, out_ready low
                wait (hops_complete >= 3);
                @(negedge core_clk);
                ready_mode = READY_LOW;
                answer_budget = 3;
                wait_core(2);
                for (index = 0; index < 5; index = index + 1)
                    inject({1'b1, 4'd3, 12'd0, BURST_TAG + index[15:0]});
                wait_injected;
                wait_core(40);
                ready_mode = READY_HIGH;
                answer_budget = -1;
                wait_answered;
                if (drops_due != 2) begin
                    $display("ERROR: the burst left %0d requests to drop, expected 2", drops_due);
                    count_error;
                end

                // frames and requests, out_ready low
                wait (hops_complete >= 6);
                @(negedge core_clk);
                ready_mode = READY_LOW;
                answer_budget = 3;
                started = request_count;
                wait_core(hold_cycles);

                // Release a few cycles after a request arrived, so that the next one comes after the two waiting
                // requests have left.
                requests_seen = request_count;
                while (request_count == requests_seen)
                    @(negedge core_clk);
                wait_core(12);
                packets_at_release = packets_received;
                ready_mode = READY_HIGH;
                answer_budget = -1;
                hold_requests = request_count - started;
                $display("status_frame: %0d requests arrived while out_ready was low, %0d to drop in all",
                         hold_requests, drops_due);
                run_case(0);
                if (hold_requests < 4 || packets_received - packets_at_release < 3) begin
                    $display("ERROR: the hold saw %0d requests and %0d packets after it", hold_requests,
                             packets_received - packets_at_release);
                    count_error;
                end else if (packet_kind[0] != 1 || packet_kind[1] != 0 || packet_kind[2] != 0) begin
                    $display("ERROR: after the hold the packets were %0s, %0s, %0s; expected the held status packet, then two frames",
                             packet_kind[0] ? "status" : "frame", packet_kind[1] ? "status" : "frame",
                             packet_kind[2] ? "status" : "frame");
                    count_error;
                end
            end

            "backpressure": begin
                load_case("workload");
                deadline_cycle = core_cycle + 3 * case_words + 40000;
                power_up(1'b1);
                ready_mode = READY_RANDOM;
                random_gaps = 1'b1;
                start_stream(words_cut > 0 ? words_cut : case_words, words_cut > 0);
                run_case(0);
            end

            "reset_epoch": begin
                // Reset at data word 200 of the first epoch 3 hop, with every frame pointer at word 9 of a whole
                // frame. The case sent after it opens every sub-band with epoch 3, which points at word 9 again.
                load_case("workload");
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                power_up(1'b1);
                start_stream(case_words, 1'b1);
                wait (header_count > 3 * 8 && hop_words >= 200);
                $display("reset_epoch: reset at data word %0d of hop %0d", hop_words, header_count - 1);
                pulse_reset(20);
                load_case("reset_epoch");
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                wait_ready_low;
                start_stream(case_words, 1'b0);
                run_case(0);
            end

            "queue_full": begin
                // out_ready is low until the whole case has been taken and the last metric words are written.
                load_case("queue_full");
                deadline_cycle = core_cycle + 2 * case_words + 40000;
                power_up(1'b1);
                overrun_mode = 1'b1;
                ready_mode = READY_LOW;
                start_stream(case_words, 1'b0);
                wait_sent;
                wait_core(QUEUE_SETTLE);
                release_cycle = core_cycle;
                ready_mode = READY_HIGH;
                $display("queue_full: out_ready high at core cycle %0d, after %0d hop headers", core_cycle,
                         header_count);
                run_case(0);

                // Nothing overwrites the frames that wait at the release, so the last frame of every channel leaves.
                for (index = 0; index < CHANNELS; index = index + 1)
                    if (channel_next[index] >= 0) begin
                        $display("ERROR: channel %0d: expected frame %0d and later ones never arrived", index,
                                 channel_next[index]);
                        count_error;
                    end
                if (frames_skipped == 0) begin
                    $display("ERROR: no frame was dropped");
                    count_error;
                end
            end

            "current_subband": begin
                // out_ready is low from the start, but for the four words of one frame during sub-band 7's epoch 2
                // hop, when the decoder takes the oldest waiting frame in its place. From the first data word of
                // epoch 6 it stays high. With two frames held, 80 older frames less three stand ahead of
                // sub-band 7's, so its first frame is read 77 places behind the head.
                load_case("current_subband");
                deadline_cycle = core_cycle + 2 * case_words + 20000;
                power_up(1'b1);
                ready_mode = READY_LOW;
                start_stream(case_words, 1'b0);
                start_order(LATE_SUBBAND);

                // one frame out
                wait (header_count > PULSE_HOP && hop_words >= 1);
                @(negedge core_clk);
                ready_mode = READY_HIGH;
                while (!(out_valid && out_ready && word_index == 3))
                    @(negedge core_clk);
                ready_mode = READY_LOW;
                wait_core(2);
                if (frames_received != 1 || word_index != 0) begin
                    $display("ERROR: %0d frames and %0d words left while out_ready was high for one frame",
                             frames_received, word_index);
                    count_error;
                end

                wait (header_count > RELEASE_HOP && hop_words >= 1);
                @(negedge core_clk);
                other_at_release = next_other;
                ready_mode = READY_HIGH;
                $display("current_subband: out_ready high at core cycle %0d, after %0d hop headers", core_cycle,
                         header_count);
                run_case(0);
                if (order_on && (next_current != order_current.size() || next_other != order_other.size())) begin
                    $display("ERROR: order checked for %0d of %0d frames of sub-band %0d and %0d of %0d others",
                             next_current, order_current.size(), LATE_SUBBAND, next_other, order_other.size());
                    count_error;
                end
            end

            "read_overwrite": begin
                if ($value$plusargs("lead_cycles=%d", lead_cycles))
                    overwrite_leads = '{lead_cycles};
                else
                    overwrite_leads = '{200, 110, 40, -60};
                foreach (overwrite_leads[pass])
                    read_overwrite_pass(overwrite_leads[pass]);
            end

            "config_order": begin
                // The same case without gaps, then with in_valid low after every hop header
                if (!$value$plusargs("header_gap=%d", gap_cycles))
                    gap_cycles = 25;
                for (index = 0; index < 2; index = index + 1) begin
                    load_case("config_order");
                    deadline_cycle = core_cycle + 2 * case_words + 20000;
                    power_up(1'b1);
                    header_gap = index * gap_cycles;
                    $display("config_order: %0d fe_clk cycles after each hop header", header_gap);
                    start_stream(case_words, 1'b0);
                    run_case(0);
                end
            end

            default: begin
                $display("ERROR: unknown run %0s", test_name);
                count_error;
            end
        endcase
    endtask

    // Sub-band 4 hops alone with out_ready low until lead cycles before the last metric word of epoch 10 is due
    // for kept-bin index 1. That word starts frame 2 over frame 0, which then heads the ready queue, and the
    // decoder starts it as the egress sends the two frames that it holds. The due cycles come from the first data
    // word of the hop, 511 fe_clk periods and L_fe(i), because a lead beyond L_fe has to act before the hop ends.
    task automatic read_overwrite_pass(input integer lead);
        real    hop_end_due;
        integer channel;
        begin
            load_case("read_overwrite");
            deadline_cycle = core_cycle + 2 * case_words + 20000;
            power_up(1'b1);
            overrun_mode = 1'b1;
            ready_mode = READY_LOW;
            start_stream(case_words, 1'b0);
            wait (header_count >= OVERWRITE_HOP + 1 && hop_words >= 1);

            hop_end_due = hop_first_time + (HOP_WORDS - 1) * fe_period / core_period;
            for (channel = 0; channel < 8; channel = channel + 1)
                write_due[channel] = round_cycles(hop_end_due) + FRONT_END_LATENCY[channel];
            while (core_cycle < write_due[1] - lead)
                @(negedge core_clk);
            release_cycle = core_cycle;
            ready_mode = READY_HIGH;
            frame_log = 1'b1;
            $display("read_overwrite: lead %0d, out_ready high at core cycle %0d", lead, release_cycle);
            $display("read_overwrite: last words of epoch 10 due at %0d %0d %0d %0d %0d %0d %0d %0d (index 0 to 7)",
                     write_due[0] - release_cycle, write_due[1] - release_cycle, write_due[2] - release_cycle,
                     write_due[3] - release_cycle, write_due[4] - release_cycle, write_due[5] - release_cycle,
                     write_due[6] - release_cycle, write_due[7] - release_cycle);
            wait (hops_complete > OVERWRITE_HOP);
            $display("read_overwrite: data word 511 taken %.2f cycles after the prediction", hop_end_time - hop_end_due);
            run_case(0);
            frame_log = 1'b0;
            if (frames_received + frames_skipped != case_frames) begin
                $display("ERROR: %0d frames received and %0d passed over, of %0d", frames_received, frames_skipped,
                         case_frames);
                count_error;
            end
            if (frames_skipped == 0) begin
                $display("ERROR: no frame was dropped");
                count_error;
            end
        end
    endtask

    // fe_clk starts late: in_ready may be anything until the request is seen, and must then stay low until the
    // handshake can have ended.
    task automatic fe_late_start;
        begin
            @(negedge core_clk);
            fe_edges = fe_cycle;
            fe_running = 1'b1;
            reset_watch_fe = 1'b0;
            while (fe_cycle < fe_edges + 3)
                @(posedge fe_clk);
            fe_checks_on = 1'b1;
            while (fe_cycle < fe_edges + 6) begin
                @(posedge fe_clk);
                if (in_ready) begin
                    $display("ERROR %0t: in_ready high %0d fe_clk edges after fe_clk started, before the handshake",
                             $realtime, fe_cycle - fe_edges - 1);
                    count_error;
                end
            end
            while (!in_ready)
                @(posedge fe_clk);
        end
    endtask

endmodule
