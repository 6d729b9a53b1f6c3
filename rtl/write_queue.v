// Two-entry queue of metric words that wait for a bank the decoder is not reading.
module write_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [2:0]  in_bank,
    input  wire [7:0]  in_address,
    input  wire [63:0] in_data,
    input  wire        in_push,
    input  wire        issue,          // the head is written in this cycle
    output wire        head_valid,
    output wire        head_fresh,     // first cycle of the entry at the head
    output wire [2:0]  head_bank,
    output wire [7:0]  head_address,
    output wire [63:0] head_data,
    output wire        head_push
);

    reg        valid0;
    reg        valid1;
    reg        checked0;
    reg [75:0] entry0;
    reg [75:0] entry1;

    wire [75:0] in_entry = {in_push, in_bank, in_address, in_data};

    // LOADS
    wire load0 = (issue & (valid1 | in_valid)) | (~valid0 & in_valid);
    wire load1 = in_valid & (issue ? valid1 : (valid0 & ~valid1));

    always @(posedge clk) begin
        if (rst) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            checked0 <= 1'b0;
        end else begin
            valid0 <= issue ? (valid1 | in_valid) : (valid0 | in_valid);
            valid1 <= issue ? (valid1 & in_valid) : (valid1 | (valid0 & in_valid));
            checked0 <= ~load0 & valid0;
        end
    end

    // ENTRIES
    wire entry0_clk;
    wire entry1_clk;

    clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (load0),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (load1),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= (issue & valid1) ? entry1 : in_entry;
    end

    always @(posedge entry1_clk) begin
        entry1 <= in_entry;
    end

    assign head_valid = valid0;
    assign head_fresh = valid0 & ~checked0;
    assign head_push = entry0[75];
    assign head_bank = entry0[74:72];
    assign head_address = entry0[71:64];
    assign head_data = entry0[63:0];

    // Words complete at most two at a time and wait at most two cycles for
    // a bank, so a third word never meets a full queue.
    always @(posedge clk) begin
        if (!rst)
            assert (!(in_valid && valid1 && !issue));
    end

endmodule
