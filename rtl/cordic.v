// Pipelined CORDIC

module cordic #(
    parameter integer TAG_WIDTH = 12
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 in_valid,
    input  wire [1:0]           in_mode,
    input  wire [15:0]          in_x,
    input  wire [15:0]          in_y,
    input  wire [15:0]          in_field,
    input  wire [TAG_WIDTH-1:0] in_tag,

    output wire [TAG_WIDTH-1:0] lookup_tag,
    input  wire [2:0]           gain_select,

    output wire                 rotated_valid,
    output wire [TAG_WIDTH-1:0] rotated_tag,

    output reg                  out_valid,
    output reg  [TAG_WIDTH-1:0] out_tag,
    output wire [15:0]          out_x,
    output wire [15:0]          out_y,
    output reg  [15:0]          out_field
);

    // Direction sources; the field is the angle z, or the 16 direction bits
    localparam [1:0] MODE_VECTOR_ANGLE = 2'd0;
    localparam [1:0] MODE_VECTOR_BITS  = 2'd1;
    localparam [1:0] MODE_ROTATE       = 2'd2;
    localparam [1:0] MODE_REPLAY       = 2'd3;

    // Fold the left half-plane (vectoring) or angles beyond +-pi/2 (rotation)
    reg        fold;
    reg [15:0] field_start;
    always @(*) begin
        case (in_mode)
            MODE_VECTOR_ANGLE: begin
                fold = in_x[15];
                field_start = {in_x[15], 15'd0};
            end
            MODE_VECTOR_BITS: begin
                fold = in_x[15];
                field_start = in_field;
            end
            MODE_ROTATE: begin
                fold = in_field[15] ^ in_field[14];
                field_start = {in_field[14], in_field[14:0]};
            end
            default: begin
                fold = 1'b0;
                field_start = in_field;
            end
        endcase
    end

    wire [19:0] x_wide = {{2{in_x[15]}}, in_x, 2'b00};
    wire [19:0] y_wide = {{2{in_y[15]}}, in_y, 2'b00};
    wire [20:0] x_fold = {x_wide ^ {20{fold}}, 1'b1} + {20'd0, fold};
    wire [20:0] y_fold = {y_wide ^ {20{fold}}, 1'b1} + {20'd0, fold};
    wire [19:0] x_start = x_fold[20:1];
    wire [19:0] y_start = y_fold[20:1];

    // Stage registers 0 to 8
    wire [20*9-1:0]        x_stage;
    wire [20*9-1:0]        y_stage;
    wire [16*9-1:0]        field_stage;
    wire [2*9-1:0]         mode_stage;
    wire [9-1:0]           valid_stage;
    wire [TAG_WIDTH*9-1:0] tag_stage;

    reg [19:0]          x_input;
    reg [19:0]          y_input;
    reg [15:0]          field_input;
    reg [1:0]           mode_input;
    reg                 valid_input;
    reg [TAG_WIDTH-1:0] tag_input;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_input <= 1'b0;
        else
            valid_input <= in_valid;
    end

    always @(posedge clk) begin
        x_input <= x_start;
        y_input <= y_start;
        field_input <= field_start;
        mode_input <= in_mode;
        tag_input <= in_tag;
    end

    assign x_stage[19:0] = x_input;
    assign y_stage[19:0] = y_input;
    assign field_stage[15:0] = field_input;
    assign mode_stage[1:0] = mode_input;
    assign valid_stage[0] = valid_input;
    assign tag_stage[TAG_WIDTH-1:0] = tag_input;

    // Eight stages of two iterations
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_stage
            wire [19:0] x_in = x_stage[20*s +: 20];
            wire [19:0] y_in = y_stage[20*s +: 20];
            wire [15:0] field_in = field_stage[16*s +: 16];
            wire [1:0]  mode_in = mode_stage[2*s +: 2];
            wire [19:0] x_first;
            wire [19:0] y_first;
            wire [15:0] field_first;
            wire [19:0] x_second;
            wire [19:0] y_second;
            wire [15:0] field_second;

            cordic_iteration #(
                .SHIFT(2 * s)
            ) first (
                .x(x_in),
                .y(y_in),
                .field(field_in),
                .mode(mode_in),
                .x_next(x_first),
                .y_next(y_first),
                .field_next(field_first)
            );

            cordic_iteration #(
                .SHIFT(2 * s + 1),
                .BOTH_DIRECTIONS(1)
            ) second (
                .x(x_first),
                .y(y_first),
                .field(field_first),
                .mode(mode_in),
                .x_next(x_second),
                .y_next(y_second),
                .field_next(field_second)
            );

            reg [19:0]          x_q;
            reg [19:0]          y_q;
            reg [15:0]          field_q;
            reg [1:0]           mode_q;
            reg                 valid_q;
            reg [TAG_WIDTH-1:0] tag_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= valid_stage[s];
            end

            always @(posedge clk) begin
                x_q <= x_second;
                y_q <= y_second;
                field_q <= field_second;
                mode_q <= mode_in;
                tag_q <= tag_stage[TAG_WIDTH*s +: TAG_WIDTH];
            end

            assign x_stage[20*(s+1) +: 20] = x_q;
            assign y_stage[20*(s+1) +: 20] = y_q;
            assign field_stage[16*(s+1) +: 16] = field_q;
            assign mode_stage[2*(s+1) +: 2] = mode_q;
            assign valid_stage[s+1] = valid_q;
            assign tag_stage[TAG_WIDTH*(s+1) +: TAG_WIDTH] = tag_q;
        end
    endgenerate

    // Gain select looked up one stage ahead, held beside the last iteration
    assign lookup_tag = tag_stage[TAG_WIDTH*7 +: TAG_WIDTH];
    reg [2:0] gain_select_q;
    always @(posedge clk) begin
        gain_select_q <= gain_select;
    end

    assign rotated_valid = valid_stage[8];
    assign rotated_tag = tag_stage[TAG_WIDTH*8 +: TAG_WIDTH];

    // Gain removal: x always by C, y by C or C_k
    cordic_gain gain_x (
        .clk(clk),
        .value(x_stage[20*8 +: 20]),
        .select(3'd0),
        .result(out_x)
    );

    cordic_gain gain_y (
        .clk(clk),
        .value(y_stage[20*8 +: 20]),
        .select(gain_select_q),
        .result(out_y)
    );

    // Carry field, tag and valid beside the three gain stages
    reg [15:0]          field_gain1;
    reg [15:0]          field_gain2;
    reg [TAG_WIDTH-1:0] tag_gain1;
    reg [TAG_WIDTH-1:0] tag_gain2;
    reg                 valid_gain1;
    reg                 valid_gain2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_gain1 <= 1'b0;
            valid_gain2 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_gain1 <= valid_stage[8];
            valid_gain2 <= valid_gain1;
            out_valid <= valid_gain2;
        end
    end

    always @(posedge clk) begin
        field_gain1 <= field_stage[16*8 +: 16];
        field_gain2 <= field_gain1;
        out_field <= field_gain2;
        tag_gain1 <= tag_stage[TAG_WIDTH*8 +: TAG_WIDTH];
        tag_gain2 <= tag_gain1;
        out_tag <= tag_gain2;
    end

endmodule
