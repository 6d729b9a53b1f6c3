// Rank-based bit metrics M_2, M_1 and M_0 from the eight tone energies of a symbol.
module rank_sorter (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         en_valid,
    input  wire [231:0] en_energy,
    input  wire [5:0]   en_channel,
    input  wire [3:0]   en_symbol,
    input  wire [3:0]   en_epoch,
    output reg          met_valid,
    output reg  [11:0]  met_value,
    output reg  [5:0]   met_channel,
    output reg  [3:0]   met_symbol,
    output reg  [3:0]   met_epoch
);

    // The ranks are never formed. Tone p outranks tone q when its energy is larger, or equal with p > q.
    // For bit i, let G1 be the tones with bit i set and G0 the rest. The best rank in G1 is 7 less the
    // number of G0 tones that outrank all of G1, so
    //   M_i = #{p in G1 : p outranks all of G0} - #{p in G0 : p outranks all of G1},
    // of which at most one count is nonzero.

    // COMPARISONS
    // Pair (low, high) with low < high keeps E_high >= E_low, the case in which the higher tone outranks.
    wire [27:0] higher_wins;

    genvar low;
    genvar high;
    generate
        for (low = 0; low < 7; low = low + 1) begin : g_low
            for (high = low + 1; high < 8; high = high + 1) begin : g_high
                localparam PAIR = 7 * low - low * (low - 1) / 2 + high - low - 1;
                assign higher_wins[PAIR] = (en_energy[29*high +: 29] >= en_energy[29*low +: 29]);
            end
        end
    endgenerate

    // METRICS
    function [3:0] ones;
        input [7:0] tones;
        integer t;
        begin
            ones = 4'd0;
            for (t = 0; t < 8; t = t + 1)
                ones = ones + {3'd0, tones[t]};
        end
    endfunction

    wire [11:0] metric;

    genvar bit_index;
    genvar p;
    genvar q;
    generate
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin : g_metric
            // Tone p outranks the whole other group
            wire [7:0] above_other;

            for (p = 0; p < 8; p = p + 1) begin : g_tone
                wire [7:0] other;
                for (q = 0; q < 8; q = q + 1) begin : g_other
                    localparam DIFFERS = (((p ^ q) >> bit_index) & 1) == 1;
                    if (DIFFERS && p > q) begin : g_above
                        localparam PAIR = 7 * q - q * (q - 1) / 2 + p - q - 1;
                        assign other[q] = higher_wins[PAIR];
                    end else if (DIFFERS && p < q) begin : g_below
                        localparam PAIR = 7 * p - p * (p - 1) / 2 + q - p - 1;
                        assign other[q] = ~higher_wins[PAIR];
                    end else begin : g_same
                        assign other[q] = 1'b1;
                    end
                end
                assign above_other[p] = &other;
            end

            localparam [7:0] ONE_TONES = (bit_index == 2) ? 8'hf0 : (bit_index == 1) ? 8'hcc : 8'haa;

            // M_2 goes to bits 3:0, M_0 to bits 11:8
            assign metric[4*(2-bit_index) +: 4] = ones(above_other & ONE_TONES) - ones(above_other & ~ONE_TONES);
        end
    endgenerate

    // OUTPUT
    wire output_clk;

    always @(posedge clk) begin
        if (rst)
            met_valid <= 1'b0;
        else
            met_valid <= en_valid;
    end

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (en_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        met_value <= metric;
        met_channel <= en_channel;
        met_symbol <= en_symbol;
        met_epoch <= en_epoch;
    end

endmodule
