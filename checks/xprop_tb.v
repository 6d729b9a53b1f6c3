`timescale 1ps/1ps
// Holds the top in reset with both clocks running, then watches its control outputs for X or Z.
module xprop_tb;

    parameter RESET_CYCLES = 16;
    parameter WATCH_CYCLES = 500;

    reg         core_clk = 1'b0;
    reg         fe_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    wire        in_ready;
    wire        out_valid;
    wire        out_last;
    wire        out_status;
    wire [31:0] out_data;
    wire [15:0] scan_out;

    always #555 core_clk = ~core_clk;
    always #625 fe_clk = ~fe_clk;

    saimaa_demod dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .fe_clk     (fe_clk),
        .in_valid   (1'b0),
        .in_hdr     (1'b0),
        .in_data    (32'b0),
        .in_ready   (in_ready),
        .out_valid  (out_valid),
        .out_last   (out_last),
        .out_status (out_status),
        .out_data   (out_data),
        .out_ready  (1'b1),
        .scan_en    (1'b0),
        .scan_in    (16'b0),
        .scan_out   (scan_out)
    );

    integer watched = 0;
    integer unknown = 0;
    reg     watching = 1'b0;

    // Both clocks' edges are sampled, because in_ready belongs to fe_clk.
    always @(posedge core_clk or posedge fe_clk) begin
        if (watching) begin
            watched = watched + 1;
            if ((^{in_ready, out_valid, out_last, out_status}) === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("xprop_tb: at %0t ps in_ready %b out_valid %b out_last %b out_status %b", $time,
                        in_ready, out_valid, out_last, out_status);
            end
        end
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #100 core_rst_n = 1'b1;
        watching = 1'b1;
        repeat (WATCH_CYCLES) @(posedge core_clk);
        #1;
        $display("XPROP samples %0d unknown %0d", watched, unknown);
        if (unknown > 0)
            $error("control outputs unknown after reset");
        $finish;
    end

endmodule
