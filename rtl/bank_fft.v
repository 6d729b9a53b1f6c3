// Eight-bin filter-bank FFT, one block of branch outputs every four cycles.
module bank_fft (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         fil_valid,
    input  wire         fil_start,
    input  wire [2:0]   fil_subband,
    input  wire [3:0]   fil_epoch,
    input  wire [95:0]  fil_i,
    input  wire [95:0]  fil_q,
    output reg          bfft_valid,
    output reg          bfft_start,
    output reg  [2:0]   bfft_subband,
    output reg  [3:0]   bfft_epoch,
    output reg  [111:0] bfft_i,
    output reg  [111:0] bfft_q
);

    // One set of four butterflies runs stage 1, stage 2 and stage 3 on the first, third and fourth cycle of
    // a block. The second cycle finishes the T_1 and T_3 twiddles of stage 1 on outputs 3 and 7, so a new
    // block may follow four cycles after the last one.

    // STAGE SEQUENCE
    reg run_rotate;
    reg run_stage2;
    reg run_stage3;

    always @(posedge clk) begin
        if (rst) begin
            run_rotate <= 1'b0;
            run_stage2 <= 1'b0;
            run_stage3 <= 1'b0;
            bfft_valid <= 1'b0;
        end else begin
            run_rotate <= fil_valid;
            run_stage2 <= run_rotate;
            run_stage3 <= run_stage2;
            bfft_valid <= run_stage3;
        end
    end

    // ENGINE
    wire [119:0] work_re;               // stage 1 and 2 results, 15 bits each
    wire [119:0] work_im;
    wire [119:0] engine_in_re;
    wire [119:0] engine_in_im;
    wire [127:0] engine_out_re;
    wire [127:0] engine_out_im;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_input
            wire [11:0] branch_i = fil_i[12*n +: 12];
            wire [11:0] branch_q = fil_q[12*n +: 12];
            assign engine_in_re[15*n +: 15] = fil_valid ? {{3{branch_i[11]}}, branch_i} : work_re[15*n +: 15];
            assign engine_in_im[15*n +: 15] = fil_valid ? {{3{branch_q[11]}}, branch_q} : work_im[15*n +: 15];
        end
    endgenerate

    dif8_stage #(
        .IN_WIDTH  (15),
        .OUT_WIDTH (16)
    ) u_stage (
        .in_re       (engine_in_re),
        .in_im       (engine_in_im),
        .first_stage (fil_valid),
        .last_stage  (run_stage3),
        .out_re      (engine_out_re),
        .out_im      (engine_out_im)
    );

    // WORK REGISTERS
    // Outputs 3 and 7 are loaded once more, by the rotation, so they have a clock gate of their own.
    wire work_clk;
    wire rotated_clk;

    clock_gate u_gate_work (
        .clk         (clk),
        .enable      (fil_valid | run_stage2),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    clock_gate u_gate_rotated (
        .clk         (clk),
        .enable      (fil_valid | run_rotate | run_stage2),
        .test_enable (scan_en),
        .gated_clk   (rotated_clk)
    );

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_work
            reg [14:0] value_re;
            reg [14:0] value_im;

            assign work_re[15*n +: 15] = value_re;
            assign work_im[15*n +: 15] = value_im;

            if (n == 3 || n == 7) begin : g_rotated
                wire [14:0] rotated_re;
                wire [14:0] rotated_im;

                dif8_rotate #(
                    .WIDTH (15)
                ) u_rotate (
                    .operand_re (value_re),
                    .operand_im (value_im),
                    .rotated_re (rotated_re),
                    .rotated_im (rotated_im)
                );

                always @(posedge rotated_clk) begin
                    value_re <= run_rotate ? rotated_re : engine_out_re[16*n +: 15];
                    value_im <= run_rotate ? rotated_im : engine_out_im[16*n +: 15];
                end
            end else begin : g_plain
                always @(posedge work_clk) begin
                    value_re <= engine_out_re[16*n +: 15];
                    value_im <= engine_out_im[16*n +: 15];
                end
            end
        end
    endgenerate

    // BLOCK FIELDS
    reg       block_start;
    reg [2:0] block_subband;
    reg [3:0] block_epoch;
    wire      block_clk;

    clock_gate u_gate_block (
        .clk         (clk),
        .enable      (fil_valid),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        block_start <= fil_start;
        block_subband <= fil_subband;
        block_epoch <= fil_epoch;
    end

    // OUTPUT
    // Bin k is c[r(k)] with r the 3-bit reversal, scaled by >>> 2.
    wire output_clk;

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (run_stage3),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        bfft_start <= block_start;
        bfft_subband <= block_subband;
        bfft_epoch <= block_epoch;
    end

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_output
            localparam [2:0] BIN = n;
            localparam [2:0] SOURCE = {BIN[0], BIN[1], BIN[2]};
            always @(posedge output_clk) begin
                bfft_i[14*n +: 14] <= engine_out_re[16*SOURCE+2 +: 14];
                bfft_q[14*n +: 14] <= engine_out_im[16*SOURCE+2 +: 14];
            end
        end
    endgenerate

endmodule
