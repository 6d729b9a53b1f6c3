// Reads a frame from the banks in shuffled order and streams it to the decoder.
module bank_reader (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         start,
    input  wire [6:0]   start_key,      // {channel, half}
    input  wire         drop_set,       // a word is written into the frame being read
    output wire         read_active,
    output wire         read_last,      // the last reads of the frame are issued
    output wire [6:0]   read_key,
    output wire         read_dropped,
    output wire [2:0]   read_bank0,
    output wire [2:0]   read_bank1,
    output wire [7:0]   read_address,
    input  wire [511:0] bank_data,      // bank b at [64b+63:64b]
    input  wire [7:0]   bank_ce,        // the banks' chip enables, read only by the capture assertion
    output reg          vit_valid,
    output reg          vit_first,
    output reg          vit_last,
    output reg  [3:0]   vit_metric0,
    output reg  [3:0]   vit_metric1,
    output reg  [5:0]   vit_channel,
    output reg          vit_drop
);

    // SHUFFLE
    // Input k of a frame sits at metric position alpha * k in GF(2^8) with
    // the polynomial 0x11D and alpha = x^7.
    function [7:0] times_alpha;
        input [7:0] k;
        integer power;
        begin
            times_alpha = k;
            for (power = 0; power < 7; power = power + 1)
                times_alpha = {times_alpha[6:0], 1'b0} ^ (times_alpha[7] ? 8'h1D : 8'h00);
        end
    endfunction

    // STEP STATE
    reg       active;
    reg       dropped;
    reg [6:0] step;
    reg [6:0] key;
    reg [7:0] position0;                // input 2s
    reg [2:0] bank1;                    // bank of input 2s + 1

    wire       last = (step == 7'd127);
    wire [6:0] step_next = start ? 7'd0 : step + 7'd1;
    wire [7:0] position0_next = times_alpha({step_next, 1'b0});
    wire [7:0] position1_next = times_alpha({step_next, 1'b1});
    wire       step_clk;

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (start | active),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            dropped <= 1'b0;
        end else begin
            active <= start | (active & ~last);
            dropped <= ~start & (dropped | drop_set);
        end
    end

    always @(posedge step_clk) begin
        step <= step_next;
        position0 <= position0_next;
        bank1 <= position1_next[7:5];
        if (start)
            key <= start_key;
    end

    // The two inputs of a step differ by alpha in position, which is bit 7
    // alone, so they share word address and nibble and their banks differ.
    // The decoder side depends on both, and the assertions check them.
    assign read_active = active;
    assign read_last = last;
    assign read_key = key;
    assign read_dropped = dropped;
    assign read_bank0 = position0[7:5];
    assign read_bank1 = bank1;
    assign read_address = {key, position0[4]};

    always @(posedge clk) begin
        if (active)
            assert (position0[7:5] != bank1);
        if (start | active)
            assert (position0_next[4:0] == position1_next[4:0]);
    end

    // SRAM STAGE
    reg       sram_valid;
    reg       sram_first;
    reg       sram_last;
    reg       sram_drop;
    reg [2:0] sram_bank0;
    reg [2:0] sram_bank1;
    reg [3:0] sram_nibble;
    reg [5:0] sram_channel;
    wire      sram_clk;

    clock_gate u_sram_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (sram_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            sram_valid <= 1'b0;
            sram_first <= 1'b0;
            sram_last <= 1'b0;
            sram_drop <= 1'b0;
        end else begin
            sram_valid <= active;
            sram_first <= active & (step == 7'd0);
            sram_last <= active & last;
            sram_drop <= active & last & dropped;
        end
    end

    always @(posedge sram_clk) begin
        sram_bank0 <= position0[7:5];
        sram_bank1 <= bank1;
        sram_nibble <= position0[3:0];
        sram_channel <= key[6:1];
    end

    // CAPTURE
    // Each bank's read data is registered straight off the macro, in the
    // cycle after the bank was read.
    wire [511:0] captured;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_capture
            localparam [2:0] BANK = bank;

            wire        capture = sram_valid & ((sram_bank0 == BANK) | (sram_bank1 == BANK));
            wire        capture_clk;
            reg  [63:0] data_q;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            // The bank's clock is gated by its chip enable, so a bank that was not enabled keeps its
            // last word: data is taken only in the cycle after the bank's chip enable was high.
            always @(posedge clk) begin
                if (!rst && capture)
                    assert ($past(bank_ce[bank]));
            end

            always @(posedge capture_clk) begin
                data_q <= bank_data[64 * bank +: 64];
            end

            assign captured[64 * bank +: 64] = data_q;
        end
    endgenerate

    // SELECT STAGE
    reg       select_valid;
    reg       select_first;
    reg       select_last;
    reg       select_drop;
    reg [2:0] select_bank0;
    reg [2:0] select_bank1;
    reg [3:0] select_nibble;
    reg [5:0] select_channel;
    wire      select_clk;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (sram_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_first <= 1'b0;
            select_last <= 1'b0;
            select_drop <= 1'b0;
        end else begin
            select_valid <= sram_valid;
            select_first <= sram_first;
            select_last <= sram_last;
            select_drop <= sram_drop;
        end
    end

    always @(posedge select_clk) begin
        select_bank0 <= sram_bank0;
        select_bank1 <= sram_bank1;
        select_nibble <= sram_nibble;
        select_channel <= sram_channel;
    end

    wire [63:0] word0 = captured[64 * select_bank0 +: 64];
    wire [63:0] word1 = captured[64 * select_bank1 +: 64];

    // OUTPUTS
    wire output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge clk) begin
        if (rst) begin
            vit_valid <= 1'b0;
            vit_first <= 1'b0;
            vit_last <= 1'b0;
            vit_drop <= 1'b0;
        end else begin
            vit_valid <= select_valid;
            vit_first <= select_first;
            vit_last <= select_last;
            vit_drop <= select_drop;
        end
    end

    always @(posedge output_clk) begin
        vit_metric0 <= word0[4 * select_nibble +: 4];
        vit_metric1 <= word1[4 * select_nibble +: 4];
        vit_channel <= select_channel;
    end

endmodule
