// Wrapper of the 256x128 deinterleaver macro, which holds a pair of banks.
// Its clock is gated by the chip enable, which also stays on the macro's own pin, so that the macro's
// clock pin is charged only in the cycles in which it is read or written.
module sram_256x128 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);

    wire macro_clk;

    sram_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ce_in),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
