// The 64 add-compare-select units that update every path metric in one cycle.
module acs_array (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        step_valid,
    input  wire        start,
    input  wire [19:0] branch_metrics,   // cost of code bits {c0, c1} = k at [5k+4:5k]
    input  wire [23:0] branch_deltas,    // cost of ~k minus cost of k at [6k+5:6k]
    output wire [63:0] decisions
);

    // CLOCK GATES
    // One gate for every eight states. The decision flops share it and also
    // load on a start, which is safe because traceback reads the last step's
    // word in the cycle after that step.
    wire [7:0] group_clk;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            clock_gate u_gate (
                .clk         (clk),
                .enable      (step_valid | start),
                .test_enable (scan_en),
                .gated_clk   (group_clk[group])
            );
        end
    endgenerate

    // STATES
    // State n is reached from {n[4:0], x} with r = {n, x}. Both generators
    // tap x, so the branch with x = 1 sends the code bits of x = 0 inverted.
    function [1:0] zero_branch_bits;
        input [5:0] n;
        zero_branch_bits = {^({n, 1'b0} & 7'b1111001), ^({n, 1'b0} & 7'b1011011)};
    endfunction

    wire [639:0] metrics;

    genvar state;
    generate
        for (state = 0; state < 64; state = state + 1) begin : g_state
            acs_unit u_acs (
                .clk            (group_clk[state / 8]),
                .start          (start),
                .initial_metric ((state == 0) ? 10'd0 : 10'd256),
                .metric_zero    (metrics[20 * (state % 32) +: 10]),
                .metric_one     (metrics[20 * (state % 32) + 10 +: 10]),
                .branch_zero    (branch_metrics[5 * zero_branch_bits(state) +: 5]),
                .branch_one     (branch_metrics[5 * (3 - zero_branch_bits(state)) +: 5]),
                .branch_delta   (branch_deltas[6 * zero_branch_bits(state) +: 6]),
                .metric         (metrics[10 * state +: 10]),
                .decision       (decisions[state])
            );
        end
    endgenerate

endmodule
