// Cosine and sine of an NCO phase step, rounded to 127 times the unit circle.
module nco_table (
    input  wire [5:0] phase,
    output wire [7:0] cosine,
    output wire [7:0] sine
);

    // round(127 sin(2 pi n / 64)) for the first quarter, n = 0 to 16
    function [7:0] quarter_sine;
        input [4:0] step;
        begin
            case (step)
                5'd0:    quarter_sine = 8'd0;
                5'd1:    quarter_sine = 8'd12;
                5'd2:    quarter_sine = 8'd25;
                5'd3:    quarter_sine = 8'd37;
                5'd4:    quarter_sine = 8'd49;
                5'd5:    quarter_sine = 8'd60;
                5'd6:    quarter_sine = 8'd71;
                5'd7:    quarter_sine = 8'd81;
                5'd8:    quarter_sine = 8'd90;
                5'd9:    quarter_sine = 8'd98;
                5'd10:   quarter_sine = 8'd106;
                5'd11:   quarter_sine = 8'd112;
                5'd12:   quarter_sine = 8'd117;
                5'd13:   quarter_sine = 8'd122;
                5'd14:   quarter_sine = 8'd125;
                5'd15:   quarter_sine = 8'd126;
                default: quarter_sine = 8'd127;
            endcase
        end
    endfunction

    function [7:0] full_sine;
        input [5:0] step;
        reg   [7:0] magnitude;
        begin
            if (step[4])
                magnitude = quarter_sine(5'd16 - {1'b0, step[3:0]});
            else
                magnitude = quarter_sine({1'b0, step[3:0]});
            if (step[5])
                full_sine = 8'd0 - magnitude;
            else
                full_sine = magnitude;
        end
    endfunction

    assign sine = full_sine(phase);
    assign cosine = full_sine(phase + 6'd16);

endmodule
