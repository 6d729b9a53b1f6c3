// Two-stage synchronizer for signals that cross into the clk domain.
module synchronizer #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] meta_q;
    reg [WIDTH-1:0] sync_q;

    always @(posedge clk) begin
        meta_q <= data_in;
        sync_q <= meta_q;
    end

    assign data_out = sync_q;

endmodule
