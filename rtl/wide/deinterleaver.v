// Frame buffer between the rank sorter and the decoder, in four 256x128 macros, each of which holds
// a pair of the eight shuffled banks: macro m holds bank m in bits 63:0 and bank m + 4 in bits 127:64.
// A decoder step reads one macro. A metric word at wp 0 to 7 is written whole; one at wp 8 to 15 is
// merged with the low half, which the same frame's word wp - 8 wrote, by a read-modify-write.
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
    wire [7:0]   bank_ce;           // the chip enable of each bank's macro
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
    // which is at or before its write and its merge read. A frame still queued is removed, and a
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

    // MACRO PORTS
    // A step reads banks b and b XOR 4, which are the two halves of macro b[1:0] at one word. The head
    // word waits while its macro is being read. A word at wp 0 to 7 is then written whole; its high
    // half belongs to the same frame's word wp + 8, which comes later, or to an older frame of the same
    // channel and half, which the overrun check has dropped. A word at wp 8 to 15 is merged: its macro
    // is read in a free cycle, the low half is captured in the next, and the merged word is written in
    // a later free cycle. The decoder reads a macro at most two cycles in a row, so a merge is written
    // at most six cycles after the word reaches the head.
    wire [3:0]   macro_read;
    wire [3:0]   macro_queue;
    wire [3:0]   macro_write;
    wire [3:0]   macro_ce;
    wire [511:0] macro_data;
    wire [1:0]   read_macro = read_bank0[1:0];
    wire [1:0]   head_macro = head_bank[1:0];
    wire         head_merge = head_bank[2];
    wire         head_free = ~(read_active & (read_macro == head_macro));

    localparam [1:0] MERGE_READ = 2'd0;
    localparam [1:0] MERGE_CAPTURE = 2'd1;
    localparam [1:0] MERGE_WRITE = 2'd2;

    reg  [1:0] merge_phase;
    wire       merge_read = head_valid & head_merge & (merge_phase == MERGE_READ) & head_free;
    wire       merge_capture = (merge_phase == MERGE_CAPTURE);

    assign issue = head_valid & head_free & (~head_merge | (merge_phase == MERGE_WRITE));

    always @(posedge clk) begin
        if (rst)
            merge_phase <= MERGE_READ;
        else if (merge_read)
            merge_phase <= MERGE_CAPTURE;
        else if (merge_capture)
            merge_phase <= MERGE_WRITE;
        else if (issue)
            merge_phase <= MERGE_READ;
    end

    // LOW HALF
    // Registered straight off the macro in the cycle after the merge read.
    reg  [63:0] low_q;
    wire        low_capture = merge_capture;
    wire        low_clk;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_capture),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always @(posedge low_clk) begin
        low_q <= macro_data[128 * head_macro +: 64];
    end

    always @(posedge clk) begin
        if (!rst && low_capture)
            assert ($past(merge_read) && $past(macro_ce[head_macro]));
    end

    wire [127:0] write_data = {head_data, head_merge ? low_q : head_data};

    // PARTNER WORD
    // While the frame's whole flag is set, its words are requested in order from wp 0, so the partner
    // word wp - 8 was requested before the word that is merged, and words are written in the order
    // requested: the merge reads the committed partner. Where the channel's frame pointer still holds
    // the word's frame (same half, flag set, pointer past the word), the pointer must be past the
    // partner too, and the partner must not wait behind the head. A frame entered at wp 8 or later has
    // no partner; its merge takes whatever the low half holds, and the frame is never queued.
    wire [7:0] head_row = u_frame_pointers.rows[8 * head_address[7:2] +: 8];
    wire [3:0] head_wp = {head_bank, head_address[0]};
    wire [3:0] partner_wp = head_wp ^ 4'd8;
    wire       row_whole = head_row[0];
    wire       row_half = head_row[1];
    wire [3:0] row_position = head_row[7:4];

    always @(posedge clk) begin
        if (!rst && merge_read && row_whole && (row_half == head_address[1]) && (row_position > head_wp))
            assert ((row_position > partner_wp) &&
                    !(u_write_queue.valid1 && (u_write_queue.entry1[71:64] == head_address) &&
                      (u_write_queue.entry1[74:72] == partner_wp[3:1])));
    end

    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_port
            localparam [1:0] MACRO = macro;

            assign macro_read[macro] = read_active & (read_macro == MACRO);
            assign macro_queue[macro] = (merge_read | issue) & (head_macro == MACRO);
            assign macro_write[macro] = issue & (head_macro == MACRO);
            assign macro_ce[macro] = macro_read[macro] | macro_queue[macro];

            // Bank m is the low half of macro m, bank m + 4 its high half.
            assign bank_ce[macro] = macro_ce[macro];
            assign bank_ce[macro + 4] = macro_ce[macro];
            assign bank_data[64 * macro +: 64] = macro_data[128 * macro +: 64];
            assign bank_data[64 * (macro + 4) +: 64] = macro_data[128 * macro + 64 +: 64];
        end
    endgenerate

    // MACROS
    sram_256x128 u_macro0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (macro_ce[0]),
        .we_in   (macro_write[0]),
        .addr_in (macro_read[0] ? read_address : head_address),
        .wd_in   (write_data),
        .rd_out  (macro_data[127:0])
    );

    sram_256x128 u_macro1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (macro_ce[1]),
        .we_in   (macro_write[1]),
        .addr_in (macro_read[1] ? read_address : head_address),
        .wd_in   (write_data),
        .rd_out  (macro_data[255:128])
    );

    sram_256x128 u_macro2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (macro_ce[2]),
        .we_in   (macro_write[2]),
        .addr_in (macro_read[2] ? read_address : head_address),
        .wd_in   (write_data),
        .rd_out  (macro_data[383:256])
    );

    sram_256x128 u_macro3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (macro_ce[3]),
        .we_in   (macro_write[3]),
        .addr_in (macro_read[3] ? read_address : head_address),
        .wd_in   (write_data),
        .rd_out  (macro_data[511:384])
    );

endmodule
