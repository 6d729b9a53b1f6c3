// Eight-branch polyphase filter with four taps a branch and its history cleared at each hop.
module polyphase_filter (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        smp_valid,
    input  wire        smp_start,
    input  wire [31:0] smp_data,
    input  wire [2:0]  smp_subband,
    input  wire [3:0]  smp_epoch,
    output reg         fil_valid,
    output reg         fil_start,
    output reg  [2:0]  fil_subband,
    output reg  [3:0]  fil_epoch,
    output wire [95:0] fil_i,
    output wire [95:0] fil_q
);

    // Tap h[tap] times a sample. The prototype is symmetric, so taps l and 31 - l share a case.
    function [17:0] tap_product;
        input [7:0] sample;
        input [4:0] tap;
        reg   [17:0] x;
        begin
            x = {{10{sample[7]}}, sample};
            case ((tap < 5'd16) ? tap : 5'd31 - tap)
                5'd0:    tap_product = 18'd0;
                5'd1:    tap_product = 18'd0 - (x << 1);
                5'd2:    tap_product = (x << 1) - (x << 3);
                5'd3:    tap_product = (x << 1) - (x << 4);
                5'd4:    tap_product = (x << 3) - (x << 5);
                5'd5:    tap_product = (x << 1) - (x << 5);
                5'd6:    tap_product = (x << 2) - x - (x << 5);
                5'd7:    tap_product = (x << 1) - (x << 4);
                5'd8:    tap_product = (x << 4) + (x << 2);
                5'd9:    tap_product = (x << 6) + (x << 3) + (x << 1);
                5'd10:   tap_product = (x << 7) + (x << 4) + (x << 2) + x;
                5'd11:   tap_product = (x << 8) - (x << 4) - (x << 2) + x;
                5'd12:   tap_product = (x << 8) + (x << 6) + (x << 3);
                5'd13:   tap_product = (x << 9) - (x << 7) + (x << 5) - (x << 2);
                5'd14:   tap_product = (x << 9) - (x << 5) - (x << 2);
                default: tap_product = (x << 9) - x;
            endcase
        end
    endfunction

    // BLOCK POSITION

    reg [1:0] word_q;   // next word of the block
    reg [1:0] blocks_q; // earlier blocks of the hop, counted up to 3

    wire       start = smp_valid & smp_start;
    wire [1:0] word = start ? 2'd0 : word_q;
    wire [1:0] blocks = start ? 2'd0 : blocks_q;
    wire       block_end = smp_valid & (word == 2'd3);

    // A new hop restarts the word count, which drops a partial block of the previous hop.
    always @(posedge clk) begin
        if (rst) begin
            word_q <= 2'd0;
            blocks_q <= 2'd0;
        end else if (smp_valid) begin
            word_q <= word + 2'd1;
            if (block_end & (blocks != 2'd3))
                blocks_q <= blocks + 2'd1;
            else
                blocks_q <= blocks;
        end
    end

    // INPUT STAGE

    // The word and its decoded position are registered, so the sums start from flops alone.
    reg        valid_q;
    reg [1:0]  position_q;
    reg        first_block_q;
    reg        history_1_valid_q; // history from before the hop is masked rather than cleared
    reg        history_2_valid_q;
    reg        history_3_valid_q;
    reg [31:0] sample_q;
    wire       sample_clk;
    wire       tag_clk;

    always @(posedge clk) begin
        if (rst)
            valid_q <= 1'b0;
        else
            valid_q <= smp_valid;
    end

    always @(posedge clk) begin
        position_q <= word;
        first_block_q <= (blocks == 2'd0);
        history_1_valid_q <= (blocks != 2'd0);
        history_2_valid_q <= blocks[1];
        history_3_valid_q <= (blocks == 2'd3);
    end

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (smp_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample_q <= smp_data;
    end

    // The tag is taken with the last word and so leads the branches by two cycles, which is safe
    // because blocks are at least four cycles apart.
    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (block_end),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        fil_subband <= smp_subband;
        fil_epoch <= smp_epoch;
    end

    // SAMPLE HISTORY

    // Position p of each of the last three blocks, newest at the bottom, {Q, I} a sample.
    // Word w clocks the history of positions 2w and 2w + 1 and the output branches it completes.
    wire [3:0]      word_clk;
    wire [8*48-1:0] history;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_word
            clock_gate u_gate (
                .clk         (clk),
                .enable      (valid_q & (position_q == group)),
                .test_enable (scan_en),
                .gated_clk   (word_clk[group])
            );
        end

        for (group = 0; group < 4; group = group + 1) begin : g_history
            reg [47:0] even_q;
            reg [47:0] odd_q;

            always @(posedge word_clk[group]) begin
                even_q <= {even_q[31:0], sample_q[15:0]};
                odd_q <= {odd_q[31:0], sample_q[31:16]};
            end

            assign history[(2*group)*48 +: 48] = even_q;
            assign history[(2*group+1)*48 +: 48] = odd_q;
        end
    endgenerate

    // BRANCH SUMS

    // Unit j holds the taps h[j], h[8+j], h[16+j], h[24+j]. It gives branch 7 - j from position j
    // in the first half of the block and branch j from position 7 - j in the second half, since
    // branch 7 - j uses the same taps in reverse order.
    wire              second_half = position_q[1];
    wire [4*2*12-1:0] branch_sum;

    genvar unit;
    genvar part;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_unit
            for (part = 0; part < 2; part = part + 1) begin : g_part
                wire [7:0] early_now = sample_q[16*(unit%2) + 8*part +: 8];
                wire [7:0] late_now = sample_q[16*((7-unit)%2) + 8*part +: 8];
                wire [7:0] early_1 = history[unit*48 + 8*part +: 8];
                wire [7:0] early_2 = history[unit*48 + 16 + 8*part +: 8];
                wire [7:0] early_3 = history[unit*48 + 32 + 8*part +: 8];
                wire [7:0] late_1 = history[(7-unit)*48 + 8*part +: 8];
                wire [7:0] late_2 = history[(7-unit)*48 + 16 + 8*part +: 8];
                wire [7:0] late_3 = history[(7-unit)*48 + 32 + 8*part +: 8];

                wire [7:0] sample_0 = second_half ? late_now : (early_3 & {8{history_3_valid_q}});
                wire [7:0] sample_1 = second_half ? (late_1 & {8{history_1_valid_q}}) : (early_2 & {8{history_2_valid_q}});
                wire [7:0] sample_2 = second_half ? (late_2 & {8{history_2_valid_q}}) : (early_1 & {8{history_1_valid_q}});
                wire [7:0] sample_3 = second_half ? (late_3 & {8{history_3_valid_q}}) : early_now;
                wire [5:0] unused_fraction;

                assign {branch_sum[(unit*2+part)*12 +: 12], unused_fraction} = tap_product(sample_0, unit)
                                                                             + tap_product(sample_1, 8 + unit)
                                                                             + tap_product(sample_2, 16 + unit)
                                                                             + tap_product(sample_3, 24 + unit);
            end
        end
    endgenerate

    // OUTPUT

    wire last_word = valid_q & (position_q == 2'd3);

    always @(posedge clk) begin
        if (rst) begin
            fil_valid <= 1'b0;
            fil_start <= 1'b0;
        end else begin
            fil_valid <= last_word;
            fil_start <= last_word & first_block_q;
        end
    end

    // Word w of a block completes branches 7 - 2w and 6 - 2w.
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_output
            reg [11:0] upper_i_q;
            reg [11:0] upper_q_q;
            reg [11:0] lower_i_q;
            reg [11:0] lower_q_q;

            // Branch 7 - 2w comes from unit min(7 - 2w, 2w), branch 6 - 2w from the other unit of the pair.
            localparam UPPER_UNIT = (group < 2) ? 2 * group : 7 - 2 * group;
            localparam LOWER_UNIT = (group < 2) ? 2 * group + 1 : 6 - 2 * group;

            always @(posedge word_clk[group]) begin
                upper_i_q <= branch_sum[(UPPER_UNIT*2)*12 +: 12];
                upper_q_q <= branch_sum[(UPPER_UNIT*2+1)*12 +: 12];
                lower_i_q <= branch_sum[(LOWER_UNIT*2)*12 +: 12];
                lower_q_q <= branch_sum[(LOWER_UNIT*2+1)*12 +: 12];
            end

            assign fil_i[(7-2*group)*12 +: 12] = upper_i_q;
            assign fil_q[(7-2*group)*12 +: 12] = upper_q_q;
            assign fil_i[(6-2*group)*12 +: 12] = lower_i_q;
            assign fil_q[(6-2*group)*12 +: 12] = lower_q_q;
        end
    endgenerate

endmodule
