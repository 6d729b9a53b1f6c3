// Behavioural model of the 64x28 SRAM macro for simulation.
module fakeram7_64x28 (
    output reg [27:0] rd_out,
    input      [5:0]  addr_in,
    input             we_in,
    input      [27:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [27:0] memory [0:63];

    // A write leaves the read data unknown, so that logic relying on it shows up in simulation.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= {28{1'bx}};
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
