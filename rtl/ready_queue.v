// Completion-order queue of frames ready for the decoder, with removal on overrun.
module ready_queue #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       push,
    input  wire [6:0] push_key,      // {channel, half}
    input  wire       pop,
    input  wire       remove,        // never in the same cycle as pop
    input  wire [6:0] remove_key,
    output wire       remove_hit,    // remove_key is in the queue
    output wire       head_valid,
    output wire [6:0] head_key
);

    // Two frames a channel at most, one in each half.
    localparam DEPTH = 16 * BINS_PER_SUBBAND;

    wire [DEPTH-1:0]   valid;
    wire [7*DEPTH-1:0] keys;

    // MATCH
    // An entry that leaves from the middle moves every later entry one place
    // toward the head, so the shift mask is the prefix OR of the match.
    reg [DEPTH-1:0] match;
    reg [DEPTH-1:0] behind_match;
    integer entry;
    integer span;

    always @(*) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1)
            match[entry] = valid[entry] & (keys[7 * entry +: 7] == remove_key);
        behind_match = match;
        for (span = 1; span < DEPTH; span = span * 2)
            behind_match = behind_match | (behind_match << span);
    end

    assign remove_hit = behind_match[DEPTH-1];

    // SHIFT AND PUSH
    // A push goes to the first free entry, which is one place lower when the
    // queue shifts in the same cycle.
    wire [DEPTH-1:0] shift = {DEPTH{pop}} | ({DEPTH{remove}} & behind_match);
    wire             any_shift = pop | (remove & remove_hit);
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

    assign head_valid = valid[0];
    assign head_key = keys[6:0];

    always @(posedge clk) begin
        if (!rst)
            assert (!(pop && remove));
    end

endmodule
