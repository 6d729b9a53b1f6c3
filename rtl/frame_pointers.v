// Frame pointer of every channel and the bank address of each metric word.
module frame_pointers #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       pack_align,
    input  wire       pack_word_valid,
    input  wire [5:0] pack_channel,
    input  wire [3:0] pack_position,
    output wire       request_valid,
    output wire [2:0] request_bank,
    output wire [7:0] request_address,   // {channel, half, position[4]}
    output wire       request_push       // the word completes a whole frame
);

    localparam CHANNELS = 8 * BINS_PER_SUBBAND;

    // CURRENT ROW
    wire [8*CHANNELS-1:0] rows;
    wire [7:0] row = rows[8 * pack_channel +: 8];
    wire [3:0] position = row[7:4];
    wire [1:0] hop_words = row[3:2];
    wire       half = row[1];
    wire       whole = row[0];

    // UPDATE
    // A hop start that moves the pointer, or follows a cut hop, marks the
    // frame as broken unless it starts at a frame boundary. A cut hop counts
    // even where the new epoch matches the pointer, because the words that
    // it left out belong to another part of the sent stream.
    reg [3:0] position_next;
    reg [1:0] hop_words_next;
    reg       half_next;
    reg       whole_next;

    always @(*) begin
        position_next = position;
        hop_words_next = hop_words;
        half_next = half;
        whole_next = whole;
        if (pack_align) begin
            hop_words_next = 2'd0;
            if ((position != pack_position) || (hop_words != 2'd3)) begin
                position_next = pack_position;
                whole_next = (pack_position == 4'd0);
            end
        end
        if (pack_word_valid) begin
            position_next = position + 4'd1;
            hop_words_next = hop_words + 2'd1;
            if (position == 4'd15) begin
                half_next = half ^ whole;
                whole_next = 1'b1;
            end
        end
    end

    // Word position wp holds metric positions 16 wp to 16 wp + 15, which
    // sit in bank wp[3:1] at word bit wp[0].
    assign request_valid = pack_word_valid;
    assign request_bank = position[3:1];
    assign request_address = {pack_channel, half, position[0]};
    assign request_push = (position == 4'd15) & whole;

    // ROWS
    wire row_event = pack_align | pack_word_valid;

    genvar channel;
    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_row
            localparam [5:0] CHANNEL = channel;

            wire       row_clk;
            reg  [3:0] position_q;
            reg  [1:0] hop_words_q;
            reg        half_q;
            reg        whole_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (row_event & (pack_channel == CHANNEL))),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                if (rst) begin
                    position_q <= 4'd0;
                    hop_words_q <= 2'd3;
                    half_q <= 1'b0;
                    whole_q <= 1'b1;
                end else begin
                    position_q <= position_next;
                    hop_words_q <= hop_words_next;
                    half_q <= half_next;
                    whole_q <= whole_next;
                end
            end

            assign rows[8 * channel +: 8] = {position_q, hop_words_q, half_q, whole_q};
        end
    endgenerate

endmodule
