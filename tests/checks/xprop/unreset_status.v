// Stand-in top whose status flag is never reset, so out_status stays unknown.
module saimaa_demod (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fe_clk,
    input  wire        in_valid,
    input  wire        in_hdr,
    input  wire [31:0] in_data,
    output wire        in_ready,
    output wire        out_valid,
    output wire        out_last,
    output wire        out_status,
    output wire [31:0] out_data,
    input  wire        out_ready,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    reg ready_q;
    reg valid_q;
    reg status_q;

    always @(posedge fe_clk) begin
        ready_q <= core_rst_n;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= in_valid;
        if (valid_q && out_ready)
            status_q <= in_hdr;
    end

    assign in_ready = ready_q;
    assign out_valid = valid_q;
    assign out_last = 1'b0;
    assign out_status = status_q;
    assign out_data = 32'b0;
    assign scan_out = 16'b0;

endmodule
