// Add-compare-select for one trellis state with a modulo-1024 path metric.
module acs_unit (
    input  wire       clk,
    input  wire       start,
    input  wire [9:0] initial_metric,
    input  wire [9:0] metric_zero,       // predecessor {n[4:0], 0}
    input  wire [9:0] metric_one,        // predecessor {n[4:0], 1}
    input  wire [4:0] branch_zero,
    input  wire [4:0] branch_one,
    input  wire [5:0] branch_delta,      // branch_one - branch_zero, signed
    output reg  [9:0] metric,
    output reg        decision
);

    // CANDIDATES
    // Both sums are kept whole, so that synthesis cannot move a shared adder
    // behind the select and put it in series with the compare.
    (* keep *) wire [9:0] sum_zero = metric_zero + {5'b0, branch_zero};
    (* keep *) wire [9:0] sum_one = metric_one + {5'b0, branch_one};

    // The compare does not wait for the two sums: the sign of
    // metric_one - metric_zero + branch_delta taken modulo 1024 equals the
    // sign of sum_one - sum_zero, because the metrics in a compare never
    // differ by 512 or more.
    wire [9:0] gap = metric_one + ~metric_zero + {{4{branch_delta[5]}}, branch_delta} + 10'd1;
    wire       take_one = gap[9];

    // SELECT AND START
    always @(posedge clk) begin
        if (start)
            metric <= initial_metric;
        else if (take_one)
            metric <= sum_one;
        else
            metric <= sum_zero;
        decision <= take_one;
    end

endmodule
