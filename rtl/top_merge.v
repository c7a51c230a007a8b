module top_merge (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [3:0]   pt_floor,
    input  wire [3:0]   pt_valid,
    input  wire [139:0] pt_re,
    input  wire [139:0] pt_im,
    input  wire [135:0] pt_energy,
    input  wire [3:0]   prb_minus_1,
    input  wire [3:0]   clip_k,
    output wire         advance,
    output wire         symbol_open,
    output reg  [35:0]  threshold,
    output reg  [15:0]  noise_mantissa,
    output reg  [5:0]   noise_shift,
    output reg          element_valid,
    output reg  [36:0]  element_re,
    output reg  [36:0]  element_im,
    output reg  [35:0]  element_energy
);

    wire [3:0]   floor_pulse;
    wire [3:0]   partial_valid;
    wire [139:0] partial_re;
    wire [139:0] partial_im;
    wire [135:0] partial_energy;

    // spine registers, two stages for each partition
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : spine
            reg        floor_first;
            reg        floor_second;
            reg        valid_first;
            reg        valid_second;
            reg [34:0] re_first;
            reg [34:0] re_second;
            reg [34:0] im_first;
            reg [34:0] im_second;
            reg [33:0] energy_first;
            reg [33:0] energy_second;

            always @(posedge clk) begin
                if (reset) begin
                    floor_first <= 1'b0;
                    floor_second <= 1'b0;
                    valid_first <= 1'b0;
                    valid_second <= 1'b0;
                end else begin
                    floor_first <= pt_floor[p];
                    floor_second <= floor_first;
                    valid_first <= pt_valid[p];
                    valid_second <= valid_first;
                end
            end

            always @(posedge clk) begin
                re_first <= pt_re[35 * p +: 35];
                re_second <= re_first;
                im_first <= pt_im[35 * p +: 35];
                im_second <= im_first;
                energy_first <= pt_energy[34 * p +: 34];
                energy_second <= energy_first;
            end

            assign floor_pulse[p] = floor_second;
            assign partial_valid[p] = valid_second;
            assign partial_re[35 * p +: 35] = re_second;
            assign partial_im[35 * p +: 35] = im_second;
            assign partial_energy[34 * p +: 34] = energy_second;
        end
    endgenerate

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

    always @(posedge clk) begin
        if (checking && !reset) begin
            assert ((partial_valid == 4'b0000) || (partial_valid == 4'b1111))
                else $error("partials of one element reached the spine in different cycles");
        end
    end

    // floor sums, latched per partition
    reg  [3:0]   floor_seen;
    reg  [135:0] floor_value;
    reg  [2:0]   engine_step;
    reg  [4:0]   engine_count;
    wire         floor_complete = &floor_seen;
    wire         gated_clk;

    localparam IDLE       = 3'd0;
    localparam ACCUMULATE = 3'd1;
    localparam MULTIPLY   = 3'd2;
    localparam NORMALIZE  = 3'd3;
    localparam FINISH     = 3'd4;

    pud_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|floor_pulse) | (engine_step != IDLE) | floor_complete | reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : floor_latch
            always @(posedge gated_clk) begin
                if (floor_pulse[f])
                    floor_value[34 * f +: 34] <= partial_energy[34 * f +: 34];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (checking && !reset) begin
            assert (!(floor_complete && engine_step != IDLE))
                else $error("floor sums of a symbol arrived before the previous noise was ready");
        end
    end

    // noise engine
    // The noise is needed once per symbol, so Fs INV[prb_count] is formed by shift and add over 21 cycles.
    reg  [36:0] total;
    reg  [36:0] high;
    reg  [20:0] low;
    reg  [40:0] noise;
    reg  [5:0]  exponent;
    reg  [20:0] inverse;

    always @(*) begin
        case (prb_minus_1)
            4'd0:    inverse = 21'd1048576;
            4'd1:    inverse = 21'd524288;
            4'd2:    inverse = 21'd349525;
            4'd3:    inverse = 21'd262144;
            4'd4:    inverse = 21'd209715;
            4'd5:    inverse = 21'd174763;
            4'd6:    inverse = 21'd149797;
            4'd7:    inverse = 21'd131072;
            4'd8:    inverse = 21'd116508;
            4'd9:    inverse = 21'd104858;
            4'd10:   inverse = 21'd95325;
            4'd11:   inverse = 21'd87381;
            4'd12:   inverse = 21'd80660;
            4'd13:   inverse = 21'd74898;
            4'd14:   inverse = 21'd69905;
            default: inverse = 21'd65536;
        endcase
    end

    wire [33:0] floor_next = floor_value[34 * engine_count[1:0] +: 34];
    wire [36:0] addend = (engine_step == ACCUMULATE) ? {3'd0, floor_next} : (low[0] ? total : 37'd0);
    wire [36:0] adder = ((engine_step == ACCUMULATE) ? total : high) + addend;
    wire        normal_done = noise[40] | (exponent == 6'd0);

    // (Fs INV) >> 15 after the last step
    wire [40:0] noise_product = {adder[35:0], low[20:16]};
    wire        coarse = (noise[40:33] == 8'd0) & (exponent >= 6'd8);

    always @(posedge clk) begin
        if (reset) begin
            floor_seen <= 4'd0;
            engine_step <= IDLE;
            engine_count <= 5'd0;
        end else begin
            floor_seen <= floor_complete ? floor_pulse : (floor_seen | floor_pulse);
            case (engine_step)
                IDLE: begin
                    if (floor_complete) begin
                        engine_step <= ACCUMULATE;
                        engine_count <= 5'd0;
                    end
                end
                ACCUMULATE: begin
                    engine_count <= engine_count + 5'd1;
                    if (engine_count == 5'd3) begin
                        engine_step <= MULTIPLY;
                        engine_count <= 5'd0;
                    end
                end
                MULTIPLY: begin
                    engine_count <= engine_count + 5'd1;
                    if (engine_count == 5'd20)
                        engine_step <= NORMALIZE;
                end
                NORMALIZE: begin
                    if (normal_done)
                        engine_step <= FINISH;
                end
                default: begin
                    engine_step <= IDLE;
                end
            endcase
        end
    end

    always @(posedge gated_clk) begin
        case (engine_step)
            IDLE: begin
                total <= 37'd0;
                high <= 37'd0;
            end
            ACCUMULATE: begin
                total <= adder;
                low <= inverse;
            end
            MULTIPLY: begin
                high <= {1'b0, adder[36:1]};
                low <= {adder[0], low[20:1]};
                if (engine_count == 5'd20) begin
                    noise <= noise_product;
                    exponent <= 6'd40;
                end
            end
            NORMALIZE: begin
                if (!normal_done) begin
                    noise <= coarse ? {noise[32:0], 8'd0} : {noise[39:0], 1'b0};
                    exponent <= coarse ? exponent - 6'd8 : exponent - 6'd1;
                end
            end
            default: begin
            end
        endcase
    end

    // threshold and divisor of the noise branch, from the noise as it was before normalizing
    // A zero noise is taken as one, so the divisor stays defined. Floors of at least one keep the noise at 32 or more.
    reg  [40:0] noise_value;
    wire [40:0] noise_nonzero = noise_value | {40'd0, (noise_value == 41'd0)};
    wire [55:0] noise_clipped = {15'd0, noise_nonzero} << clip_k;

    always @(posedge gated_clk) begin
        if (engine_step == MULTIPLY && engine_count == 5'd20)
            noise_value <= noise_product;
        if (engine_step == FINISH) begin
            threshold <= (noise_clipped[55:36] != 20'd0) ? {36{1'b1}} : noise_clipped[35:0];
            noise_mantissa <= noise[40] ? noise[40:25] : 16'h8000;
            noise_shift <= exponent + 6'd19;
        end
    end

    // the settings queue moves on at the first floor set of an allocation, so prb_minus_1 and clip_k are read after it
    assign advance = (engine_step == IDLE) & floor_complete;
    assign symbol_open = (engine_step == FINISH);

    // element sums, held until the next element
    wire [36:0] sum_re = {{2{partial_re[34]}}, partial_re[0 +: 35]} + {{2{partial_re[69]}}, partial_re[35 +: 35]}
                       + {{2{partial_re[104]}}, partial_re[70 +: 35]} + {{2{partial_re[139]}}, partial_re[105 +: 35]};
    wire [36:0] sum_im = {{2{partial_im[34]}}, partial_im[0 +: 35]} + {{2{partial_im[69]}}, partial_im[35 +: 35]}
                       + {{2{partial_im[104]}}, partial_im[70 +: 35]} + {{2{partial_im[139]}}, partial_im[105 +: 35]};
    wire [35:0] sum_energy = {2'd0, partial_energy[0 +: 34]} + {2'd0, partial_energy[34 +: 34]}
                           + {2'd0, partial_energy[68 +: 34]} + {2'd0, partial_energy[102 +: 34]};
    wire        element_clk;

    pud_clock_gate u_element_gate (
        .clk         (clk),
        .enable      ((|partial_valid) | reset),
        .test_enable (scan_en),
        .gated_clk   (element_clk)
    );

    always @(posedge clk) begin
        if (reset)
            element_valid <= 1'b0;
        else
            element_valid <= &partial_valid;
    end

    always @(posedge element_clk) begin
        element_re <= sum_re;
        element_im <= sum_im;
        element_energy <= sum_energy;
    end

endmodule
