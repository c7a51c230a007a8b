module part_thr (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [4:0]   prb_count,
    input  wire [5:0]   thr_mult,
    input  wire         pilot_write,
    input  wire [7:0]   pilot_address,
    input  wire [31:0]  pilot_data,
    input  wire         estimate_start,
    input  wire         tap_valid,
    input  wire         tap_first,
    input  wire         tap_last,
    input  wire [1:0]   tap_pass,
    input  wire [1:0]   tap_stream,
    input  wire [5:0]   tap_index,
    input  wire [31:0]  tap_data,
    output reg  [3:0]   ready,
    output reg  [3:0]   skip,
    output reg          window_valid,
    output reg  [1:0]   window_stream,
    output reg  [5:0]   window_index,
    output reg  [31:0]  window_data,
    output reg  [33:0]  floor_sum
);

    localparam PASS_WRITTEN = 2'd0;
    localparam PASS_READ1 = 2'd1;
    localparam PASS_WINDOW = 2'd3;

    localparam ENGINE_IDLE = 3'd0;
    localparam ENGINE_INIT = 3'd1;
    localparam ENGINE_CAP = 3'd2;
    localparam ENGINE_DIVIDE = 3'd3;
    localparam ENGINE_FLOOR = 3'd4;
    localparam ENGINE_MULTIPLY = 3'd5;
    localparam ENGINE_STORE = 3'd6;

    reg [2:0] engine_state;
    reg [3:0] stage_valid;
    reg [2:0] energy_valid;
    reg       energy_done;
    reg       pass_done;

    // clock gate
    wire gated_clk;
    wire busy = tap_valid || pilot_write || stage_valid != 4'd0 || energy_valid != 3'd0 || energy_done || pass_done ||
                window_valid || engine_state != ENGINE_IDLE;

    pud_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy || reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // tap pipeline flags
    reg        stage_first [0:3];
    reg        stage_last [0:3];
    reg [1:0]  stage_pass [0:3];
    reg [1:0]  stage_stream [0:3];
    reg [5:0]  stage_index [0:3];
    reg [31:0] stage_data [0:3];
    integer    k;

    always @(posedge gated_clk) begin
        if (reset)
            stage_valid <= 4'd0;
        else
            stage_valid <= {stage_valid[2:0], tap_valid};
        stage_first[0] <= tap_first;
        stage_last[0] <= tap_last;
        stage_pass[0] <= tap_pass;
        stage_stream[0] <= tap_stream;
        stage_index[0] <= tap_index;
        stage_data[0] <= tap_data;
        for (k = 1; k < 4; k = k + 1) begin
            stage_first[k] <= stage_first[k - 1];
            stage_last[k] <= stage_last[k - 1];
            stage_pass[k] <= stage_pass[k - 1];
            stage_stream[k] <= stage_stream[k - 1];
            stage_index[k] <= stage_index[k - 1];
            stage_data[k] <= stage_data[k - 1];
        end
    end

    // tap power, and pilot energy between estimations on the same squarers
    wire [31:0] power_input = tap_valid ? tap_data : pilot_data;
    wire [31:0] square_i;
    wire [31:0] square_q;

    part_square u_square_i (
        .clk    (gated_clk),
        .value  (power_input[31:16]),
        .square (square_i)
    );

    part_square u_square_q (
        .clk    (gated_clk),
        .value  (power_input[15:0]),
        .square (square_q)
    );

    reg [31:0] power;
    reg [31:0] noise_power;
    reg        noise;
    reg [31:0] threshold [0:3];

    always @(posedge gated_clk) begin
        power <= square_i + square_q;
        noise_power <= power;
        noise <= {power, 2'd0} <= {2'd0, threshold[stage_stream[2]]};
    end

    // pilot energy per stream
    reg [2:0]  energy_first;
    reg [2:0]  energy_last;
    reg [1:0]  energy_stream [0:2];
    reg [37:0] energy [0:3];

    always @(posedge gated_clk) begin
        if (reset) begin
            energy_valid <= 3'd0;
            energy_done <= 1'b0;
        end else begin
            energy_valid <= {energy_valid[1:0], pilot_write};
            energy_done <= energy_valid[2] && energy_last[2];
        end
        energy_first <= {energy_first[1:0], pilot_address[5:0] == 6'd0};
        energy_last <= {energy_last[1:0], estimate_start};
        energy_stream[0] <= pilot_address[7:6];
        energy_stream[1] <= energy_stream[0];
        energy_stream[2] <= energy_stream[1];
        if (energy_valid[2]) begin
            if (energy_first[2])
                energy[energy_stream[2]] <= {6'd0, power};
            else
                energy[energy_stream[2]] <= energy[energy_stream[2]] + {6'd0, power};
        end
    end

    // noise accumulator, the one single-cycle loop of the unit
    reg [37:0] noise_sum;
    reg [6:0]  noise_count;

    wire [37:0] sum_next = (stage_first[3] ? 38'd0 : noise_sum) + (noise ? {6'd0, noise_power} : 38'd0);
    wire [6:0] count_next = (stage_first[3] ? 7'd0 : noise_count) + {6'd0, noise};
    reg [1:0]   done_stream;
    reg [1:0]   done_pass;

    always @(posedge gated_clk) begin
        if (stage_valid[3]) begin
            noise_sum <= sum_next;
            noise_count <= count_next;
        end
    end

    // the engine takes the totals a cycle after the last tap, before the next pass can overwrite them
    always @(posedge gated_clk) begin
        if (reset)
            pass_done <= 1'b0;
        else
            pass_done <= stage_valid[3] && stage_last[3] && stage_pass[3] != PASS_WINDOW;
        done_stream <= stage_stream[3];
        done_pass <= stage_pass[3];
    end

    // window decision
    always @(posedge gated_clk) begin
        if (reset)
            window_valid <= 1'b0;
        else
            window_valid <= stage_valid[3] && stage_pass[3] == PASS_WINDOW;
        window_stream <= stage_stream[3];
        window_index <= stage_index[3];
        window_data <= noise ? 32'd0 : stage_data[3];
    end

    // floor engine and per-stream results
    reg [31:0] floor [0:3];
    reg [25:0] cap [0:3];
    reg [6:0]  first_count [0:3];
    reg [1:0]  engine_stream;
    reg [1:0]  engine_pass;
    reg        engine_init;
    reg [2:0]  engine_next;
    reg [3:0]  engine_step;
    reg [6:0]  divisor;
    reg [5:0]  remainder;
    reg [31:0] work;
    reg [31:0] multiplicand;
    reg [5:0]  multiplier;
    reg [31:0] product;

    // two restoring division steps a cycle
    wire [6:0] trial_high = {remainder, work[31]};
    wire       bit_high = trial_high >= divisor;
    wire [6:0] remainder_high = bit_high ? trial_high - divisor : trial_high;
    wire [6:0] trial_low = {remainder_high[5:0], work[30]};
    wire       bit_low = trial_low >= divisor;
    wire [6:0] remainder_low = bit_low ? trial_low - divisor : trial_low;

    wire [37:0] stream_energy = energy[engine_stream];
    wire [25:0] first_floor = stream_energy[37:12] == 26'd0 ? 26'd1 : stream_energy[37:12];
    wire [27:0] scaled_floor = product[31:4];
    wire [25:0] first_cap = scaled_floor == 28'd0 ? 26'd1 : scaled_floor[25:0];
    wire [31:0] new_floor = work == 32'd0 ? 32'd1 : work;
    wire [25:0] stream_cap = cap[engine_stream];
    wire [25:0] compare_floor = new_floor < {6'd0, stream_cap} ? new_floor[25:0] : stream_cap;

    always @(posedge gated_clk) begin
        if (reset) begin
            engine_state <= ENGINE_IDLE;
            ready <= 4'd0;
            skip <= 4'd0;
        end else begin
            if (tap_valid && tap_first)
                ready[tap_stream] <= 1'b0;

            case (engine_state)
                ENGINE_IDLE: begin
                    if (energy_done) begin
                        engine_state <= ENGINE_INIT;
                        engine_init <= 1'b1;
                        engine_stream <= 2'd0;
                    end else if (pass_done) begin
                        engine_init <= 1'b0;
                        engine_stream <= done_stream;
                        engine_pass <= done_pass;
                        divisor <= noise_count;
                        remainder <= noise_sum[37:32];
                        engine_step <= 4'd0;

                        // an empty noise set keeps the previous floor
                        if (noise_count == 7'd0) begin
                            work <= floor[done_stream];
                            engine_state <= ENGINE_FLOOR;
                        end else begin
                            work <= noise_sum[31:0];
                            engine_state <= ENGINE_DIVIDE;
                        end
                    end
                end

                ENGINE_INIT: begin
                    floor[engine_stream] <= {6'd0, first_floor};
                    multiplicand <= {6'd0, first_floor};
                    multiplier <= {1'b0, prb_count};
                    product <= 32'd0;
                    engine_step <= 4'd0;
                    engine_next <= ENGINE_CAP;
                    engine_state <= ENGINE_MULTIPLY;
                end

                ENGINE_CAP: begin
                    cap[engine_stream] <= first_cap;
                    multiplicand <= {6'd0, first_cap};
                    multiplier <= thr_mult;
                    product <= 32'd0;
                    engine_step <= 4'd0;
                    engine_next <= ENGINE_STORE;
                    engine_state <= ENGINE_MULTIPLY;
                end

                ENGINE_DIVIDE: begin
                    work <= {work[29:0], bit_high, bit_low};
                    remainder <= remainder_low[5:0];
                    engine_step <= engine_step + 4'd1;
                    if (engine_step == 4'd15)
                        engine_state <= ENGINE_FLOOR;
                end

                ENGINE_FLOOR: begin
                    floor[engine_stream] <= new_floor;
                    if (engine_pass == PASS_WRITTEN)
                        first_count[engine_stream] <= divisor;
                    if (engine_pass == PASS_READ1)
                        skip[engine_stream] <= divisor == first_count[engine_stream];
                    multiplicand <= {6'd0, compare_floor};
                    multiplier <= thr_mult;
                    product <= 32'd0;
                    engine_step <= 4'd0;
                    engine_next <= ENGINE_STORE;
                    engine_state <= ENGINE_MULTIPLY;
                end

                ENGINE_MULTIPLY: begin
                    if (multiplier[0])
                        product <= product + multiplicand;
                    multiplicand <= {multiplicand[30:0], 1'b0};
                    multiplier <= {1'b0, multiplier[5:1]};
                    engine_step <= engine_step + 4'd1;
                    if (engine_step == 4'd5)
                        engine_state <= engine_next;
                end

                ENGINE_STORE: begin
                    threshold[engine_stream] <= product;
                    ready[engine_stream] <= 1'b1;
                    if (engine_init && engine_stream != 2'd3) begin
                        engine_stream <= engine_stream + 2'd1;
                        engine_state <= ENGINE_INIT;
                    end else begin
                        engine_state <= ENGINE_IDLE;
                    end
                end

                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // floor sum, settled long before the estimates are complete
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
        floor_sum <= {2'd0, floor[0]} + {2'd0, floor[1]} + {2'd0, floor[2]} + {2'd0, floor[3]};
    end

    always @(posedge gated_clk) begin
        if (checking && !reset) begin
            assert (!(pass_done && engine_state != ENGINE_IDLE)) else $error("part_thr: a pass ended while the floor engine was busy");
            assert (!(energy_done && engine_state != ENGINE_IDLE)) else $error("part_thr: pilot energy arrived while the floor engine was busy");
            assert (!(pass_done && energy_done)) else $error("part_thr: a pass ended with the pilot energy");
            assert (!(tap_valid && tap_first && !ready[tap_stream])) else $error("part_thr: a pass started before its threshold was ready");
            assert (!(tap_valid && pilot_write)) else $error("part_thr: a pilot arrived during estimation");
        end
    end

endmodule
