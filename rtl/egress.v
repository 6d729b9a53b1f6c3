// Egress: frame buffer, status packets and the output register with its skid buffer.
module egress (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         frm_valid,
    input  wire [5:0]   frm_channel,
    input  wire [121:0] frm_bits,
    output reg  [1:0]   frm_credit,

    input  wire         stat_req_valid,
    input  wire [15:0]  stat_req_tag,
    input  wire [15:0]  hop_number,
    input  wire         ev_hop_cut,
    input  wire         ev_word_dropped,
    input  wire         ev_config_write,
    input  wire         ev_overrun,

    output wire         out_valid,
    output reg          out_last,
    output reg          out_status,
    output reg  [31:0]  out_data,
    input  wire         out_ready
);

    // OUTPUT HANDSHAKE
    // out_ready reaches only the output and skid flops, the frames_sent
    // counter and clock-gate enables. Everything behind them sees
    // source_ready, which is a flop.
    reg  out_valid_q;
    reg  skid_valid;
    wire main_free = out_ready | ~out_valid_q;
    wire source_ready = ~skid_valid;
    wire frame_leaves = out_valid_q & out_ready & out_last & ~out_status;

    // FRAME BUFFER
    reg  [127:0] frame_slot0;
    reg  [127:0] frame_slot1;
    reg  [1:0]   slot_full;
    reg          write_slot;
    reg          read_slot;
    wire         frame_release;
    wire         slot0_clk;
    wire         slot1_clk;

    clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (frm_valid & ~write_slot),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (frm_valid & write_slot),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk)
        frame_slot0 <= {frm_channel, frm_bits};

    always @(posedge slot1_clk)
        frame_slot1 <= {frm_channel, frm_bits};

    always @(posedge clk) begin
        if (rst) begin
            slot_full <= 2'b00;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            frm_credit <= 2'd2;
        end else begin
            if (frm_valid) begin
                slot_full[write_slot] <= 1'b1;
                write_slot <= ~write_slot;
            end
            if (frame_release) begin
                slot_full[read_slot] <= 1'b0;
                read_slot <= ~read_slot;
            end
            frm_credit <= frm_credit - {1'b0, frm_valid} + {1'b0, frame_release};
        end
    end

    wire [127:0] frame_head = read_slot ? frame_slot1 : frame_slot0;
    wire         frame_waiting = slot_full[read_slot];

    // STATUS REQUESTS
    // A request is dropped only when two wait and neither leaves in that cycle.
    reg  [15:0] request_tag0;            // oldest
    reg  [15:0] request_tag1;
    reg  [1:0]  request_count;
    wire        request_pop;
    wire        request_room = (request_count != 2'd2) | request_pop;
    wire        request_push = stat_req_valid & request_room;
    wire        request_dropped = stat_req_valid & ~request_room;
    wire        push_to_first = request_pop ? (request_count == 2'd1) : (request_count == 2'd0);
    wire        tag0_clk;
    wire        tag1_clk;

    clock_gate u_tag0_gate (
        .clk         (clk),
        .enable      (request_pop | (request_push & push_to_first)),
        .test_enable (scan_en),
        .gated_clk   (tag0_clk)
    );

    clock_gate u_tag1_gate (
        .clk         (clk),
        .enable      (request_push & ~push_to_first),
        .test_enable (scan_en),
        .gated_clk   (tag1_clk)
    );

    always @(posedge tag0_clk)
        request_tag0 <= (request_push & push_to_first) ? stat_req_tag : request_tag1;

    always @(posedge tag1_clk)
        request_tag1 <= stat_req_tag;

    always @(posedge clk) begin
        if (rst)
            request_count <= 2'd0;
        else
            request_count <= request_count + {1'b0, request_push} - {1'b0, request_pop};
    end

    // COUNTERS
    reg  [31:0] frames_sent;
    reg  [15:0] overrun_drops;
    reg  [15:0] hops_cut;
    reg  [15:0] words_dropped;
    reg  [15:0] config_writes;
    wire [1:0]  drop_events = {1'b0, ev_word_dropped} + {1'b0, request_dropped};
    wire [16:0] words_dropped_sum = {1'b0, words_dropped} + {15'd0, drop_events};
    wire        sent_clk;
    wire        overrun_clk;
    wire        cut_clk;
    wire        dropped_clk;
    wire        config_clk;

    clock_gate u_sent_gate (
        .clk         (clk),
        .enable      (rst | frame_leaves),
        .test_enable (scan_en),
        .gated_clk   (sent_clk)
    );

    clock_gate u_overrun_gate (
        .clk         (clk),
        .enable      (rst | (ev_overrun & (overrun_drops != 16'hFFFF))),
        .test_enable (scan_en),
        .gated_clk   (overrun_clk)
    );

    clock_gate u_cut_gate (
        .clk         (clk),
        .enable      (rst | (ev_hop_cut & (hops_cut != 16'hFFFF))),
        .test_enable (scan_en),
        .gated_clk   (cut_clk)
    );

    clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (rst | (drop_events != 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (dropped_clk)
    );

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (rst | ev_config_write),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge sent_clk) begin
        if (rst)
            frames_sent <= 32'd0;
        else
            frames_sent <= frames_sent + 32'd1;
    end

    always @(posedge overrun_clk) begin
        if (rst)
            overrun_drops <= 16'd0;
        else
            overrun_drops <= overrun_drops + 16'd1;
    end

    always @(posedge cut_clk) begin
        if (rst)
            hops_cut <= 16'd0;
        else
            hops_cut <= hops_cut + 16'd1;
    end

    always @(posedge dropped_clk) begin
        if (rst)
            words_dropped <= 16'd0;
        else if (words_dropped_sum[16])
            words_dropped <= 16'hFFFF;
        else
            words_dropped <= words_dropped_sum[15:0];
    end

    always @(posedge config_clk) begin
        if (rst)
            config_writes <= 16'd0;
        else
            config_writes <= config_writes + 16'd1;
    end

    // PACKET SEQUENCER
    // The next packet is chosen when the last word of the previous one has
    // entered the output stage, with a waiting frame ahead of a status packet.
    reg         packet_busy;
    reg         packet_status;
    reg  [1:0]  packet_word;
    wire        source_valid = packet_busy | frame_waiting | (request_count != 2'd0);
    wire        word_status = packet_busy ? packet_status : ~frame_waiting;
    wire [1:0]  word_index = packet_busy ? packet_word : 2'd0;
    wire        word_push = source_valid & source_ready;
    wire        word_final = (word_index == 2'd3);

    assign request_pop = word_push & word_status & (word_index == 2'd0);
    assign frame_release = word_push & ~word_status & word_final;

    always @(posedge clk) begin
        if (rst) begin
            packet_busy <= 1'b0;
        end else if (word_push) begin
            packet_busy <= ~word_final;
        end

        if (word_push) begin
            packet_status <= word_status;
            packet_word <= word_index + 2'd1;
        end
    end

    // STATUS SNAPSHOT
    // Words 1 to 3 keep the counters of the cycle in which word 0 is pushed.
    reg  [95:0] status_words;
    wire        snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (request_pop),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk)
        status_words <= {words_dropped, config_writes, overrun_drops, hops_cut, frames_sent};

    // WORD SELECT
    reg [31:0] frame_word;
    reg [31:0] status_word;

    always @(*) begin
        case (word_index)
            2'd0: frame_word = {frame_head[127:122], frame_head[25:0]};
            2'd1: frame_word = frame_head[57:26];
            2'd2: frame_word = frame_head[89:58];
            default: frame_word = frame_head[121:90];
        endcase
    end

    always @(*) begin
        case (word_index)
            2'd0: status_word = {hop_number, request_tag0};
            2'd1: status_word = status_words[31:0];
            2'd2: status_word = status_words[63:32];
            default: status_word = status_words[95:64];
        endcase
    end

    wire [31:0] source_data = word_status ? status_word : frame_word;

    // OUTPUT REGISTER AND SKID BUFFER
    // A word pushed while the output register stalls waits in the skid flops,
    // which then hold source_ready low until they drain.
    reg  [31:0] skid_data;
    reg         skid_last;
    reg         skid_status;
    wire        main_load = main_free & (skid_valid | word_push);
    wire        skid_load = word_push & ~main_free;
    wire        main_clk;
    wire        skid_clk;

    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge main_clk)
        out_data <= skid_valid ? skid_data : source_data;

    always @(posedge skid_clk) begin
        skid_data <= source_data;
        skid_last <= word_final;
        skid_status <= word_status;
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            out_last <= 1'b0;
            out_status <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_free) begin
                out_valid_q <= skid_valid | word_push;
                out_last <= skid_valid ? skid_last : word_final;
                out_status <= skid_valid ? skid_status : word_status;
            end
            if (skid_valid)
                skid_valid <= ~main_free;
            else
                skid_valid <= skid_load;
        end
    end

    // The output register clears one edge after the reset rises, so the reset
    // also masks out_valid to meet the second edge after core_rst_n falls.
    assign out_valid = out_valid_q & ~rst;

endmodule
