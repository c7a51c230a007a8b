module part_comb (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_en,
    input  wire               data_valid,
    input  wire               data_first,
    input  wire               data_last,
    input  wire               data_bank,
    input  wire [7:0]         data_address,
    input  wire [31:0]        data_sample,
    input  wire               estimate_write,
    input  wire               estimate_bank,
    input  wire [7:0]         estimate_address,
    input  wire [31:0]        estimate_data,
    input  wire               floor_request,
    input  wire [33:0]        floor_sum,
    output wire               bank0_enable,
    output wire               bank0_write,
    output wire [7:0]         bank0_address,
    output wire [31:0]        bank0_write_data,
    input  wire [31:0]        bank0_read_data,
    output wire               bank1_enable,
    output wire               bank1_write,
    output wire [7:0]         bank1_address,
    output wire [31:0]        bank1_write_data,
    input  wire [31:0]        bank1_read_data,
    output reg                pt_floor,
    output reg                pt_valid,
    output reg  signed [34:0] pt_re,
    output reg  signed [34:0] pt_im,
    output reg         [33:0] pt_energy
);

    // estimate bank ports, written by the back transforms and read here during data
    wire bank0_estimate = estimate_write && !estimate_bank;
    wire bank1_estimate = estimate_write && estimate_bank;

    assign bank0_enable = bank0_estimate || (data_valid && !data_bank);
    assign bank0_write = bank0_estimate;
    assign bank0_address = bank0_estimate ? estimate_address : data_address;
    assign bank0_write_data = estimate_data;
    assign bank1_enable = bank1_estimate || (data_valid && data_bank);
    assign bank1_write = bank1_estimate;
    assign bank1_address = bank1_estimate ? estimate_address : data_address;
    assign bank1_write_data = estimate_data;

    // clock gate
    reg  [3:0] stage_valid;
    wire       gated_clk;
    wire       busy = data_valid || stage_valid != 4'd0 || floor_request || pt_valid || pt_floor;

    pud_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy || reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // estimate read, then conj(H) y and abs(H)^2 in two stages
    reg        stage_first [0:3];
    reg        stage_last [0:3];
    reg        read_bank;
    reg [31:0] read_sample;
    reg [31:0] estimate;
    reg [31:0] sample;
    integer    k;

    always @(posedge gated_clk) begin
        if (reset)
            stage_valid <= 4'd0;
        else
            stage_valid <= {stage_valid[2:0], data_valid};
        stage_first[0] <= data_first;
        stage_last[0] <= data_last;
        for (k = 1; k < 4; k = k + 1) begin
            stage_first[k] <= stage_first[k - 1];
            stage_last[k] <= stage_last[k - 1];
        end
        read_bank <= data_bank;
        read_sample <= data_sample;
        estimate <= read_bank ? bank1_read_data : bank0_read_data;
        sample <= read_sample;
    end

    wire signed [23:0] upper_ii;
    wire signed [24:0] lower_ii;
    wire signed [23:0] upper_qq;
    wire signed [24:0] lower_qq;
    wire signed [23:0] upper_iq;
    wire signed [24:0] lower_iq;
    wire signed [23:0] upper_qi;
    wire signed [24:0] lower_qi;
    wire        [31:0] square_i;
    wire        [31:0] square_q;

    part_multiply u_product_ii (
        .clk   (gated_clk),
        .a     (estimate[31:16]),
        .b     (sample[31:16]),
        .upper (upper_ii),
        .lower (lower_ii)
    );

    part_multiply u_product_qq (
        .clk   (gated_clk),
        .a     (estimate[15:0]),
        .b     (sample[15:0]),
        .upper (upper_qq),
        .lower (lower_qq)
    );

    part_multiply u_product_iq (
        .clk   (gated_clk),
        .a     (estimate[31:16]),
        .b     (sample[15:0]),
        .upper (upper_iq),
        .lower (lower_iq)
    );

    part_multiply u_product_qi (
        .clk   (gated_clk),
        .a     (estimate[15:0]),
        .b     (sample[31:16]),
        .upper (upper_qi),
        .lower (lower_qi)
    );

    part_square u_square_i (
        .clk    (gated_clk),
        .value  (estimate[31:16]),
        .square (square_i)
    );

    part_square u_square_q (
        .clk    (gated_clk),
        .value  (estimate[15:0]),
        .square (square_q)
    );

    // conj(H) y of one stream
    reg signed [32:0] stream_re;
    reg signed [32:0] stream_im;

    always @(posedge gated_clk) begin
        stream_re <= $signed({upper_ii, 8'd0}) + lower_ii + $signed({upper_qq, 8'd0}) + lower_qq;
        stream_im <= $signed({upper_iq, 8'd0}) + lower_iq - $signed({upper_qi, 8'd0}) - lower_qi;
    end

    // sums over the four streams of an element
    reg signed [34:0] sum_re;
    reg signed [34:0] sum_im;
    reg        [33:0] sum_energy;

    wire signed [34:0] next_re = (stage_first[3] ? 35'sd0 : sum_re) + stream_re;
    wire signed [34:0] next_im = (stage_first[3] ? 35'sd0 : sum_im) + stream_im;
    wire        [33:0] next_energy = (stage_first[3] ? 34'd0 : sum_energy) + {2'd0, square_i} + {2'd0, square_q};

    always @(posedge gated_clk) begin
        if (stage_valid[3]) begin
            sum_re <= next_re;
            sum_im <= next_im;
            sum_energy <= next_energy;
        end
    end

    // output registers, shared by the partial and the floor sum
    always @(posedge gated_clk) begin
        if (reset) begin
            pt_valid <= 1'b0;
            pt_floor <= 1'b0;
        end else begin
            pt_valid <= stage_valid[3] && stage_last[3];
            pt_floor <= floor_request;
        end
        if (floor_request) begin
            pt_re <= 35'sd0;
            pt_im <= 35'sd0;
            pt_energy <= floor_sum;
        end else if (stage_valid[3] && stage_last[3]) begin
            pt_re <= next_re;
            pt_im <= next_im;
            pt_energy <= next_energy;
        end
    end

    // registers power up at random, and for the first cycles a reset seen here can be a leftover of the
    // reset pipeline (four stages from the top's pin), so the checks start with a reset that comes later
    reg [3:0] power_cycles = 4'd0;
    reg       checking = 1'b0;

    always @(posedge clk) begin
        if (power_cycles != 4'd15)
            power_cycles <= power_cycles + 4'd1;
        if (reset && power_cycles == 4'd15)
            checking <= 1'b1;
    end

    always @(posedge gated_clk) begin
        if (checking && !reset) begin
            assert (!(estimate_write && data_valid)) else $error("part_comb: an estimate write met a data read");
            assert (!(floor_request && stage_valid != 4'd0)) else $error("part_comb: the floor sum met a partial");
        end
    end

endmodule
