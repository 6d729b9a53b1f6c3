// Frame buffer between the rank sorter and the decoder, in eight shuffled banks.
module deinterleaver #(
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
    output wire        vit_valid,
    output wire        vit_first,
    output wire        vit_last,
    output wire [3:0]  vit_metric0,
    output wire [3:0]  vit_metric1,
    output wire [5:0]  vit_channel,
    output wire        vit_drop,
    input  wire        vit_accept,
    output reg         ev_overrun
);

    // PACKER
    wire        pack_align;
    wire        pack_word_valid;
    wire [5:0]  pack_channel;
    wire [3:0]  pack_position;
    wire [63:0] pack_word;

    metric_packer #(
        .BINS_PER_SUBBAND (BINS_PER_SUBBAND)
    ) u_packer (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .met_valid       (met_valid),
        .met_value       (met_value),
        .met_channel     (met_channel),
        .met_symbol      (met_symbol),
        .met_epoch       (met_epoch),
        .pack_align      (pack_align),
        .pack_word_valid (pack_word_valid),
        .pack_channel    (pack_channel),
        .pack_position   (pack_position),
        .pack_word       (pack_word)
    );

    // FRAME POINTERS
    wire       request_valid;
    wire [2:0] request_bank;
    wire [7:0] request_address;
    wire       request_push;

    frame_pointers #(
        .BINS_PER_SUBBAND (BINS_PER_SUBBAND)
    ) u_frame_pointers (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .pack_align      (pack_align),
        .pack_word_valid (pack_word_valid),
        .pack_channel    (pack_channel),
        .pack_position   (pack_position),
        .request_valid   (request_valid),
        .request_bank    (request_bank),
        .request_address (request_address),
        .request_push    (request_push)
    );

    // WRITE QUEUE
    wire        issue;
    wire        head_valid;
    wire        head_fresh;
    wire [2:0]  head_bank;
    wire [7:0]  head_address;
    wire [63:0] head_data;
    wire        head_push;

    write_queue u_write_queue (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .in_valid     (request_valid),
        .in_bank      (request_bank),
        .in_address   (request_address),
        .in_data      (pack_word),
        .in_push      (request_push),
        .issue        (issue),
        .head_valid   (head_valid),
        .head_fresh   (head_fresh),
        .head_bank    (head_bank),
        .head_address (head_address),
        .head_data    (head_data),
        .head_push    (head_push)
    );

    // READER
    wire         read_active;
    wire         read_last;
    wire [6:0]   read_key;
    wire         read_dropped;
    wire [2:0]   read_bank0;
    wire [2:0]   read_bank1;
    wire [7:0]   read_address;
    wire [511:0] bank_data;
    wire [7:0]   bank_ce;           // the banks' chip enables, which also gate their clocks
    wire         start;
    wire [6:0]   pick_key;
    wire         stream_hit;

    bank_reader u_reader (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .start        (start),
        .start_key    (pick_key),
        .drop_set     (stream_hit),
        .read_active  (read_active),
        .read_last    (read_last),
        .read_key     (read_key),
        .read_dropped (read_dropped),
        .read_bank0   (read_bank0),
        .read_bank1   (read_bank1),
        .read_address (read_address),
        .bank_data    (bank_data),
        .bank_ce      (bank_ce),
        .vit_valid    (vit_valid),
        .vit_first    (vit_first),
        .vit_last     (vit_last),
        .vit_metric0  (vit_metric0),
        .vit_metric1  (vit_metric1),
        .vit_channel  (vit_channel),
        .vit_drop     (vit_drop)
    );

    // OVERRUN CHECK
    // Each word is checked in its first cycle at the head of the write queue,
    // which is at or before its write. A frame still queued is removed, and a
    // frame being read is marked for the decoder to drop. Reads issued in the
    // same cycle as the write still see the old word, so a frame in its last
    // read cycle is left whole.
    wire [6:0] head_key = head_address[7:1];
    wire       queue_hit;
    wire       pick_valid;

    assign stream_hit = head_fresh & read_active & ~read_last & (read_key == head_key);

    always @(posedge clk) begin
        if (rst)
            ev_overrun <= 1'b0;
        else
            ev_overrun <= head_fresh & (queue_hit | (stream_hit & ~read_dropped));
    end

    // Every write into a frame being read, short of its last pair, must have
    // marked the frame dropped.
    always @(posedge clk) begin
        if (!rst && issue && read_active && !read_last && (head_key == read_key))
            assert (read_dropped || stream_hit);
    end

    // CURRENT SUB-BAND
    // Only the sub-band whose hop is being written can overwrite a waiting
    // frame, so its frames go to the decoder first.
    reg [2:0] current_subband;

    always @(posedge clk) begin
        if (rst)
            current_subband <= 3'd0;
        else if (pack_align)
            current_subband <= pack_channel / BINS_PER_SUBBAND;
    end

    // READY QUEUE
    // A frame starts only when the write queue head is not being checked, so
    // a removal and a start never meet in one cycle.
    assign start = pick_valid & vit_accept & ~read_active & ~head_fresh;

    ready_queue #(
        .BINS_PER_SUBBAND (BINS_PER_SUBBAND)
    ) u_ready_queue (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .push           (issue & head_push),
        .push_key       (head_key),
        .pop            (start),
        .remove         (head_fresh),
        .remove_key     (head_key),
        .prefer_subband (current_subband),
        .remove_hit     (queue_hit),
        .pick_valid     (pick_valid),
        .pick_key       (pick_key)
    );

    // BANK PORTS
    // A word waits while its bank is one of the two being read. Every bank is
    // given the read address while it is read and the write address otherwise.
    wire [7:0] bank_read;
    wire [7:0] bank_write;

    assign issue = head_valid & ~(read_active & ((head_bank == read_bank0) | (head_bank == read_bank1)));

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_port
            localparam [2:0] BANK = bank;

            assign bank_read[bank] = read_active & ((read_bank0 == BANK) | (read_bank1 == BANK));
            assign bank_write[bank] = issue & (head_bank == BANK);
            assign bank_ce[bank] = bank_read[bank] | bank_write[bank];
        end
    endgenerate

    // BANKS
    sram_256x64 u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[0]),
        .we_in   (bank_write[0]),
        .addr_in (bank_read[0] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[63:0])
    );

    sram_256x64 u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[1]),
        .we_in   (bank_write[1]),
        .addr_in (bank_read[1] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[127:64])
    );

    sram_256x64 u_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[2]),
        .we_in   (bank_write[2]),
        .addr_in (bank_read[2] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[191:128])
    );

    sram_256x64 u_bank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[3]),
        .we_in   (bank_write[3]),
        .addr_in (bank_read[3] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[255:192])
    );

    sram_256x64 u_bank4 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[4]),
        .we_in   (bank_write[4]),
        .addr_in (bank_read[4] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[319:256])
    );

    sram_256x64 u_bank5 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[5]),
        .we_in   (bank_write[5]),
        .addr_in (bank_read[5] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[383:320])
    );

    sram_256x64 u_bank6 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[6]),
        .we_in   (bank_write[6]),
        .addr_in (bank_read[6] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[447:384])
    );

    sram_256x64 u_bank7 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (bank_ce[7]),
        .we_in   (bank_write[7]),
        .addr_in (bank_read[7] ? read_address : head_address),
        .wd_in   (head_data),
        .rd_out  (bank_data[511:448])
    );

endmodule
