// Per-channel NCO and complex multiply on two lanes, one kept bin of each lane a cycle.
module mixer #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bfft_valid,
    input  wire         bfft_start,
    input  wire [2:0]   bfft_subband,
    input  wire [3:0]   bfft_epoch,
    input  wire [111:0] bfft_i,
    input  wire [111:0] bfft_q,
    input  wire [95:0]  hop_freq,
    output reg          mix_a_valid,
    output reg  [13:0]  mix_a_i,
    output reg  [13:0]  mix_a_q,
    output reg          mix_b_valid,
    output reg  [13:0]  mix_b_i,
    output reg  [13:0]  mix_b_q,
    output reg  [1:0]   mix_slot,
    output reg  [7:0]   mix_block,
    output reg          mix_start,
    output reg  [2:0]   mix_subband,
    output reg  [3:0]   mix_epoch
);

    // Kept-bin index i is bin i in the lower half of the list and bin i + 8 - B in the upper half.
    localparam LOWER_BINS = (BINS_PER_SUBBAND + 1) / 2;
    localparam LANE_B_SLOTS = BINS_PER_SUBBAND - 4;

    // BLOCK CAPTURE

    // The whole block is taken at bfft_valid and its slots leave in the next four cycles, so the
    // slot selects come from registers only.
    reg          first_block_q;
    reg  [7:0]   block_q;
    reg  [2:0]   subband_q;
    reg  [3:0]   epoch_q;
    wire         block_clk;
    wire [111:0] held_a;
    wire [111:0] held_b;

    clock_gate u_block_gate (
        .clk         (clk),
        .enable      (bfft_valid),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        first_block_q <= bfft_start;
        if (bfft_start)
            block_q <= 8'd0;
        else
            block_q <= block_q + 8'd1;
        subband_q <= bfft_subband;
        epoch_q <= bfft_epoch;
    end

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_held
            localparam BIN_A = (slot_index < LOWER_BINS) ? slot_index : slot_index + 8 - BINS_PER_SUBBAND;
            localparam BIN_B = 4 + slot_index + 8 - BINS_PER_SUBBAND;

            reg [27:0] lane_a_q;

            always @(posedge block_clk) begin
                lane_a_q <= {bfft_q[BIN_A*14 +: 14], bfft_i[BIN_A*14 +: 14]};
            end

            assign held_a[slot_index*28 +: 28] = lane_a_q;

            if (slot_index < LANE_B_SLOTS) begin : g_lane_b
                reg [27:0] lane_b_q;

                always @(posedge block_clk) begin
                    lane_b_q <= {bfft_q[BIN_B*14 +: 14], bfft_i[BIN_B*14 +: 14]};
                end

                assign held_b[slot_index*28 +: 28] = lane_b_q;
            end else begin : g_unused
                assign held_b[slot_index*28 +: 28] = 28'd0;
            end
        end
    endgenerate

    // SLOT SEQUENCE

    reg       active_q;
    reg [1:0] slot_q;

    always @(posedge clk) begin
        if (rst) begin
            active_q <= 1'b0;
            slot_q <= 2'd0;
        end else if (bfft_valid) begin
            active_q <= 1'b1;
            slot_q <= 2'd0;
        end else begin
            active_q <= active_q & (slot_q != 2'd3);
            slot_q <= slot_q + 2'd1;
        end
    end

    wire [27:0] bin_a = held_a[slot_q*28 +: 28];
    wire [27:0] bin_b = held_b[slot_q*28 +: 28];

    // PHASE ACCUMULATORS

    // Each accumulator holds the phase of its slot for the next block, so no adder sits before the
    // table. The hop's frequency words are taken with block 0, whose phase is 0.
    wire        frequency_clk;
    wire [95:0] frequency;
    wire [47:0] phase_a_table;
    wire [47:0] phase_b_table;

    clock_gate u_frequency_gate (
        .clk         (clk),
        .enable      (bfft_valid & bfft_start),
        .test_enable (scan_en),
        .gated_clk   (frequency_clk)
    );

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_frequency
            if (channel < BINS_PER_SUBBAND) begin : g_kept
                reg [11:0] word_q;

                always @(posedge frequency_clk) begin
                    word_q <= hop_freq[channel*12 +: 12];
                end

                assign frequency[channel*12 +: 12] = word_q;
            end else begin : g_unused
                assign frequency[channel*12 +: 12] = 12'd0;
            end
        end
    endgenerate

    wire [11:0] phase_a = first_block_q ? 12'd0 : phase_a_table[slot_q*12 +: 12];
    wire [11:0] phase_b = first_block_q ? 12'd0 : phase_b_table[slot_q*12 +: 12];
    wire [11:0] next_phase_a = phase_a + frequency[slot_q*12 +: 12];
    wire [11:0] next_phase_b = phase_b + frequency[{1'b1, slot_q}*12 +: 12];

    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_phase
            wire       phase_clk;
            reg [11:0] phase_a_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (active_q & (slot_q == slot_index)),
                .test_enable (scan_en),
                .gated_clk   (phase_clk)
            );

            always @(posedge phase_clk) begin
                phase_a_q <= next_phase_a;
            end

            assign phase_a_table[slot_index*12 +: 12] = phase_a_q;

            if (slot_index < LANE_B_SLOTS) begin : g_lane_b
                reg [11:0] phase_b_q;

                always @(posedge phase_clk) begin
                    phase_b_q <= next_phase_b;
                end

                assign phase_b_table[slot_index*12 +: 12] = phase_b_q;
            end else begin : g_unused
                assign phase_b_table[slot_index*12 +: 12] = 12'd0;
            end
        end
    endgenerate

    wire [7:0] cosine_a;
    wire [7:0] sine_a;
    wire [7:0] cosine_b;
    wire [7:0] sine_b;

    nco_table u_table_a (
        .phase  (phase_a[11:6]),
        .cosine (cosine_a),
        .sine   (sine_a)
    );

    nco_table u_table_b (
        .phase  (phase_b[11:6]),
        .cosine (cosine_b),
        .sine   (sine_b)
    );

    // OPERAND STAGE

    reg        stage_valid_q;
    reg [1:0]  stage_slot_q;
    reg [7:0]  stage_block_q;
    reg        stage_start_q;
    reg [2:0]  stage_subband_q;
    reg [3:0]  stage_epoch_q;
    reg [27:0] stage_bin_a_q;
    reg [27:0] stage_bin_b_q;
    reg [15:0] stage_rotation_a_q;
    reg [15:0] stage_rotation_b_q;
    wire       stage_clk;

    always @(posedge clk) begin
        if (rst)
            stage_valid_q <= 1'b0;
        else
            stage_valid_q <= active_q;
    end

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (active_q),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_slot_q <= slot_q;
        stage_block_q <= block_q;
        stage_start_q <= first_block_q & (slot_q == 2'd0);
        stage_subband_q <= subband_q;
        stage_epoch_q <= epoch_q;
        stage_bin_a_q <= bin_a;
        stage_bin_b_q <= bin_b;
        stage_rotation_a_q <= {sine_a, cosine_a};
        stage_rotation_b_q <= {sine_b, cosine_b};
    end

    // COMPLEX MULTIPLY

    // sum >>> 6 limited to signed 14 bits
    function [13:0] saturate;
        input [15:0] shifted;
        begin
            if ((shifted[15:13] == 3'b000) || (shifted[15:13] == 3'b111))
                saturate = shifted[13:0];
            else if (shifted[15])
                saturate = 14'h2000;
            else
                saturate = 14'h1fff;
        end
    endfunction

    wire signed [13:0] a_i = stage_bin_a_q[13:0];
    wire signed [13:0] a_q = stage_bin_a_q[27:14];
    wire signed [7:0]  a_cosine = stage_rotation_a_q[7:0];
    wire signed [7:0]  a_sine = stage_rotation_a_q[15:8];
    wire signed [13:0] b_i = stage_bin_b_q[13:0];
    wire signed [13:0] b_q = stage_bin_b_q[27:14];
    wire signed [7:0]  b_cosine = stage_rotation_b_q[7:0];
    wire signed [7:0]  b_sine = stage_rotation_b_q[15:8];

    wire signed [21:0] a_real = a_i * a_cosine + a_q * a_sine;
    wire signed [21:0] a_imaginary = a_q * a_cosine - a_i * a_sine;
    wire signed [21:0] b_real = b_i * b_cosine + b_q * b_sine;
    wire signed [21:0] b_imaginary = b_q * b_cosine - b_i * b_sine;
    wire        [23:0] unused_fraction = {a_real[5:0], a_imaginary[5:0], b_real[5:0], b_imaginary[5:0]};

    // OUTPUT

    wire       output_clk;
    wire [3:0] lane_b_kept;

    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_lane_b_kept
            assign lane_b_kept[slot_index] = (slot_index < LANE_B_SLOTS);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            mix_a_valid <= 1'b0;
            mix_b_valid <= 1'b0;
            mix_start <= 1'b0;
        end else begin
            mix_a_valid <= stage_valid_q;
            mix_b_valid <= stage_valid_q & lane_b_kept[stage_slot_q];
            mix_start <= stage_valid_q & stage_start_q;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (stage_valid_q),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        mix_a_i <= saturate(a_real[21:6]);
        mix_a_q <= saturate(a_imaginary[21:6]);
        mix_b_i <= saturate(b_real[21:6]);
        mix_b_q <= saturate(b_imaginary[21:6]);
        mix_slot <= stage_slot_q;
        mix_block <= stage_block_q;
        mix_subband <= stage_subband_q;
        mix_epoch <= stage_epoch_q;
    end

endmodule
