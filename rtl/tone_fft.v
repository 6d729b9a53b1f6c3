// Tone FFT of both lanes with overflow-driven scaling after every stage.
module tone_fft (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         ct_a_valid,
    input  wire [13:0]  ct_a_i,
    input  wire [13:0]  ct_a_q,
    input  wire [5:0]   ct_a_channel,
    input  wire [3:0]   ct_a_symbol,
    input  wire [2:0]   ct_a_sample,
    input  wire [3:0]   ct_a_epoch,
    input  wire         ct_b_valid,
    input  wire [13:0]  ct_b_i,
    input  wire [13:0]  ct_b_q,
    input  wire [5:0]   ct_b_channel,
    input  wire [3:0]   ct_b_symbol,
    input  wire [2:0]   ct_b_sample,
    input  wire [3:0]   ct_b_epoch,
    output reg          tfft_valid,
    output reg  [127:0] tfft_re,
    output reg  [127:0] tfft_im,
    output reg  [5:0]   tfft_channel,
    output reg  [3:0]   tfft_symbol,
    output reg  [3:0]   tfft_epoch
);

    // Each lane sends a symbol on eight consecutive cycles in the sample order 1, 0, 5, 4, 3, 2, 7, 6, and
    // lane B runs in step with lane A or not at all. Stage 1 does one butterfly as each second-half sample
    // meets its partner, with the T_1 and T_3 rotations a cycle later, so a lane's stage-1 values are
    // complete one cycle after its sample 6 and stay untouched for two more cycles. The shared stage 2 and 3
    // butterflies serve lane A on the next two cycles and lane B two and five cycles later, so transforms
    // leave four cycles apart.

    // Any part outside [-8192, 8191] halves the whole stage.
    function outside;
        input [2:0] top;
        begin
            outside = (top != 3'b000) & (top != 3'b111);
        end
    endfunction

    wire [1:0]  lane_valid = {ct_b_valid, ct_a_valid};
    wire [55:0] lane_sample = {ct_b_q, ct_b_i, ct_a_q, ct_a_i};
    wire [5:0]  lane_position = {ct_b_sample, ct_a_sample};
    wire [27:0] lane_fields = {ct_b_channel, ct_b_symbol, ct_b_epoch, ct_a_channel, ct_a_symbol, ct_a_epoch};

    wire [1:0]   lane_last;
    wire [255:0] bank_re;               // stage-1 results of lanes A and B, constant-geometry order
    wire [255:0] bank_im;
    wire [1:0]   bank_over;
    wire [27:0]  bank_fields;

    // STAGE 1, ONE BUTTERFLY A LANE
    genvar lane;
    genvar n;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire        valid = lane_valid[lane];
            wire [27:0] sample = lane_sample[28*lane +: 28];
            wire [2:0]  position = lane_position[3*lane +: 3];
            wire        butterfly_run = valid & position[2];

            // First-half samples wait for their partner
            reg  [27:0] hold_even;
            reg  [27:0] hold_odd;
            wire        hold_even_clk;
            wire        hold_odd_clk;

            clock_gate u_gate_hold_even (
                .clk         (clk),
                .enable      (valid & ~position[2] & ~position[0]),
                .test_enable (scan_en),
                .gated_clk   (hold_even_clk)
            );

            clock_gate u_gate_hold_odd (
                .clk         (clk),
                .enable      (valid & ~position[2] & position[0]),
                .test_enable (scan_en),
                .gated_clk   (hold_odd_clk)
            );

            always @(posedge hold_even_clk) begin
                hold_even <= sample;
            end

            always @(posedge hold_odd_clk) begin
                hold_odd <= sample;
            end

            wire [27:0] partner = position[0] ? hold_odd : hold_even;
            wire [15:0] sum_re;
            wire [15:0] sum_im;
            wire [15:0] diff_re;
            wire [15:0] diff_im;

            dif8_butterfly #(
                .IN_WIDTH  (14),
                .OUT_WIDTH (16)
            ) u_butterfly (
                .x_re    (partner[13:0]),
                .x_im    (partner[27:14]),
                .y_re    (sample[13:0]),
                .y_im    (sample[27:14]),
                .twiddle (position[1:0]),
                .sum_re  (sum_re),
                .sum_im  (sum_im),
                .diff_re (diff_re),
                .diff_im (diff_im)
            );

            // Rotation of butterflies 1 and 3
            reg  [31:0] rotate_operand;
            reg         rotate_pair;        // butterfly 3 rather than 1
            reg         rotate_pending;
            wire        rotate_clk;
            wire [15:0] rotated_re;
            wire [15:0] rotated_im;

            clock_gate u_gate_rotate (
                .clk         (clk),
                .enable      (butterfly_run & position[0]),
                .test_enable (scan_en),
                .gated_clk   (rotate_clk)
            );

            always @(posedge rotate_clk) begin
                rotate_operand <= {diff_im, diff_re};
                rotate_pair <= position[1];
            end

            always @(posedge clk) begin
                if (rst)
                    rotate_pending <= 1'b0;
                else
                    rotate_pending <= butterfly_run & position[0];
            end

            dif8_rotate #(
                .WIDTH (16)
            ) u_rotate (
                .operand_re (rotate_operand[15:0]),
                .operand_im (rotate_operand[31:16]),
                .rotated_re (rotated_re),
                .rotated_im (rotated_im)
            );

            wire sum_over = outside(sum_re[15:13]) | outside(sum_im[15:13]);
            wire diff_over = outside(diff_re[15:13]) | outside(diff_im[15:13]);
            wire rotated_over = outside(rotated_re[15:13]) | outside(rotated_im[15:13]);

            // Sums at 2i, differences at 2i + 1
            wire [7:0] position_over;

            for (n = 0; n < 8; n = n + 1) begin : g_position
                localparam [2:0] INDEX = n;
                localparam [1:0] PAIR = INDEX[2:1];
                reg  [15:0] value_re;
                reg  [15:0] value_im;
                reg         value_over;
                wire        value_load;
                wire        value_clk;
                wire [15:0] next_re;
                wire [15:0] next_im;
                wire        next_over;

                if (n % 2 == 0) begin : g_sum
                    assign value_load = butterfly_run & (position[1:0] == PAIR);
                    assign next_re = sum_re;
                    assign next_im = sum_im;
                    assign next_over = sum_over;
                end else if (n == 1 || n == 5) begin : g_difference
                    assign value_load = butterfly_run & (position[1:0] == PAIR);
                    assign next_re = diff_re;
                    assign next_im = diff_im;
                    assign next_over = diff_over;
                end else begin : g_rotated
                    assign value_load = rotate_pending & (rotate_pair == PAIR[1]);
                    assign next_re = rotated_re;
                    assign next_im = rotated_im;
                    assign next_over = rotated_over;
                end

                clock_gate u_gate_value (
                    .clk         (clk),
                    .enable      (value_load),
                    .test_enable (scan_en),
                    .gated_clk   (value_clk)
                );

                always @(posedge value_clk) begin
                    value_re <= next_re;
                    value_im <= next_im;
                    value_over <= next_over;
                end

                assign bank_re[128*lane + 16*n +: 16] = value_re;
                assign bank_im[128*lane + 16*n +: 16] = value_im;
                assign position_over[n] = value_over;
            end

            assign bank_over[lane] = |position_over;

            // Symbol fields, taken with sample 6
            reg  [13:0] fields;
            wire        fields_clk;

            assign lane_last[lane] = valid & (position == 3'd6);

            clock_gate u_gate_fields (
                .clk         (clk),
                .enable      (lane_last[lane]),
                .test_enable (scan_en),
                .gated_clk   (fields_clk)
            );

            always @(posedge fields_clk) begin
                fields <= lane_fields[14*lane +: 14];
            end

            assign bank_fields[14*lane +: 14] = fields;
        end
    endgenerate

    // STAGE SCHEDULE
    reg [1:0] lane_done;
    reg       stage3_a;
    reg [4:0] lane_b_wait;

    always @(posedge clk) begin
        if (rst) begin
            lane_done <= 2'd0;
            stage3_a <= 1'b0;
            lane_b_wait <= 5'd0;
            tfft_valid <= 1'b0;
        end else begin
            lane_done <= lane_last;
            stage3_a <= lane_done[0];
            lane_b_wait <= {lane_b_wait[3:0], lane_done[1]};
            tfft_valid <= stage3_a | lane_b_wait[4];
        end
    end

    wire stage2_a = lane_done[0];
    wire stage2_b = lane_b_wait[1];
    wire run_stage2 = stage2_a | stage2_b;
    wire run_stage3 = stage3_a | lane_b_wait[4];

    // ENGINE, STAGES 2 AND 3
    reg  [127:0] stage2_re;
    reg  [127:0] stage2_im;
    reg          stage2_over;
    reg  [13:0]  stage2_fields;
    wire [119:0] engine_in_re;
    wire [119:0] engine_in_im;
    wire [127:0] engine_out_re;
    wire [127:0] engine_out_im;

    wire [127:0] source_re = run_stage3 ? stage2_re : (stage2_b ? bank_re[255:128] : bank_re[127:0]);
    wire [127:0] source_im = run_stage3 ? stage2_im : (stage2_b ? bank_im[255:128] : bank_im[127:0]);
    wire         source_over = run_stage3 ? stage2_over : (stage2_b ? bank_over[1] : bank_over[0]);

    // Without overflow every part fits 14 bits, so dropping bit 15 is exact.
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_scale
            wire [15:0] part_re = source_re[16*n +: 16];
            wire [15:0] part_im = source_im[16*n +: 16];
            assign engine_in_re[15*n +: 15] = source_over ? part_re[15:1] : part_re[14:0];
            assign engine_in_im[15*n +: 15] = source_over ? part_im[15:1] : part_im[14:0];
        end
    endgenerate

    dif8_stage #(
        .IN_WIDTH  (15),
        .OUT_WIDTH (16)
    ) u_stage (
        .in_re       (engine_in_re),
        .in_im       (engine_in_im),
        .first_stage (1'b0),
        .last_stage  (run_stage3),
        .out_re      (engine_out_re),
        .out_im      (engine_out_im)
    );

    wire [15:0] engine_over;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_over
            assign engine_over[2*n] = outside(engine_out_re[16*n+13 +: 3]);
            assign engine_over[2*n+1] = outside(engine_out_im[16*n+13 +: 3]);
        end
    endgenerate

    // STAGE-2 REGISTERS
    wire stage2_clk;

    clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (run_stage2),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_re <= engine_out_re;
        stage2_im <= engine_out_im;
        stage2_over <= |engine_over;
        stage2_fields <= stage2_b ? bank_fields[27:14] : bank_fields[13:0];
    end

    // OUTPUT
    // Tone q is c[r(q)] with r the 3-bit reversal, halved once more if stage 3 overflowed.
    wire output_clk;
    wire output_shift = |engine_over;

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (run_stage3),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        tfft_channel <= stage2_fields[13:8];
        tfft_symbol <= stage2_fields[7:4];
        tfft_epoch <= stage2_fields[3:0];
    end

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_output
            localparam [2:0] TONE = n;
            localparam [2:0] SOURCE = {TONE[0], TONE[1], TONE[2]};
            wire [15:0] tone_re = engine_out_re[16*SOURCE +: 16];
            wire [15:0] tone_im = engine_out_im[16*SOURCE +: 16];
            always @(posedge output_clk) begin
                tfft_re[16*n +: 16] <= output_shift ? {tone_re[15], tone_re[15:1]} : tone_re;
                tfft_im[16*n +: 16] <= output_shift ? {tone_im[15], tone_im[15:1]} : tone_im;
            end
        end
    endgenerate

endmodule
