// Packs each channel's bit metrics into words of sixteen for the banks.
module metric_packer #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        met_valid,
    input  wire [11:0] met_value,
    input  wire [5:0]  met_channel,
    input  wire [3:0]  met_symbol,
    input  wire [3:0]  met_epoch,
    output reg         pack_align,       // first metric of the channel in this hop
    output reg         pack_word_valid,
    output reg  [5:0]  pack_channel,
    output reg  [3:0]  pack_position,    // word position expected at hop start
    output reg  [63:0] pack_word
);

    localparam [5:0] BINS = BINS_PER_SUBBAND[5:0];

    // The channels of one hop are consecutive, so the kept-bin index is the
    // channel number modulo B.
    wire [5:0] slot = met_channel % BINS;

    // NIBBLE POSITIONS
    // Metric n of a hop is 3 * symbol + j for the j-th metric of the symbol,
    // and its nibble is n mod 16. Symbols of a channel arrive in order from 0,
    // so the position follows from the symbol number and a partial word never
    // needs clearing.
    wire [3:0] position0 = {met_symbol[2:0], 1'b0} + met_symbol;
    wire [3:0] position1 = position0 + 4'd1;
    wire [3:0] position2 = position0 + 4'd2;

    wire [3:0] metric0 = met_value[3:0];
    wire [3:0] metric1 = met_value[7:4];
    wire [3:0] metric2 = met_value[11:8];

    wire [60*BINS_PER_SUBBAND-1:0] partial_rows;
    wire [59:0] partial = partial_rows[60 * slot[2:0] +: 60];

    // MERGE
    // Nibble 15 is never stored, because the metric that fills it completes
    // the word in the same cycle.
    reg [59:0] partial_next;
    integer    nibble;

    always @(*) begin
        partial_next = partial;
        for (nibble = 0; nibble < 15; nibble = nibble + 1) begin
            if (position0 == nibble[3:0])
                partial_next[4 * nibble +: 4] = metric0;
            if (position1 == nibble[3:0])
                partial_next[4 * nibble +: 4] = metric1;
            if (position2 == nibble[3:0])
                partial_next[4 * nibble +: 4] = metric2;
        end
    end

    // COMPLETE WORD
    // Metrics that follow the completing one wrap to nibbles 0 and 1 of the
    // next word, so the low nibbles of the finished word come from before the
    // merge and only nibbles 13 and 14 can come from this symbol.
    wire complete = (position0 == 4'd15) | (position1 == 4'd15) | (position2 == 4'd15);

    wire [3:0] last_metric = (position0 == 4'd15) ? metric0 :
                             (position1 == 4'd15) ? metric1 : metric2;

    wire [63:0] complete_word = {last_metric, partial_next[59:52], partial[51:0]};

    // PARTIAL WORDS
    genvar row;
    generate
        for (row = 0; row < BINS_PER_SUBBAND; row = row + 1) begin : g_slot
            localparam [5:0] ROW = row;

            wire        slot_clk;
            reg  [59:0] partial_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (met_valid & (slot == ROW)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                partial_q <= partial_next;
            end

            assign partial_rows[60 * row +: 60] = partial_q;
        end
    endgenerate

    // EVENTS TO THE FRAME POINTERS
    wire event_clk;
    wire word_clk;

    clock_gate u_event_gate (
        .clk         (clk),
        .enable      (met_valid),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (met_valid & complete),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            pack_align <= 1'b0;
            pack_word_valid <= 1'b0;
        end else begin
            pack_align <= met_valid & (met_symbol == 4'd0);
            pack_word_valid <= met_valid & complete;
        end
    end

    // Expected position of the hop's first word is (3 * epoch) mod 16.
    always @(posedge event_clk) begin
        pack_channel <= met_channel;
        pack_position <= {met_epoch[2:0], 1'b0} + met_epoch;
    end

    always @(posedge word_clk) begin
        pack_word <= complete_word;
    end

endmodule
