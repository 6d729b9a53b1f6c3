// Viterbi decoder for the K=7 rate-1/2 code, one trellis step a cycle.
module viterbi (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         vit_valid,
    input  wire         vit_first,
    input  wire         vit_last,
    input  wire [3:0]   vit_metric0,
    input  wire [3:0]   vit_metric1,
    input  wire [5:0]   vit_channel,
    input  wire         vit_drop,
    output reg          vit_accept,

    output reg          frm_valid,
    output reg  [5:0]   frm_channel,
    output reg  [121:0] frm_bits,
    input  wire [1:0]   frm_credit
);

    wire start = vit_valid & vit_first;

    // BRANCH METRICS
    // The cost of code bits {c0, c1} is (7 -/+ M0) + (7 -/+ M1). Each state
    // compares a pair of complementary labels, so the ACS also gets the cost
    // difference of each pair ready-made.
    wire [4:0] metric0 = {vit_metric0[3], vit_metric0};
    wire [4:0] metric1 = {vit_metric1[3], vit_metric1};
    wire [4:0] metric_sum = metric0 + metric1;
    wire [4:0] metric_diff = metric1 - metric0;
    wire [4:0] cost00 = 5'd14 + metric_sum;
    wire [4:0] cost01 = 5'd14 - metric_diff;
    wire [4:0] cost10 = 5'd14 + metric_diff;
    wire [4:0] cost11 = 5'd14 - metric_sum;
    wire [5:0] sum_double = {metric_sum, 1'b0};
    wire [5:0] diff_double = {metric_diff, 1'b0};

    wire       branch_clk;
    reg [19:0] branch_metrics;
    reg [23:0] branch_deltas;

    clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (vit_valid),
        .test_enable (scan_en),
        .gated_clk   (branch_clk)
    );

    always @(posedge branch_clk) begin
        branch_metrics <= {cost11, cost10, cost01, cost00};
        branch_deltas <= {sum_double, 6'd0 - diff_double, diff_double, 6'd0 - sum_double};
    end

    // STEP CONTROL
    reg       step_valid;
    reg       step_last;
    reg [6:0] step_index;
    reg       acs_bank;                  // survivor SRAM of the frame in the ACS
    reg [5:0] acs_channel;
    reg       acs_drop;

    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
            acs_bank <= 1'b0;
        end else begin
            step_valid <= vit_valid;
            if (start)
                acs_bank <= ~acs_bank;
        end

        step_last <= vit_last;
        if (start)
            step_index <= 7'd0;
        else if (vit_valid)
            step_index <= step_index + 7'd1;

        if (start)
            acs_channel <= vit_channel;
        if (vit_valid & vit_last)
            acs_drop <= vit_drop;
    end

    // ACS ARRAY
    wire [63:0] decisions;

    acs_array u_acs_array (
        .clk            (clk),
        .scan_en        (scan_en),
        .step_valid     (step_valid),
        .start          (start),
        .branch_metrics (branch_metrics),
        .branch_deltas  (branch_deltas),
        .decisions      (decisions)
    );

    // DECISION WRITE
    // Steps 0 to 126 go to the survivor SRAM one cycle after the ACS. The
    // word of step 127 is never written, because traceback reads it from the
    // decision flops in the next cycle.
    reg       dec_valid;
    reg       dec_last;
    reg [6:0] dec_index;
    reg       dec_bank;

    always @(posedge clk) begin
        if (rst)
            dec_valid <= 1'b0;
        else
            dec_valid <= step_valid;

        if (step_valid) begin
            dec_last <= step_last;
            dec_index <= step_index;
            dec_bank <= acs_bank;
        end
    end

    wire dec_write = dec_valid & ~dec_last;
    wire trace_start = dec_valid & dec_last;

    // SURVIVOR MEMORY
    // The ACS writes one SRAM while traceback reads the other, so no macro is
    // read and written in one cycle.
    reg        read_active;
    reg [6:0]  read_address;
    reg        trace_bank;
    wire [63:0] survivor0_data;
    wire [63:0] survivor1_data;

    wire write0 = dec_write & ~dec_bank;
    wire write1 = dec_write & dec_bank;
    wire read0 = read_active & ~trace_bank;
    wire read1 = read_active & trace_bank;

    // The chip enables also gate the macros' clocks.
    wire survivor0_ce = write0 | read0;
    wire survivor1_ce = write1 | read1;

    sram_128x64 u_surv0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (survivor0_ce),
        .we_in   (write0),
        .addr_in (write0 ? dec_index : read_address),
        .wd_in   (decisions),
        .rd_out  (survivor0_data)
    );

    sram_128x64 u_surv1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (survivor1_ce),
        .we_in   (write1),
        .addr_in (write1 ? dec_index : read_address),
        .wd_in   (decisions),
        .rd_out  (survivor1_data)
    );

    // TRACEBACK READS
    // Words 126 down to 6 are read in order, since the address does not
    // depend on the state. Each word is registered before its bit is chosen.
    wire trace_load = step_valid & step_last;
    wire read_final = (read_address == 7'd6);
    reg  read_pending;
    reg  pending_final;
    reg  word_ready;
    reg  word_final;
    reg  trace_drop;

    always @(posedge clk) begin
        if (rst) begin
            read_active <= 1'b0;
            read_pending <= 1'b0;
            word_ready <= 1'b0;
        end else begin
            if (trace_load)
                read_active <= 1'b1;
            else if (read_final)
                read_active <= 1'b0;
            read_pending <= read_active;
            word_ready <= read_pending;
        end

        if (trace_load)
            read_address <= 7'd126;
        else if (read_active)
            read_address <= read_address - 7'd1;

        pending_final <= read_final;
        word_final <= pending_final;

        // Taken at the last ACS step, because a following frame may start in
        // the same cycle and replace the ACS copies.
        if (trace_load) begin
            trace_bank <= acs_bank;
            trace_drop <= acs_drop;
            frm_channel <= acs_channel;
        end
    end

    wire        word_clk;
    reg  [63:0] survivor_word;

    wire        word_capture = read_pending;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_capture),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk)
        survivor_word <= trace_bank ? survivor1_data : survivor0_data;

    // With the macro clocks gated, a macro that was not enabled keeps its last word: a survivor word is
    // taken only in the cycle after the chip enable of the macro that it comes from was high.
    always @(posedge clk) begin
        if (!rst && word_capture)
            assert (trace_bank ? $past(survivor1_ce) : $past(survivor0_ce));
    end

    // TRACEBACK STEPS
    // Step 127 starts from state 0 with the decision flops, then one bit a
    // cycle from the registered words. Bits shift in at the bottom, so d[121]
    // ends at bit 121 after the last step.
    reg  [5:0] trace_state;
    wire       trace_step = trace_start | word_ready;
    wire       trace_bit = trace_start ? decisions[0] : survivor_word[trace_state];
    wire       bits_clk;

    always @(posedge clk) begin
        if (trace_start)
            trace_state <= {5'd0, trace_bit};
        else if (word_ready)
            trace_state <= {trace_state[4:0], trace_bit};
    end

    clock_gate u_bits_gate (
        .clk         (clk),
        .enable      (trace_step),
        .test_enable (scan_en),
        .gated_clk   (bits_clk)
    );

    always @(posedge bits_clk)
        frm_bits <= {frm_bits[120:0], trace_bit};

    // FRAME HAND-OFF
    // A frame counts against the credit from its first step until it is
    // handed over, or until its traceback ends if it was dropped. The accept
    // is registered, so it looks one cycle ahead and ignores slots that the
    // egress frees in the meantime.
    reg        frame_done;
    reg  [1:0] frames_held;
    wire       dropped_done = frame_done & trace_drop;
    wire [2:0] frames_ahead = {1'b0, frames_held} + {2'd0, start} - {2'd0, dropped_done};

    always @(posedge clk) begin
        if (rst) begin
            frame_done <= 1'b0;
            frm_valid <= 1'b0;
            frames_held <= 2'd0;
            vit_accept <= 1'b0;
        end else begin
            frame_done <= word_ready & word_final;
            frm_valid <= word_ready & word_final & ~trace_drop;
            frames_held <= frames_held + {1'b0, start} - {1'b0, frame_done};
            vit_accept <= (frames_ahead < {1'b0, frm_credit});
        end
    end

endmodule
