`timescale 1ns / 1ps

module sram_read_tb;

    localparam RESET_CYCLES = 20;
    localparam PRB_COUNT = 2;
    localparam FFT_LATENCY = 75;
    localparam RAMP_LATENCY = 3;
    localparam WINDOW_LATENCY = 5;
    localparam ELEMENTS = 8;
    localparam RUN_LIMIT = 4000;
    localparam [31:0] WINDOW_MASK = 32'h00ff_0f0f;
    localparam [33:0] FLOOR_SUM = 34'h0_1234_5678;

    localparam PASS_WRITTEN = 2'd0;
    localparam PASS_READ1 = 2'd1;
    localparam PASS_WINDOW = 2'd3;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = ~clk;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    reg [8*32-1:0] test;
    reg            seq_test;
    reg            comb_test;

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            $display("sram_read_tb: FAIL, no +test=NAME given");
            $finish;
        end
        seq_test = test == "seq" || test == "seq_inverse" || test == "seq_back" || test == "seq_profile";
        comb_test = test == "comb" || test == "comb_bank0" || test == "comb_bank1";
        if (!seq_test && !comb_test) begin
            $display("sram_read_tb: FAIL, unknown test %0s", test);
            $finish;
        end
    end

    // sequencer with its pilot and delay-profile SRAMs
    reg         pilot_write = 1'b0;
    reg  [7:0]  pilot_address = 8'd0;
    reg  [31:0] pilot_data = 32'd0;
    reg         estimate_start = 1'b0;
    wire        unit_pilot_write;
    wire [7:0]  unit_pilot_address;
    wire [31:0] unit_pilot_data;
    wire        pilot_ram_enable;
    wire        pilot_ram_write;
    wire [7:0]  pilot_ram_address;
    wire [31:0] pilot_ram_write_data;
    wire [31:0] pilot_ram_read_data;
    wire        profile_ram_enable;
    wire        profile_ram_write;
    wire [7:0]  profile_ram_address;
    wire [31:0] profile_ram_write_data;
    wire [31:0] profile_ram_read_data;
    wire        tap_valid;
    wire        tap_first;
    wire        tap_last;
    wire [1:0]  tap_pass;
    wire [1:0]  tap_stream;
    wire [5:0]  tap_index;
    wire [31:0] tap_data;
    wire        window_valid;
    wire [1:0]  window_stream;
    wire [5:0]  window_index;
    wire [31:0] window_data;
    wire        ramp_valid;
    wire        ramp_plus;
    wire [5:0]  ramp_index;
    wire [15:0] ramp_i;
    wire [15:0] ramp_q;
    wire        ramp_out_valid;
    wire [16:0] ramp_out_i;
    wire [16:0] ramp_out_q;
    wire        fft_valid;
    wire        fft_first;
    wire        fft_inverse;
    wire [3:0]  fft_tag;
    wire [22:0] fft_i;
    wire [22:0] fft_q;
    wire        fft_out_valid;
    wire        fft_out_first;
    wire [5:0]  fft_out_index;
    wire [3:0]  fft_out_tag;
    wire [22:0] fft_out_i;
    wire [22:0] fft_out_q;
    wire        seq_estimate_write;
    wire        seq_estimate_bank;
    wire [7:0]  seq_estimate_address;
    wire [31:0] seq_estimate_data;
    wire        seq_floor_request;

    // every threshold is ready at once, and stream 3 skips its second read pass
    part_seq u_seq (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (1'b0),
        .prb_count              (5'(PRB_COUNT)),
        .pilot_write            (unit_pilot_write),
        .pilot_address          (unit_pilot_address),
        .pilot_data             (unit_pilot_data),
        .estimate_start         (estimate_start),
        .pilot_ram_enable       (pilot_ram_enable),
        .pilot_ram_write        (pilot_ram_write),
        .pilot_ram_address      (pilot_ram_address),
        .pilot_ram_write_data   (pilot_ram_write_data),
        .pilot_ram_read_data    (pilot_ram_read_data),
        .profile_ram_enable     (profile_ram_enable),
        .profile_ram_write      (profile_ram_write),
        .profile_ram_address    (profile_ram_address),
        .profile_ram_write_data (profile_ram_write_data),
        .profile_ram_read_data  (profile_ram_read_data),
        .tap_valid              (tap_valid),
        .tap_first              (tap_first),
        .tap_last               (tap_last),
        .tap_pass               (tap_pass),
        .tap_stream             (tap_stream),
        .tap_index              (tap_index),
        .tap_data               (tap_data),
        .ready                  (4'b1111),
        .skip                   (4'b1000),
        .window_valid           (window_valid),
        .window_stream          (window_stream),
        .window_index           (window_index),
        .window_data            (window_data),
        .ramp_valid             (ramp_valid),
        .ramp_plus              (ramp_plus),
        .ramp_index             (ramp_index),
        .ramp_i                 (ramp_i),
        .ramp_q                 (ramp_q),
        .ramp_out_valid         (ramp_out_valid),
        .ramp_out_i             (ramp_out_i),
        .ramp_out_q             (ramp_out_q),
        .fft_valid              (fft_valid),
        .fft_first              (fft_first),
        .fft_inverse            (fft_inverse),
        .fft_tag                (fft_tag),
        .fft_i                  (fft_i),
        .fft_q                  (fft_q),
        .fft_out_valid          (fft_out_valid),
        .fft_out_first          (fft_out_first),
        .fft_out_index          (fft_out_index),
        .fft_out_tag            (fft_out_tag),
        .fft_out_i              (fft_out_i),
        .fft_out_q              (fft_out_q),
        .estimate_write         (seq_estimate_write),
        .estimate_bank          (seq_estimate_bank),
        .estimate_address       (seq_estimate_address),
        .estimate_data          (seq_estimate_data),
        .floor_request          (seq_floor_request)
    );

    pud_sram_256x32 u_pilot_ram (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .enable      (pilot_ram_enable),
        .write       (pilot_ram_write),
        .address     (pilot_ram_address),
        .write_data  (pilot_ram_write_data),
        .read_data   (pilot_ram_read_data)
    );

    pud_sram_256x32 u_profile_ram (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .enable      (profile_ram_enable),
        .write       (profile_ram_write),
        .address     (profile_ram_address),
        .write_data  (profile_ram_write_data),
        .read_data   (profile_ram_read_data)
    );

    // transform stand-in, a delay line of the transform's latency that offsets each output by its block position
    // and stream, so that every delay-profile address holds a value of its own
    reg  [57:0] fft_line [1:FFT_LATENCY];
    reg  [5:0]  fft_count = 6'd0;
    wire [5:0]  fft_position = fft_first ? 6'd0 : fft_count;
    wire [57:0] fft_end = fft_line[FFT_LATENCY];

    initial begin
        for (int k = 1; k <= FFT_LATENCY; k = k + 1)
            fft_line[k] = 58'd0;
    end

    always @(posedge clk) begin
        if (fft_valid === 1'b1)
            fft_count <= fft_position + 6'd1;
        fft_line[1] <= {fft_valid === 1'b1, fft_first, fft_position, fft_tag, fft_i, fft_q};
        for (int k = 2; k <= FFT_LATENCY; k = k + 1)
            fft_line[k] <= fft_line[k - 1];
    end

    wire [5:0]  model_index = fft_end[55:50];
    wire [3:0]  model_tag = fft_end[49:46];
    wire [22:0] model_i = fft_end[45:23] + {9'd0, model_index, 8'd0} + {7'd0, model_tag[1:0], 14'd0};
    wire [22:0] model_q = fft_end[22:0] - {10'd0, model_index, 7'd0};

    // ramp stand-in, a delay line
    reg [32:0] ramp_line [1:RAMP_LATENCY];

    initial begin
        for (int k = 1; k <= RAMP_LATENCY; k = k + 1)
            ramp_line[k] = 33'd0;
    end

    always @(posedge clk) begin
        ramp_line[1] <= {ramp_valid === 1'b1, ramp_i, ramp_q};
        for (int k = 2; k <= RAMP_LATENCY; k = k + 1)
            ramp_line[k] <= ramp_line[k - 1];
    end

    wire [32:0] ramp_end = ramp_line[RAMP_LATENCY];

    assign ramp_out_valid = ramp_end[32];
    assign ramp_out_i = {ramp_end[31], ramp_end[31:16]};
    assign ramp_out_q = {ramp_end[15], ramp_end[15:0]};

    // threshold stand-in, every window-pass tap written back after the threshold unit's latency
    reg [40:0] window_line [1:WINDOW_LATENCY];

    initial begin
        for (int k = 1; k <= WINDOW_LATENCY; k = k + 1)
            window_line[k] = 41'd0;
    end

    always @(posedge clk) begin
        window_line[1] <= {tap_valid === 1'b1 && tap_pass == PASS_WINDOW, tap_stream, tap_index, tap_data ^ WINDOW_MASK};
        for (int k = 2; k <= WINDOW_LATENCY; k = k + 1)
            window_line[k] <= window_line[k - 1];
    end

    wire [40:0] window_end = window_line[WINDOW_LATENCY];

    // bad inputs, each for one cycle
    reg inject_pilot = 1'b0;
    reg inject_window = 1'b0;
    reg inject_tap = 1'b0;
    reg injected = 1'b0;

    always @(posedge clk) begin
        inject_pilot <= 1'b0;
        inject_window <= 1'b0;
        inject_tap <= 1'b0;
        if (!injected && test == "seq_inverse" && pilot_ram_enable && !pilot_ram_write && pilot_ram_address == 8'h43) begin
            $display("sram_read_tb: cycle %0d, pilot write during an inverse transform read", cycle + 1);
            inject_pilot <= 1'b1;
            injected <= 1'b1;
        end
        if (!injected && test == "seq_back" && ramp_valid && ramp_plus && ramp_index == 6'd10) begin
            $display("sram_read_tb: cycle %0d, windowed write during a back transform read", cycle + 1);
            inject_window <= 1'b1;
            injected <= 1'b1;
        end
        if (!injected && test == "seq_profile" && tap_valid && tap_pass == PASS_READ1 && tap_index == 6'd10) begin
            $display("sram_read_tb: cycle %0d, transform tap during a delay-profile read pass", cycle + 1);
            inject_tap <= 1'b1;
            injected <= 1'b1;
        end
    end

    assign unit_pilot_write = pilot_write || inject_pilot;
    assign unit_pilot_address = inject_pilot ? 8'hc0 : pilot_address;
    assign unit_pilot_data = inject_pilot ? 32'h0bad_0bad : pilot_data;

    assign window_valid = window_end[40] || inject_window;
    assign window_stream = inject_window ? 2'd3 : window_end[39:38];
    assign window_index = inject_window ? 6'd20 : window_end[37:32];
    assign window_data = inject_window ? 32'h0bad_0bad : window_end[31:0];

    assign fft_out_valid = fft_end[57] || inject_tap;
    assign fft_out_first = inject_tap ? 1'b1 : fft_end[56];
    assign fft_out_index = inject_tap ? 6'd0 : model_index;
    assign fft_out_tag = inject_tap ? 4'd0 : model_tag;
    assign fft_out_i = inject_tap ? 23'd4660 : model_i;
    assign fft_out_q = inject_tap ? 23'd4660 : model_q;

    // combiner with its two estimate banks
    reg         data_valid = 1'b0;
    reg         data_first = 1'b0;
    reg         data_last = 1'b0;
    reg         data_bank = 1'b0;
    reg  [7:0]  data_address = 8'd0;
    reg  [31:0] data_sample = 32'd0;
    reg         estimate_write = 1'b0;
    reg         estimate_bank = 1'b0;
    reg  [7:0]  estimate_address = 8'd0;
    reg  [31:0] estimate_data = 32'd0;
    reg         floor_request = 1'b0;
    wire        bank0_enable;
    wire        bank0_write;
    wire [7:0]  bank0_address;
    wire [31:0] bank0_write_data;
    wire [31:0] bank0_read_data;
    wire        bank1_enable;
    wire        bank1_write;
    wire [7:0]  bank1_address;
    wire [31:0] bank1_write_data;
    wire [31:0] bank1_read_data;
    wire        pt_floor;
    wire        pt_valid;
    wire [34:0] pt_re;
    wire [34:0] pt_im;
    wire [33:0] pt_energy;

    part_comb u_comb (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .data_valid       (data_valid),
        .data_first       (data_first),
        .data_last        (data_last),
        .data_bank        (data_bank),
        .data_address     (data_address),
        .data_sample      (data_sample),
        .estimate_write   (estimate_write),
        .estimate_bank    (estimate_bank),
        .estimate_address (estimate_address),
        .estimate_data    (estimate_data),
        .floor_request    (floor_request),
        .floor_sum        (FLOOR_SUM),
        .bank0_enable     (bank0_enable),
        .bank0_write      (bank0_write),
        .bank0_address    (bank0_address),
        .bank0_write_data (bank0_write_data),
        .bank0_read_data  (bank0_read_data),
        .bank1_enable     (bank1_enable),
        .bank1_write      (bank1_write),
        .bank1_address    (bank1_address),
        .bank1_write_data (bank1_write_data),
        .bank1_read_data  (bank1_read_data),
        .pt_floor         (pt_floor),
        .pt_valid         (pt_valid),
        .pt_re            (pt_re),
        .pt_im            (pt_im),
        .pt_energy        (pt_energy)
    );

    pud_sram_256x32 u_bank0_ram (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .enable      (bank0_enable),
        .write       (bank0_write),
        .address     (bank0_address),
        .write_data  (bank0_write_data),
        .read_data   (bank0_read_data)
    );

    pud_sram_256x32 u_bank1_ram (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .enable      (bank1_enable),
        .write       (bank1_write),
        .address     (bank1_address),
        .write_data  (bank1_write_data),
        .read_data   (bank1_read_data)
    );

    // stimulus values
    function [31:0] pilot_value;
        input integer stream;
        input integer index;
        begin
            pilot_value = {16'(1000 * stream + 37 * index + 100), 16'(-(500 + 11 * index + 3 * stream))};
        end
    endfunction

    function [31:0] estimate_value;
        input integer stream;
        input integer element;
        begin
            estimate_value = {16'(1000 + 300 * stream - 150 * element), 16'(-2000 + 77 * element + 500 * stream)};
        end
    endfunction

    function [31:0] sample_value;
        input integer stream;
        input integer element;
        begin
            sample_value = {16'(3000 - 200 * stream + 91 * element), 16'(1500 + 45 * stream - 333 * element)};
        end
    endfunction

    // checks
    integer errors = 0;

    task report_error;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("sram_read_tb: cycle %0d, %0s", cycle, message);
        end
    endtask

    // sequencer: what each SRAM returns against what was written into it
    reg [31:0] pilot_expected [0:255];
    reg [31:0] profile_expected [0:255];
    integer    inverse_seen = 0;
    integer    pass_taps_seen = 0;
    integer    back_seen = 0;
    integer    estimates_seen = 0;
    integer    floors_seen = 0;
    reg [31:0] want;
    reg [7:0]  address;

    always @(posedge clk) begin
        if (seq_test && !reset) begin
            if (fft_valid && fft_inverse) begin
                address = {inverse_seen[7:6], inverse_seen[5:0]};
                want = inverse_seen[5:2] < PRB_COUNT ? pilot_expected[address] : 32'd0;
                if (fft_i !== {{7{want[31]}}, want[31:16]} || fft_q !== {{7{want[15]}}, want[15:0]})
                    report_error("inverse transform input differs from the pilot written");
                inverse_seen = inverse_seen + 1;
            end

            if (tap_valid && tap_pass == PASS_WRITTEN) begin
                profile_expected[{tap_stream, tap_index}] = tap_data;
            end else if (tap_valid) begin
                if (tap_data !== profile_expected[{tap_stream, tap_index}])
                    report_error("delay-profile tap differs from the tap written");
                pass_taps_seen = pass_taps_seen + 1;
            end

            if (ramp_valid && ramp_plus) begin
                address = {back_seen[7:6], ramp_index};
                if (ramp_index != back_seen[5:0] || {ramp_i, ramp_q} !== pilot_expected[address])
                    report_error("back transform input differs from the windowed tap written");
                back_seen = back_seen + 1;
            end

            if (seq_estimate_write)
                estimates_seen = estimates_seen + 1;
            if (seq_floor_request)
                floors_seen = floors_seen + 1;

            if (unit_pilot_write)
                pilot_expected[unit_pilot_address] = unit_pilot_data;
            if (window_valid)
                pilot_expected[{window_stream, window_index}] = window_data;
        end
    end

    // combiner: partials against conj(H) y summed over the streams of an element
    integer partials_seen = 0;
    integer pt_floors_seen = 0;
    integer want_re;
    integer want_im;
    integer want_energy;
    integer s;
    reg signed [15:0] h_i;
    reg signed [15:0] h_q;
    reg signed [15:0] y_i;
    reg signed [15:0] y_q;

    always @(posedge clk) begin
        if (comb_test && !reset) begin
            if (pt_valid === 1'b1) begin
                want_re = 0;
                want_im = 0;
                want_energy = 0;
                for (s = 0; s < 4; s = s + 1) begin
                    {h_i, h_q} = estimate_value(s, partials_seen);
                    {y_i, y_q} = sample_value(s, partials_seen);
                    want_re = want_re + h_i * y_i + h_q * y_q;
                    want_im = want_im + h_i * y_q - h_q * y_i;
                    want_energy = want_energy + h_i * h_i + h_q * h_q;
                end
                if ($signed(pt_re) !== want_re || $signed(pt_im) !== want_im || pt_energy !== want_energy)
                    report_error("partial differs from conj(H) y of the estimates written");
                partials_seen = partials_seen + 1;
            end
            if (pt_floor === 1'b1) begin
                if (pt_energy !== FLOOR_SUM)
                    report_error("floor sum differs");
                pt_floors_seen = pt_floors_seen + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (cycle == RUN_LIMIT) begin
            $display("sram_read_tb: FAIL, time-out after %0d cycles", cycle);
            $finish;
        end
    end

    // drivers
    integer stream;
    integer index;
    integer element;
    reg     bad_cycle;

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        reset <= 1'b0;
        repeat (4) @(posedge clk);
        if (u_seq.checking !== 1'b1 || u_comb.checking !== 1'b1)
            report_error("the units' checks are not armed after reset");

        if (seq_test) begin

            // pilots with the stream index fastest, the last with the estimation start
            for (index = 0; index < 4 * PRB_COUNT; index = index + 1) begin
                for (stream = 0; stream < 4; stream = stream + 1) begin
                    @(posedge clk);
                    pilot_write <= 1'b1;
                    pilot_address <= {stream[1:0], index[5:0]};
                    pilot_data <= pilot_value(stream, index);
                    estimate_start <= index == 4 * PRB_COUNT - 1 && stream == 3;
                end
            end
            @(posedge clk);
            pilot_write <= 1'b0;
            estimate_start <= 1'b0;

            while (floors_seen == 0)
                @(posedge clk);
            repeat (20) @(posedge clk);
            if (inverse_seen != 256 || pass_taps_seen != 11 * 64 || back_seen != 256 || estimates_seen != 512)
                report_error("transfer counts differ");
            $display("sram_read_tb: %0s, %0d inverse inputs, %0d pass taps, %0d back inputs, %0d estimates, done at cycle %0d",
                     test, inverse_seen, pass_taps_seen, back_seen, estimates_seen, cycle);
        end else begin

            // estimates of both banks, element e of stream s at bank e[0], address {s, e[6:1]}
            for (element = 0; element < ELEMENTS; element = element + 1) begin
                for (stream = 0; stream < 4; stream = stream + 1) begin
                    @(posedge clk);
                    estimate_write <= 1'b1;
                    estimate_bank <= element[0];
                    estimate_address <= {stream[1:0], element[6:1]};
                    estimate_data <= estimate_value(stream, element);
                end
            end
            @(posedge clk);
            estimate_write <= 1'b0;
            repeat (4) @(posedge clk);

            // data, the stream index fastest
            for (element = 0; element < ELEMENTS; element = element + 1) begin
                for (stream = 0; stream < 4; stream = stream + 1) begin
                    @(posedge clk);
                    data_valid <= 1'b1;
                    data_first <= stream == 0;
                    data_last <= stream == 3;
                    data_bank <= element[0];
                    data_address <= {stream[1:0], element[6:1]};
                    data_sample <= sample_value(stream, element);

                    // an estimate write into the bank being read
                    bad_cycle = test == "comb_bank0" && element == 2 && stream == 1 ||
                                test == "comb_bank1" && element == 3 && stream == 2;
                    if (bad_cycle)
                        $display("sram_read_tb: cycle %0d, estimate write into bank %0d during its read", cycle + 1,
                                 element[0]);
                    estimate_write <= bad_cycle;
                    estimate_bank <= element[0];
                    estimate_address <= 8'hff;
                    estimate_data <= 32'h0bad_0bad;
                end
            end
            @(posedge clk);
            data_valid <= 1'b0;
            estimate_write <= 1'b0;
            repeat (8) @(posedge clk);
            floor_request <= 1'b1;
            @(posedge clk);
            floor_request <= 1'b0;
            repeat (8) @(posedge clk);
            if (partials_seen != ELEMENTS || pt_floors_seen != 1)
                report_error("output counts differ");
            $display("sram_read_tb: %0s, %0d partials, %0d floor sums", test, partials_seen, pt_floors_seen);
        end

        if (errors == 0)
            $display("sram_read_tb: PASS");
        else
            $display("sram_read_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
