// Tone energies I^2 + Q^2, two tones a cycle over four cycles.
module tone_energy (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         tfft_valid,
    input  wire [127:0] tfft_re,
    input  wire [127:0] tfft_im,
    input  wire [5:0]   tfft_channel,
    input  wire [3:0]   tfft_symbol,
    input  wire [3:0]   tfft_epoch,
    output reg          en_valid,
    output wire [231:0] en_energy,
    output reg  [5:0]   en_channel,
    output reg  [3:0]   en_symbol,
    output reg  [3:0]   en_epoch
);

    // The tone FFT holds its outputs for four cycles after tfft_valid. A pair of tones is selected on each
    // of them and squared on the next, and en_valid follows on the sixth cycle. Only the cycle of en_valid
    // sees all eight energies of one symbol, because the next symbol's first pair may be written at its end.

    // PAIR SEQUENCE
    reg [3:0] pair_step;                // squaring pairs 0 to 3

    always @(posedge clk) begin
        if (rst) begin
            pair_step <= 4'd0;
            en_valid <= 1'b0;
        end else begin
            pair_step <= {pair_step[2:0], tfft_valid};
            en_valid <= pair_step[3];
        end
    end

    // SELECT
    wire [1:0]  pair = {pair_step[1] | pair_step[2], pair_step[0] | pair_step[2]};
    reg  [63:0] operand;
    wire        operand_clk;

    clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (tfft_valid | pair_step[0] | pair_step[1] | pair_step[2]),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand <= {tfft_im[32*pair +: 32], tfft_re[32*pair +: 32]};
    end

    // SQUARES
    wire signed [15:0] even_re = operand[15:0];
    wire signed [15:0] odd_re = operand[31:16];
    wire signed [15:0] even_im = operand[47:32];
    wire signed [15:0] odd_im = operand[63:48];

    // Tone parts stay within 15 bits, so the sums fit 29 bits.
    wire [28:0] even_energy = even_re * even_re + even_im * even_im;
    wire [28:0] odd_energy = odd_re * odd_re + odd_im * odd_im;

    // ENERGY REGISTERS
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_pair
            reg  [57:0] pair_energy;
            wire        pair_clk;

            clock_gate u_gate_pair (
                .clk         (clk),
                .enable      (pair_step[n]),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk) begin
                pair_energy <= {odd_energy, even_energy};
            end

            assign en_energy[58*n +: 58] = pair_energy;
        end
    endgenerate

    // SYMBOL FIELDS
    // Taken on the last cycle in which the tone FFT still holds this symbol
    wire fields_clk;

    clock_gate u_gate_fields (
        .clk         (clk),
        .enable      (pair_step[2]),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    always @(posedge fields_clk) begin
        en_channel <= tfft_channel;
        en_symbol <= tfft_symbol;
        en_epoch <= tfft_epoch;
    end

endmodule
