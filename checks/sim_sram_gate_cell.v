// Behavioural model of the kit clock gate cell that the SRAM clock gates use, for the project's own RTL
// simulations; the testbench's cell models hold only the register groups' gate cell.
module ICGx4_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
