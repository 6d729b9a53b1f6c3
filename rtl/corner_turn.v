// Corner turn that regroups mixer samples into symbols, two lanes of ping-pong SRAM.
module corner_turn #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        mix_a_valid,
    input  wire [13:0] mix_a_i,
    input  wire [13:0] mix_a_q,
    input  wire        mix_b_valid,
    input  wire [13:0] mix_b_i,
    input  wire [13:0] mix_b_q,
    input  wire [1:0]  mix_slot,
    input  wire [7:0]  mix_block,
    input  wire        mix_start,
    input  wire [2:0]  mix_subband,
    input  wire [3:0]  mix_epoch,
    output reg         ct_a_valid,
    output reg  [13:0] ct_a_i,
    output reg  [13:0] ct_a_q,
    output reg  [5:0]  ct_a_channel,
    output wire [3:0]  ct_a_symbol,
    output wire [2:0]  ct_a_sample,
    output wire [3:0]  ct_a_epoch,
    output reg         ct_b_valid,
    output reg  [13:0] ct_b_i,
    output reg  [13:0] ct_b_q,
    output reg  [5:0]  ct_b_channel,
    output wire [3:0]  ct_b_symbol,
    output wire [2:0]  ct_b_sample,
    output wire [3:0]  ct_b_epoch
);

    localparam [5:0] BINS = BINS_PER_SUBBAND[5:0];
    localparam [3:0] LANE_B_SLOTS = (BINS_PER_SUBBAND == 8) ? 4'b1111 : (BINS_PER_SUBBAND == 7) ? 4'b0111 : 4'b0011;

    // The write address comes from the block number, so the first block of a new hop overwrites whatever a
    // cut hop left in the buffer, and the start flag itself is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire hop_start = mix_start;
    /* verilator lint_on UNUSEDSIGNAL */

    // WRITE SIDE
    wire [6:0] block_offset = mix_block[6:0] - 7'd1;
    wire       block_kept = (mix_block != 8'd0);
    wire       write_a = mix_a_valid & block_kept;
    wire       write_b = mix_b_valid & block_kept;
    wire [5:0] write_address = {mix_slot, block_offset[3:0]};
    wire       block_complete = write_a & (mix_slot == 2'd3) & (block_offset[3:0] == 4'd15);

    reg write_buffer;

    always @(posedge clk) begin
        if (rst)
            write_buffer <= 1'b0;
        else if (block_complete)
            write_buffer <= ~write_buffer;
    end

    // READ SEQUENCE
    // A complete block is read in the 64 cycles before the next block can start to overwrite its buffer.
    // Both lanes read the same address, so their symbols line up, and each symbol goes out in the sample
    // order 1, 0, 5, 4, 3, 2, 7, 6 that the tone FFT expects.
    // The buffer being read is always the one that is not being written.
    reg       read_busy;
    reg [5:0] read_count;

    always @(posedge clk) begin
        if (rst) begin
            read_busy <= 1'b0;
            read_count <= 6'd0;
        end else if (block_complete) begin
            read_busy <= 1'b1;
            read_count <= 6'd0;
        end else if (read_busy) begin
            read_busy <= (read_count != 6'd63);
            read_count <= read_count + 6'd1;
        end
    end

    wire [1:0] read_slot = read_count[5:4];
    wire [2:0] read_sample = {read_count[1], read_count[2], ~read_count[0]};
    wire [5:0] read_address = {read_slot, read_count[3], read_sample};
    wire       read_a = read_busy;
    wire       read_b = read_busy & LANE_B_SLOTS[read_slot];

    // BLOCK FIELDS
    reg  [2:0] block_subband;
    reg  [2:0] block_pair;              // two-symbol block b of the hop
    reg  [3:0] block_epoch;
    wire       block_clk;

    clock_gate u_gate_block (
        .clk         (clk),
        .enable      (block_complete),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        block_subband <= mix_subband;
        block_pair <= block_offset[6:4];
        block_epoch <= mix_epoch;
    end

    // SRAMS
    wire [27:0] read_data_a0;
    wire [27:0] read_data_a1;
    wire [27:0] read_data_b0;
    wire [27:0] read_data_b1;

    // The chip enables also gate the macros' clocks.
    wire ce_a0 = write_buffer ? read_a : write_a;
    wire ce_a1 = write_buffer ? write_a : read_a;
    wire ce_b0 = write_buffer ? read_b : write_b;
    wire ce_b1 = write_buffer ? write_b : read_b;

    sram_64x28 u_ram_a0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce_a0),
        .we_in   (~write_buffer & write_a),
        .addr_in (write_buffer ? read_address : write_address),
        .wd_in   ({mix_a_q, mix_a_i}),
        .rd_out  (read_data_a0)
    );

    sram_64x28 u_ram_a1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce_a1),
        .we_in   (write_buffer & write_a),
        .addr_in (write_buffer ? write_address : read_address),
        .wd_in   ({mix_a_q, mix_a_i}),
        .rd_out  (read_data_a1)
    );

    sram_64x28 u_ram_b0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce_b0),
        .we_in   (~write_buffer & write_b),
        .addr_in (write_buffer ? read_address : write_address),
        .wd_in   ({mix_b_q, mix_b_i}),
        .rd_out  (read_data_b0)
    );

    sram_64x28 u_ram_b1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ce_b1),
        .we_in   (write_buffer & write_b),
        .addr_in (write_buffer ? write_address : read_address),
        .wd_in   ({mix_b_q, mix_b_i}),
        .rd_out  (read_data_b1)
    );

    // READ PIPELINE
    // The fields travel with the address because the next block may complete, and replace the block fields,
    // while the last two samples of this one are still in flight.
    reg       fetch_a;
    reg       fetch_b;
    reg       fetch_buffer;
    reg [1:0] fetch_slot;
    reg [5:0] fetch_base;               // first channel of the sub-band
    reg [3:0] fetch_symbol;
    reg [2:0] fetch_sample;
    reg [3:0] fetch_epoch;
    wire      fetch_clk;

    always @(posedge clk) begin
        if (rst) begin
            fetch_a <= 1'b0;
            fetch_b <= 1'b0;
        end else begin
            fetch_a <= read_a;
            fetch_b <= read_b;
        end
    end

    clock_gate u_gate_fetch (
        .clk         (clk),
        .enable      (read_busy),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    always @(posedge fetch_clk) begin
        fetch_buffer <= ~write_buffer;
        fetch_slot <= read_slot;
        fetch_base <= {3'd0, block_subband} * BINS;
        fetch_symbol <= {block_pair, read_count[3]};
        fetch_sample <= read_sample;
        fetch_epoch <= block_epoch;
    end

    // OUTPUTS
    // Lane B is valid only together with lane A, so the symbol, sample and epoch registers serve both.
    reg  [3:0] symbol_q;
    reg  [2:0] sample_q;
    reg  [3:0] epoch_q;
    wire       lane_a_clk;
    wire       lane_b_clk;

    always @(posedge clk) begin
        if (rst) begin
            ct_a_valid <= 1'b0;
            ct_b_valid <= 1'b0;
        end else begin
            ct_a_valid <= fetch_a;
            ct_b_valid <= fetch_b;
        end
    end

    wire       lane_a_capture = fetch_a;

    clock_gate u_gate_lane_a (
        .clk         (clk),
        .enable      (lane_a_capture),
        .test_enable (scan_en),
        .gated_clk   (lane_a_clk)
    );

    always @(posedge lane_a_clk) begin
        ct_a_i <= fetch_buffer ? read_data_a1[13:0] : read_data_a0[13:0];
        ct_a_q <= fetch_buffer ? read_data_a1[27:14] : read_data_a0[27:14];
        ct_a_channel <= fetch_base + {4'd0, fetch_slot};
        symbol_q <= fetch_symbol;
        sample_q <= fetch_sample;
        epoch_q <= fetch_epoch;
    end

    wire       lane_b_capture = fetch_b;

    clock_gate u_gate_lane_b (
        .clk         (clk),
        .enable      (lane_b_capture),
        .test_enable (scan_en),
        .gated_clk   (lane_b_clk)
    );

    // With the macro clocks gated, a macro that was not enabled keeps its last word: each lane takes read
    // data only in the cycle after the chip enable of the macro that it reads was high.
    always @(posedge clk) begin
        if (!rst && lane_a_capture)
            assert (fetch_buffer ? $past(ce_a1) : $past(ce_a0));
        if (!rst && lane_b_capture)
            assert (fetch_buffer ? $past(ce_b1) : $past(ce_b0));
    end

    always @(posedge lane_b_clk) begin
        ct_b_i <= fetch_buffer ? read_data_b1[13:0] : read_data_b0[13:0];
        ct_b_q <= fetch_buffer ? read_data_b1[27:14] : read_data_b0[27:14];
        ct_b_channel <= fetch_base + {4'd1, fetch_slot};
    end

    assign ct_a_symbol = symbol_q;
    assign ct_a_sample = sample_q;
    assign ct_a_epoch = epoch_q;
    assign ct_b_symbol = symbol_q;
    assign ct_b_sample = sample_q;
    assign ct_b_epoch = epoch_q;

endmodule
