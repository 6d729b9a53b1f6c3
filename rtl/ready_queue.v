// Queue of frames ready for the decoder, oldest first, with removal on overrun.
module ready_queue #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       push,
    input  wire [6:0] push_key,      // {channel, half}
    input  wire       pop,           // takes pick_key
    input  wire       remove,        // never in the same cycle as pop
    input  wire [6:0] remove_key,
    input  wire [2:0] prefer_subband,
    output wire       remove_hit,    // remove_key is in the queue
    output wire       pick_valid,
    output reg  [6:0] pick_key
);

    // Two frames a channel at most, one in each half.
    localparam DEPTH = 16 * BINS_PER_SUBBAND;

    wire [DEPTH-1:0]   valid;
    wire [7*DEPTH-1:0] keys;

    // MATCH
    // An entry that leaves from the middle moves every later entry one place
    // toward the head, so the shift mask is the prefix OR of the match.
    wire       take = pop | remove;
    wire [6:0] take_key = pop ? pick_key : remove_key;

    reg [DEPTH-1:0] match;
    reg [DEPTH-1:0] behind_match;
    integer entry;
    integer span;

    always @(*) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1)
            match[entry] = valid[entry] & (keys[7 * entry +: 7] == take_key);
        behind_match = match;
        for (span = 1; span < DEPTH; span = span * 2)
            behind_match = behind_match | (behind_match << span);
    end

    assign remove_hit = behind_match[DEPTH-1];

    // SHIFT AND PUSH
    // A push goes to the first free entry, which is one place lower when the
    // queue shifts in the same cycle.
    wire [DEPTH-1:0] shift = {DEPTH{take}} & behind_match;
    wire             any_shift = take & remove_hit;
    wire [DEPTH-1:0] valid_above = {1'b0, valid[DEPTH-1:1]};
    wire [DEPTH-1:0] valid_below = {valid[DEPTH-2:0], 1'b1};
    wire [DEPTH-1:0] last_valid = valid & ~valid_above;
    wire [DEPTH-1:0] first_free = ~valid & valid_below;
    wire [DEPTH-1:0] push_here = {DEPTH{push}} & (any_shift ? last_valid : first_free);
    wire [7*DEPTH-1:0] keys_above = {7'd0, keys[7*DEPTH-1:7]};

    // ENTRIES
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire       entry_clk;
            reg        valid_q;
            reg  [6:0] key_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | push_here[index] | (shift[index] & valid[index])),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst)
                    valid_q <= 1'b0;
                else
                    valid_q <= push_here[index] | valid_above[index];
            end

            always @(posedge entry_clk) begin
                key_q <= push_here[index] ? push_key : keys_above[7 * index +: 7];
            end

            assign valid[index] = valid_q;
            assign keys[7 * index +: 7] = key_q;
        end
    endgenerate

    // PICK
    // The oldest frame of the preferred sub-band goes first, else the oldest
    // frame. The choice is registered, so a pick is not offered in the cycle
    // after any entry left, when it may name the frame that left.
    reg [DEPTH-1:0] preferred;
    reg [DEPTH-1:0] preferred_below;

    always @(*) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1)
            preferred[entry] = valid[entry] & ((keys[7 * entry + 1 +: 6] / BINS_PER_SUBBAND) == prefer_subband);
        preferred_below = preferred << 1;
        for (span = 1; span < DEPTH; span = span * 2)
            preferred_below = preferred_below | (preferred_below << span);
    end

    wire [DEPTH-1:0] first_preferred = preferred & ~preferred_below;
    wire [DEPTH-1:0] choice = (|preferred) ? first_preferred : {{(DEPTH-1){1'b0}}, valid[0]};

    reg [6:0] choice_key;

    always @(*) begin
        choice_key = 7'd0;
        for (entry = 0; entry < DEPTH; entry = entry + 1)
            choice_key = choice_key | ({7{choice[entry]}} & keys[7 * entry +: 7]);
    end

    reg pick_valid_q;
    reg taken_q;

    always @(posedge clk) begin
        if (rst) begin
            pick_valid_q <= 1'b0;
            taken_q <= 1'b0;
        end else begin
            pick_valid_q <= valid[0];
            taken_q <= any_shift;
        end
    end

    always @(posedge clk) begin
        pick_key <= choice_key;
    end

    assign pick_valid = pick_valid_q & ~taken_q;

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(pop && remove));
            assert (!(push && valid[DEPTH-1] && !any_shift));
        end
    end

endmodule
