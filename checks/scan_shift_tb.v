`timescale 1ns/1ps
// Shifts the stimulus into every scan_in with both clocks at 100 MHz, and records scan_out each cycle.
module scan_shift_tb;

    localparam CYCLES = `SHIFT_CYCLES;

    reg         core_clk = 1'b0;
    reg         fe_clk = 1'b0;
    reg  [15:0] scan_in = 16'b0;
    wire [15:0] scan_out;
    wire        in_ready;
    wire        out_valid;
    wire        out_last;
    wire        out_status;
    wire [31:0] out_data;

    `DUT dut (
        .core_clk   (core_clk),
        .core_rst_n (1'b0),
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
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    reg [15:0] stimulus [0:CYCLES-1];
    reg [1023:0] stimulus_file;
    reg [1023:0] observed_file;
    integer observed;
    integer cycle;

    // The stimulus changes at the falling edge and scan_out is read there, after the rising edge's shift.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)) begin
            $display("scan_shift_tb: +stimulus= and +observed= are needed");
            $finish;
        end
        $readmemb(stimulus_file, stimulus);
        observed = $fopen(observed_file, "w");
        scan_in = stimulus[0];
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #5;
            core_clk = 1'b1;
            fe_clk = 1'b1;
            #5;
            core_clk = 1'b0;
            fe_clk = 1'b0;
            $fwrite(observed, "%b\n", scan_out);
            if (cycle + 1 < CYCLES)
                scan_in = stimulus[cycle + 1];
        end
        $fclose(observed);
        $finish;
    end

endmodule
