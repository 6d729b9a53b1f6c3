// Sixteen-word ingress FIFO from fe_clk to core_clk, with the reset request and acknowledge.
module ingress_fifo (
    input  wire        fe_clk,
    input  wire        in_valid,
    input  wire        in_hdr,
    input  wire [31:0] in_data,
    output wire        in_ready,
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    output wire        fifo_valid,
    output wire        fifo_hdr,
    output wire [31:0] fifo_data,
    input  wire        fifo_ready
);

    // FE_CLK SIDE

    wire       reset_request_fe;
    wire [4:0] read_gray_fe;

    reg  [4:0] write_binary_q;
    reg  [4:0] write_gray_q;
    reg        acknowledge_q;
    reg        running_q;
    reg        in_ready_q;

    wire       push = in_valid & in_ready_q;
    wire [4:0] write_binary_next = write_binary_q + 5'd1;
    wire [4:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[4:1]};
    wire [4:0] full_pattern = {~read_gray_fe[4:3], read_gray_fe[2:0]};
    wire       full_now = (write_gray_q == full_pattern);
    wire       full_after_push = (write_gray_next == full_pattern);

    // This side has no reset of its own. running_q is set when a request that has been seen falls
    // again, and in_ready waits for it, so in_ready is never raised on an unknown pointer state.
    always @(posedge fe_clk) begin
        if (reset_request_fe) begin
            write_binary_q <= 5'd0;
            write_gray_q <= 5'd0;
            acknowledge_q <= 1'b1;
            running_q <= 1'b0;
            in_ready_q <= 1'b0;
        end else begin
            if (push) begin
                write_binary_q <= write_binary_next;
                write_gray_q <= write_gray_next;
            end
            acknowledge_q <= 1'b0;
            running_q <= running_q | acknowledge_q;
            if (push)
                in_ready_q <= (running_q | acknowledge_q) & ~full_after_push;
            else
                in_ready_q <= (running_q | acknowledge_q) & ~full_now;
        end
    end

    assign in_ready = in_ready_q;

    // storage rows
    wire [16*33-1:0] storage;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            wire       row_clk;
            reg [32:0] word_q;

            clock_gate u_gate (
                .clk         (fe_clk),
                .enable      (push & (write_binary_q[3:0] == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                word_q <= {in_hdr, in_data};
            end

            assign storage[row*33 +: 33] = word_q;
        end
    endgenerate

    // CROSSINGS

    reg  [4:0] read_gray_q;
    reg        request_q;
    wire [4:0] write_gray_core;
    wire       acknowledge_core;

    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (fe_clk),
        .data_in  (request_q),
        .data_out (reset_request_fe)
    );

    synchronizer #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk      (fe_clk),
        .data_in  (read_gray_q),
        .data_out (read_gray_fe)
    );

    synchronizer #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk      (clk),
        .data_in  (write_gray_q),
        .data_out (write_gray_core)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk      (clk),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_core)
    );

    // CORE_CLK SIDE

    reg wait_q;
    reg restart_q;

    // Reset handshake. A reset that comes while the previous acknowledge is still high holds the
    // request low until that acknowledge falls, because an acknowledge left over from the previous
    // request would otherwise end the new one before the fe_clk side has seen it.
    always @(posedge clk) begin
        if (rst) begin
            if ((wait_q | restart_q) & acknowledge_core) begin
                request_q <= 1'b0;
                wait_q <= 1'b0;
                restart_q <= 1'b1;
            end else begin
                request_q <= 1'b1;
                wait_q <= 1'b0;
                restart_q <= 1'b0;
            end
        end else if (acknowledge_core) begin
            request_q <= 1'b0;
            wait_q <= request_q | wait_q;
        end else begin
            request_q <= request_q | restart_q;
            wait_q <= 1'b0;
            restart_q <= 1'b0;
        end
    end

    // read pointer and output word
    reg  [4:0]  read_binary_q;
    reg         fifo_valid_q;
    reg         fifo_hdr_q;
    reg  [31:0] fifo_data_q;

    wire        reading = ~(request_q | wait_q | restart_q);
    wire        empty = (read_gray_q == write_gray_core);
    wire        load = reading & ~empty & (~fifo_valid_q | fifo_ready);
    wire [4:0]  read_binary_next = read_binary_q + 5'd1;
    wire        output_clk;

    always @(posedge clk) begin
        if (rst) begin
            read_binary_q <= 5'd0;
            read_gray_q <= 5'd0;
            fifo_valid_q <= 1'b0;
        end else begin
            if (load) begin
                read_binary_q <= read_binary_next;
                read_gray_q <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
            end
            if (load)
                fifo_valid_q <= 1'b1;
            else if (fifo_ready)
                fifo_valid_q <= 1'b0;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        {fifo_hdr_q, fifo_data_q} <= storage[read_binary_q[3:0]*33 +: 33];
    end

    assign fifo_valid = fifo_valid_q;
    assign fifo_hdr = fifo_hdr_q;
    assign fifo_data = fifo_data_q;

endmodule
