// Hop framing, header parsing and the pending frequency words.
module hop_control #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        fifo_valid,
    input  wire        fifo_hdr,
    input  wire [31:0] fifo_data,
    output wire        fifo_ready,
    output reg         smp_valid,
    output reg         smp_start,
    output reg  [31:0] smp_data,
    output reg  [2:0]  smp_subband,
    output reg  [3:0]  smp_epoch,
    output wire [95:0] hop_freq,
    output reg         stat_req_valid,
    output reg  [15:0] stat_req_tag,
    output reg  [15:0] hop_number,
    output reg         ev_hop_cut,
    output reg         ev_word_dropped,
    output reg         ev_config_write
);

    localparam CHANNELS = 8 * BINS_PER_SUBBAND;

    reg       hop_open_q;
    reg [8:0] word_count_q;
    reg       flush_q;
    reg [1:0] flush_count_q;

    // WORD DECODE

    wire       pop = fifo_valid & fifo_ready;
    wire [3:0] header_type = fifo_data[31:28];
    wire [2:0] subband = fifo_data[27:25];
    wire [5:0] channel = fifo_data[21:16];
    wire       word_is_header;

    header_check u_header_check (
        .fifo_hdr       (fifo_hdr),
        .hop_open       (hop_open_q),
        .fifo_data      (fifo_data),
        .word_is_header (word_is_header)
    );

    wire hop_header = pop & word_is_header & (header_type == 4'd1);
    wire config_word = pop & word_is_header & (header_type == 4'd2);
    wire status_word = pop & word_is_header & (header_type == 4'd3);
    wire ignored_header = pop & word_is_header & (header_type != 4'd1) & (header_type != 4'd2) & (header_type != 4'd3);
    wire channel_kept = ({1'b0, channel} < CHANNELS);
    wire config_write = config_word & channel_kept;
    wire data_word = pop & ~word_is_header;
    wire sample_word = data_word & hop_open_q;
    wire last_sample = sample_word & (word_count_q == 9'd511);

    assign fifo_ready = ~flush_q;

    // HOP FRAMING

    // The four flush words follow the 512th data word while no word is popped.
    always @(posedge clk) begin
        if (rst) begin
            hop_open_q <= 1'b0;
            word_count_q <= 9'd0;
            flush_q <= 1'b0;
            flush_count_q <= 2'd0;
        end else begin
            if (hop_header) begin
                hop_open_q <= 1'b1;
                word_count_q <= 9'd0;
            end else if (sample_word) begin
                word_count_q <= word_count_q + 9'd1;
            end
            if (last_sample)
                hop_open_q <= 1'b0;
            if (last_sample)
                flush_q <= 1'b1;
            else if (flush_count_q == 2'd3)
                flush_q <= 1'b0;
            if (flush_q)
                flush_count_q <= flush_count_q + 2'd1;
        end
    end

    // sample output
    wire sample_clk;

    always @(posedge clk) begin
        if (rst) begin
            smp_valid <= 1'b0;
            smp_start <= 1'b0;
        end else begin
            smp_valid <= sample_word | flush_q;
            smp_start <= sample_word & (word_count_q == 9'd0);
        end
    end

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_word | flush_q),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        if (flush_q)
            smp_data <= 32'd0;
        else
            smp_data <= fifo_data;
    end

    // PENDING FREQUENCY WORDS

    wire [CHANNELS*12-1:0] pending;

    genvar index;
    genvar subband_index;
    generate
        for (index = 0; index < CHANNELS; index = index + 1) begin : g_pending
            wire       row_clk;
            reg [11:0] word_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (config_write & (channel == index))),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                if (rst)
                    word_q <= 12'd0;
                else
                    word_q <= fifo_data[11:0];
            end

            assign pending[index*12 +: 12] = word_q;
        end
    endgenerate

    // HOP SNAPSHOT

    wire header_clk;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (rst | hop_header),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        smp_subband <= subband;
        smp_epoch <= fifo_data[24:21];
        if (rst)
            hop_number <= 16'd0;
        else
            hop_number <= fifo_data[15:0];
    end

    // Kept-bin index i of sub-band s is channel s * B + i.
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_snapshot
            if (index < BINS_PER_SUBBAND) begin : g_kept
                wire [8*12-1:0] candidates;
                reg  [11:0]     word_q;

                for (subband_index = 0; subband_index < 8; subband_index = subband_index + 1) begin : g_subband
                    assign candidates[subband_index*12 +: 12] = pending[(subband_index*BINS_PER_SUBBAND + index)*12 +: 12];
                end

                always @(posedge header_clk) begin
                    word_q <= candidates[subband*12 +: 12];
                end

                assign hop_freq[index*12 +: 12] = word_q;
            end else begin : g_unused
                assign hop_freq[index*12 +: 12] = 12'd0;
            end
        end
    endgenerate

    // STATUS AND EVENTS

    wire status_clk;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_word),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk) begin
        stat_req_tag <= fifo_data[15:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            stat_req_valid <= 1'b0;
            ev_hop_cut <= 1'b0;
            ev_word_dropped <= 1'b0;
            ev_config_write <= 1'b0;
        end else begin
            stat_req_valid <= status_word;
            ev_hop_cut <= hop_header & hop_open_q;
            ev_word_dropped <= (data_word & ~hop_open_q) | (config_word & ~channel_kept) | ignored_header;
            ev_config_write <= config_write;
        end
    end

endmodule
