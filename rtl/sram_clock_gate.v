// Clock gate in front of one SRAM macro's clock pin. The macro is clocked only in the cycles in which
// its chip enable is high, and in every cycle in shift mode. The cell drives the macro's pin buffer
// and the wire to it within the clock transition limit, which the register groups' gate cell cannot.
module sram_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx4_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
