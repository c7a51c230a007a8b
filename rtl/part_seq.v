module part_seq (
    input  wire         clk,
    input  wire         reset,
    input  wire [4:0]   prb_count,
    input  wire         pilot_write,
    input  wire [7:0]   pilot_address,
    input  wire [31:0]  pilot_data,
    input  wire         estimate_start,
    output wire         pilot_ram_enable,
    output wire         pilot_ram_write,
    output wire [7:0]   pilot_ram_address,
    output wire [31:0]  pilot_ram_write_data,
    input  wire [31:0]  pilot_ram_read_data,
    output wire         profile_ram_enable,
    output wire         profile_ram_write,
    output wire [7:0]   profile_ram_address,
    output wire [31:0]  profile_ram_write_data,
    input  wire [31:0]  profile_ram_read_data,
    output reg          tap_valid,
    output reg          tap_first,
    output reg          tap_last,
    output reg  [1:0]   tap_pass,
    output reg  [1:0]   tap_stream,
    output reg  [5:0]   tap_index,
    output reg  [31:0]  tap_data,
    input  wire [3:0]   ready,
    input  wire [3:0]   skip,
    input  wire         window_valid,
    input  wire [1:0]   window_stream,
    input  wire [5:0]   window_index,
    input  wire [31:0]  window_data,
    output wire         ramp_valid,
    output wire         ramp_plus,
    output wire [5:0]   ramp_index,
    output wire [15:0]  ramp_i,
    output wire [15:0]  ramp_q,
    input  wire         ramp_out_valid,
    input  wire [16:0]  ramp_out_i,
    input  wire [16:0]  ramp_out_q,
    output wire         fft_valid,
    output wire         fft_first,
    output wire         fft_inverse,
    output wire [3:0]   fft_tag,
    output wire [22:0]  fft_i,
    output wire [22:0]  fft_q,
    input  wire         fft_out_valid,
    input  wire         fft_out_first,
    input  wire [5:0]   fft_out_index,
    input  wire [3:0]   fft_out_tag,
    input  wire [22:0]  fft_out_i,
    input  wire [22:0]  fft_out_q,
    output reg          estimate_write,
    output reg          estimate_bank,
    output reg  [7:0]   estimate_address,
    output reg  [31:0]  estimate_data,
    output reg          floor_request
);

    localparam PASS_WRITTEN = 2'd0;
    localparam PASS_READ1 = 2'd1;
    localparam PASS_READ2 = 2'd2;
    localparam PASS_WINDOW = 2'd3;

    function [15:0] saturate18;
        input [17:0] value;
        begin
            if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
                saturate18 = value[15:0];
            else if (value[17])
                saturate18 = 16'h8000;
            else
                saturate18 = 16'h7fff;
        end
    endfunction

    function [15:0] saturate23;
        input [22:0] value;
        begin
            if (value[22:15] == 8'h00 || value[22:15] == 8'hff)
                saturate23 = value[15:0];
            else if (value[22])
                saturate23 = 16'h8000;
            else
                saturate23 = 16'h7fff;
        end
    endfunction

    // estimation of one symbol
    reg estimating;

    always @(posedge clk) begin
        if (reset)
            estimating <= 1'b0;
        else if (estimate_start)
            estimating <= 1'b1;
        else if (floor_request)
            estimating <= 1'b0;
    end

    // inverse transform reads, zero past the pilot count
    reg       inverse_active;
    reg [7:0] inverse_count;

    wire inverse_read = inverse_active && {1'b0, inverse_count[5:2]} < prb_count;

    always @(posedge clk) begin
        if (reset) begin
            inverse_active <= 1'b0;
            inverse_count <= 8'd0;
        end else if (estimate_start) begin
            inverse_active <= 1'b1;
            inverse_count <= 8'd0;
        end else if (inverse_active) begin
            inverse_count <= inverse_count + 8'd1;
            if (inverse_count == 8'd255)
                inverse_active <= 1'b0;
        end
    end

    reg        inverse_valid_1;
    reg        inverse_pilot_1;
    reg [7:0]  inverse_count_1;
    reg        inverse_valid_2;
    reg        inverse_first_2;
    reg [1:0]  inverse_stream_2;
    reg [31:0] inverse_data_2;

    always @(posedge clk) begin
        if (reset) begin
            inverse_valid_1 <= 1'b0;
            inverse_valid_2 <= 1'b0;
        end else begin
            inverse_valid_1 <= inverse_active;
            inverse_valid_2 <= inverse_valid_1;
        end
        inverse_pilot_1 <= inverse_read;
        inverse_count_1 <= inverse_count;
        inverse_first_2 <= inverse_count_1[5:0] == 6'd0;
        inverse_stream_2 <= inverse_count_1[7:6];
        inverse_data_2 <= inverse_pilot_1 ? pilot_ram_read_data : 32'd0;
    end

    // taps to the delay profile, estimates to the banks
    reg  [5:0] output_count;
    wire [5:0] output_position = fft_out_first ? 6'd0 : output_count;
    wire       output_last = output_position == 6'd63;

    always @(posedge clk) begin
        if (reset)
            output_count <= 6'd0;
        else if (fft_out_valid)
            output_count <= output_position + 6'd1;
    end

    wire [23:0] biased_i = {fft_out_i[22], fft_out_i} + 24'd32;
    wire [23:0] biased_q = {fft_out_q[22], fft_out_q} + 24'd32;
    wire transform_tap = fft_out_valid && !fft_out_tag[3];
    wire transform_estimate = fft_out_valid && fft_out_tag[3];

    reg estimate_last;

    always @(posedge clk) begin
        if (reset)
            estimate_write <= 1'b0;
        else
            estimate_write <= transform_estimate;
        estimate_last <= output_last;
        estimate_bank <= fft_out_tag[2];
        estimate_address <= {fft_out_tag[1:0], fft_out_index};
        estimate_data <= {saturate23(fft_out_i), saturate23(fft_out_q)};
    end

    // read passes and first back transforms, two streams at a time
    reg [2:0] taps_written;
    reg       task_pair;
    reg [2:0] task_step;
    reg       tasks_done;
    reg       profile_reading;
    reg [5:0] read_count;
    reg [2:0] window_started;
    reg [2:0] window_finished;
    reg       back_reading;

    wire       taps_done = taps_written == 3'd4;
    wire [1:0] task_stream = {task_pair, task_step[0]};
    wire [1:0] task_pass = task_step[2] ? PASS_WINDOW : task_step[1] ? PASS_READ2 : PASS_READ1;
    wire       task_waiting = estimating && taps_done && !tasks_done && !profile_reading && ready[task_stream];
    wire       task_skip = task_waiting && task_pass == PASS_READ2 && skip[task_stream];
    wire       task_launch = task_waiting && !task_skip && (task_pass != PASS_WINDOW || !back_reading);
    wire       task_advance = task_skip || (profile_reading && read_count == 6'd63);
    wire       tap_write = tap_valid && tap_pass == PASS_WRITTEN;

    always @(posedge clk) begin
        if (reset || estimate_start) begin
            taps_written <= 3'd0;
            task_pair <= 1'b0;
            task_step <= 3'd0;
            tasks_done <= 1'b0;
            profile_reading <= 1'b0;
            read_count <= 6'd0;
            window_started <= 3'd0;
            window_finished <= 3'd0;
        end else begin
            if (tap_write && tap_last)
                taps_written <= taps_written + 3'd1;

            if (task_launch) begin
                profile_reading <= 1'b1;
                read_count <= 6'd0;
            end else if (profile_reading) begin
                read_count <= read_count + 6'd1;
                if (read_count == 6'd63)
                    profile_reading <= 1'b0;
            end

            if (task_advance) begin
                if (task_step == 3'd5) begin
                    task_step <= 3'd0;
                    task_pair <= 1'b1;
                    if (task_pair)
                        tasks_done <= 1'b1;
                end else begin
                    task_step <= task_step + 3'd1;
                end
            end

            if (task_launch && task_pass == PASS_WINDOW)
                window_started <= window_started + 3'd1;
            if (window_valid && window_index == 6'd63)
                window_finished <= window_finished + 3'd1;
        end
    end

    reg        read_valid_1;
    reg        read_first_1;
    reg        read_last_1;
    reg [1:0]  read_pass_1;
    reg [1:0]  read_stream_1;
    reg [5:0]  read_index_1;

    always @(posedge clk) begin
        if (reset)
            read_valid_1 <= 1'b0;
        else
            read_valid_1 <= profile_reading;
        read_first_1 <= read_count == 6'd0;
        read_last_1 <= read_count == 6'd63;
        read_pass_1 <= task_pass;
        read_stream_1 <= task_stream;
        read_index_1 <= read_count;
    end

    // taps for the threshold unit, from the transform or from the delay profile
    always @(posedge clk) begin
        if (reset)
            tap_valid <= 1'b0;
        else
            tap_valid <= transform_tap || read_valid_1;
        if (transform_tap) begin
            tap_first <= fft_out_first;
            tap_last <= output_last;
            tap_pass <= PASS_WRITTEN;
            tap_stream <= fft_out_tag[1:0];
            tap_index <= fft_out_index;
            tap_data <= {saturate18(biased_i[23:6]), saturate18(biased_q[23:6])};
        end else begin
            tap_first <= read_first_1;
            tap_last <= read_last_1;
            tap_pass <= read_pass_1;
            tap_stream <= read_stream_1;
            tap_index <= read_index_1;
            tap_data <= profile_ram_read_data;
        end
    end

    // second back transforms, each after the last windowed write of its stream
    reg  [2:0] back_next;
    reg  [5:0] back_count;
    wire       back_hold = !tasks_done && task_step[2];
    wire       back_launch = estimating && !back_reading && back_next != window_finished &&
                             window_started == window_finished && !back_hold;

    always @(posedge clk) begin
        if (reset || estimate_start) begin
            back_next <= 3'd0;
            back_reading <= 1'b0;
            back_count <= 6'd0;
        end else if (back_launch) begin
            back_reading <= 1'b1;
            back_count <= 6'd0;
        end else if (back_reading) begin
            back_count <= back_count + 6'd1;
            if (back_count == 6'd63) begin
                back_reading <= 1'b0;
                back_next <= back_next + 3'd1;
            end
        end
    end

    reg        back_valid_1;
    reg [5:0]  back_index_1;
    reg [1:0]  back_stream_1;
    reg        back_valid_2;
    reg [5:0]  back_index_2;
    reg [1:0]  back_stream_2;
    reg [31:0] back_data_2;

    always @(posedge clk) begin
        if (reset) begin
            back_valid_1 <= 1'b0;
            back_valid_2 <= 1'b0;
        end else begin
            back_valid_1 <= back_reading;
            back_valid_2 <= back_valid_1;
        end
        back_index_1 <= back_count;
        back_stream_1 <= back_next[1:0];
        back_index_2 <= back_index_1;
        back_stream_2 <= back_stream_1;
        back_data_2 <= pilot_ram_read_data;
    end

    // pilot SRAM port
    assign pilot_ram_enable = pilot_write || inverse_read || window_valid || back_reading;
    assign pilot_ram_write = pilot_write || window_valid;
    assign pilot_ram_address = pilot_write ? pilot_address :
                               window_valid ? {window_stream, window_index} :
                               back_reading ? {back_next[1:0], back_count} :
                               inverse_count;
    assign pilot_ram_write_data = pilot_write ? pilot_data : window_data;

    // delay-profile SRAM port
    assign profile_ram_enable = tap_write || profile_reading;
    assign profile_ram_write = tap_write;
    assign profile_ram_address = tap_write ? {tap_stream, tap_index} : {task_stream, read_count};
    assign profile_ram_write_data = tap_data;

    // ramp input, windowed taps for offset -1 and the stored window for offset +1
    assign ramp_valid = window_valid || back_valid_2;
    assign ramp_plus = back_valid_2;
    assign ramp_index = back_valid_2 ? back_index_2 : window_index;
    assign ramp_i = back_valid_2 ? back_data_2[31:16] : window_data[31:16];
    assign ramp_q = back_valid_2 ? back_data_2[15:0] : window_data[15:0];

    // the tag of a block is taken at its first ramp input and used at its first ramp output
    reg [3:0] ramp_tag;
    reg [5:0] ramp_out_count;

    always @(posedge clk) begin
        if (ramp_valid && ramp_index == 6'd0)
            ramp_tag <= {1'b1, back_valid_2, back_valid_2 ? back_stream_2 : window_stream};
    end

    always @(posedge clk) begin
        if (reset)
            ramp_out_count <= 6'd0;
        else if (ramp_out_valid)
            ramp_out_count <= ramp_out_count + 6'd1;
    end

    // transform input
    assign fft_valid = inverse_valid_2 || ramp_out_valid;
    assign fft_first = inverse_valid_2 ? inverse_first_2 : ramp_out_count == 6'd0;
    assign fft_inverse = inverse_valid_2;
    assign fft_tag = inverse_valid_2 ? {2'b00, inverse_stream_2} : ramp_tag;
    assign fft_i = inverse_valid_2 ? {{7{inverse_data_2[31]}}, inverse_data_2[31:16]} : {{6{ramp_out_i[16]}}, ramp_out_i};
    assign fft_q = inverse_valid_2 ? {{7{inverse_data_2[15]}}, inverse_data_2[15:0]} : {{6{ramp_out_q[16]}}, ramp_out_q};

    // completion after the eighth estimate block
    reg [3:0] estimate_blocks;

    always @(posedge clk) begin
        if (reset || estimate_start) begin
            estimate_blocks <= 4'd0;
            floor_request <= 1'b0;
        end else begin
            floor_request <= estimate_write && estimate_last && estimate_blocks == 4'd7;
            if (estimate_write && estimate_last)
                estimate_blocks <= estimate_blocks + 4'd1;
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

    always @(posedge clk) begin
        if (checking && !reset) begin
            assert (!(pilot_write && (inverse_read || window_valid || back_reading))) else $error("part_seq: a pilot write met an estimation access of the pilot SRAM");
            assert (!(inverse_read && (window_valid || back_reading))) else $error("part_seq: an inverse transform read met a back transform access of the pilot SRAM");
            assert (!(window_valid && back_reading)) else $error("part_seq: a windowed write met a back transform read of the pilot SRAM");
            assert (!(tap_write && profile_reading)) else $error("part_seq: a tap write met a pass read of the delay-profile SRAM");
            assert (!(transform_tap && read_valid_1)) else $error("part_seq: transform taps met delay-profile taps");
            assert (!(inverse_valid_2 && ramp_out_valid)) else $error("part_seq: inverse and forward transform inputs met");
            assert (!(window_valid && back_valid_2)) else $error("part_seq: both back transforms fed the ramp");
            assert (!(pilot_write && estimating)) else $error("part_seq: a pilot arrived during estimation");
            assert (!(estimate_start && estimating)) else $error("part_seq: estimation restarted before it was complete");
        end
    end

endmodule
