module top_llr (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        element_valid,
    input  wire [36:0] element_re,
    input  wire [36:0] element_im,
    input  wire [35:0] element_energy,
    input  wire [35:0] threshold,
    input  wire [15:0] noise_mantissa,
    input  wire [5:0]  noise_shift,
    input  wire [3:0]  prb_minus_1,
    input  wire        two_symbols,
    input  wire [3:0]  clip_k,
    input  wire [11:0] llr_scale,
    output wire        llr_valid,
    input  wire        llr_ready,
    output wire [31:0] llr_data,
    output wire        llr_last,
    output wire        llr_transfer
);

    // valid and last of every stage
    reg       valid_front;
    reg       valid_newton;
    reg       valid_partial;
    reg       valid_reciprocal;
    reg       valid_product_re;
    reg       valid_product_im;
    reg       valid_round;
    reg [6:0] last_stage;
    reg [6:0] element_count;
    reg       element_symbol;

    wire element_end = (element_count == {prb_minus_1, 3'b111});
    wire element_last = element_end & (element_symbol == two_symbols);

    always @(posedge clk) begin
        if (reset) begin
            element_count <= 7'd0;
            element_symbol <= 1'b0;
            valid_front <= 1'b0;
            valid_newton <= 1'b0;
            valid_partial <= 1'b0;
            valid_reciprocal <= 1'b0;
            valid_product_re <= 1'b0;
            valid_product_im <= 1'b0;
            valid_round <= 1'b0;
            last_stage <= 7'd0;
        end else begin
            if (element_valid) begin
                element_count <= element_end ? 7'd0 : element_count + 7'd1;
                if (element_end)
                    element_symbol <= ~element_last;
            end
            valid_front <= element_valid;
            valid_newton <= valid_front;
            valid_partial <= valid_newton;
            valid_reciprocal <= valid_partial;
            valid_product_re <= valid_reciprocal;
            valid_product_im <= valid_product_re;
            valid_round <= valid_product_im;
            last_stage <= {last_stage[5:0], element_valid & element_last};
        end
    end

    // The multipliers and one carry-propagate adder serve several steps of an element in turn, and some registers
    // are read up to four cycles after they are written. Elements are at least 16 cycles apart, because each is one
    // 16-word group of the input.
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
            assert (!(element_valid && (valid_front || valid_newton || valid_partial || valid_reciprocal)))
                else $error("elements closer than five cycles");
        end
    end

    wire busy = element_valid | valid_front | valid_newton | valid_partial | valid_reciprocal | valid_product_re
              | valid_product_im;
    wire gated_clk;

    pud_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // divisor D = max(noise, E / 2^clip_k) as mantissa and shift, and its reciprocal seed
    wire [15:0] energy_mantissa;
    wire [5:0]  energy_exponent;
    wire        energy_above = (element_energy > threshold);
    wire [15:0] seed_table;

    top_normalize #(.WIDTH(36)) u_energy_normalize (
        .value    (element_energy),
        .mantissa (energy_mantissa),
        .exponent (energy_exponent)
    );

    top_llr_table u_table (
        .index (energy_above ? energy_mantissa[14:7] : noise_mantissa[14:7]),
        .seed  (seed_table)
    );

    reg [15:0] mantissa_front;
    reg [15:0] seed;
    reg [5:0]  shift_front;

    always @(posedge gated_clk) begin
        mantissa_front <= energy_above ? energy_mantissa : noise_mantissa;
        seed <= seed_table;
        shift_front <= energy_above ? energy_exponent + 6'd19 - {2'd0, clip_k} : noise_shift;
    end

    // shared carry-propagate adder, its inputs chosen by step further down
    wire [64:0] adder_sum;
    wire [64:0] adder_carry;
    wire [64:0] adder = adder_sum + adder_carry;

    // llr_scale P in two passes of six bits for each part, the real part first
    wire [48:0] scale_sum;
    wire [48:0] scale_carry;
    reg  [48:0] scale_sum_register;
    reg  [48:0] scale_carry_register;
    wire        scale_real = element_valid | valid_front;
    wire        scale_high = element_valid | valid_newton;
    wire        scale_second = valid_front | valid_partial;

    top_multiply #(.WIDTH(37), .DIGITS(6), .PRODUCT(49), .ADDENDS(2)) u_scale (
        .multiplicand (scale_real ? element_re : element_im),
        .multiplier   (scale_high ? llr_scale[11:6] : llr_scale[5:0]),
        .addend_sum   (scale_second ? {scale_sum_register[42:0], 6'd0} : 49'd0),
        .addend_carry (scale_second ? {scale_carry_register[42:0], 6'd0} : 49'd0),
        .sum          (scale_sum),
        .carry        (scale_carry)
    );

    reg [48:0] scaled_re;
    reg [48:0] scaled_im;

    always @(posedge gated_clk) begin
        scale_sum_register <= scale_sum;
        scale_carry_register <= scale_carry;
        if (valid_newton)
            scaled_re <= adder[48:0];
        if (valid_reciprocal)
            scaled_im <= adder[48:0];
    end

    // Newton step, R = (r0 d) >> 31 with d = 2^31 + delta and delta = 2^31 - m r0, which always fits 24 bits
    wire [23:0] seed_sum;
    wire [23:0] seed_carry;

    top_multiply #(.WIDTH(17), .DIGITS(16), .PRODUCT(24)) u_seed (
        .multiplicand ({1'b0, mantissa_front}),
        .multiplier   (seed),
        .addend_sum   (24'd0),
        .addend_carry (24'd0),
        .sum          (seed_sum),
        .carry        (seed_carry)
    );

    reg [23:0] delta;
    reg [15:0] seed_newton;
    reg [5:0]  shift_newton;

    always @(posedge gated_clk) begin
        delta <= ~seed_sum + ~seed_carry + 24'd2;
        seed_newton <= seed;
        shift_newton <= shift_front;
    end

    // r0 2^31 goes in as a further row, so the reciprocal needs one carry-propagate add
    wire [46:0] correction_sum;
    wire [46:0] correction_carry;

    top_multiply #(.WIDTH(24), .DIGITS(16), .PRODUCT(47), .ADDENDS(1)) u_correction (
        .multiplicand (delta),
        .multiplier   (seed_newton),
        .addend_sum   ({seed_newton, 31'd0}),
        .addend_carry (47'd0),
        .sum          (correction_sum),
        .carry        (correction_carry)
    );

    reg [46:0] correction_sum_register;
    reg [46:0] correction_carry_register;
    reg [5:0]  shift_partial;
    reg [15:0] reciprocal;
    reg [5:0]  shift;

    always @(posedge gated_clk) begin
        correction_sum_register <= correction_sum;
        correction_carry_register <= correction_carry;
        shift_partial <= shift_newton;
        if (valid_partial) begin
            reciprocal <= adder[46:31];
            shift <= shift_partial;
        end
    end

    // product llr_scale P R, the real part first
    wire [64:0] product_sum;
    wire [64:0] product_carry;

    top_multiply #(.WIDTH(49), .DIGITS(16)) u_product (
        .multiplicand (valid_reciprocal ? scaled_re : scaled_im),
        .multiplier   (reciprocal),
        .addend_sum   (65'd0),
        .addend_carry (65'd0),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    reg  [64:0] product_sum_register;
    reg  [64:0] product_carry_register;
    reg  [64:0] product;
    wire        product_step = valid_product_re | valid_product_im;

    always @(posedge gated_clk) begin
        product_sum_register <= product_sum;
        product_carry_register <= product_carry;
        if (product_step)
            product <= adder;
    end

    assign adder_sum = product_step ? product_sum_register
                     : (valid_partial ? {18'd0, correction_sum_register} : {16'd0, scale_sum_register});
    assign adder_carry = product_step ? product_carry_register
                       : (valid_partial ? {18'd0, correction_carry_register} : {16'd0, scale_carry_register});

    // rounding and saturation, sat16(((X >> (19 + e)) + 1) >> 1)
    reg  [64:0] shifted;
    reg  [64:0] above;
    reg  [16:0] halved;
    reg  [15:0] rounded;
    reg  [15:0] rounded_re;
    integer     limit;
    integer     n;

    always @(*) begin
        shifted = $signed(product) >>> shift;
        limit = {26'd0, shift} + 16;
        for (n = 0; n < 65; n = n + 1)
            above[n] = (n >= limit) & (product[n] ^ product[64]);
        halved = {shifted[16], shifted[16:1]} + {16'd0, shifted[0]};
        if (above != 65'd0)
            rounded = product[64] ? 16'h8000 : 16'h7fff;
        else if (halved[16] != halved[15])
            rounded = halved[16] ? 16'h8000 : 16'h7fff;
        else
            rounded = halved[15:0];
    end

    always @(posedge gated_clk) begin
        rounded_re <= rounded;
    end

    wire [31:0] result = {rounded_re, rounded};

    // output FIFO, seven entries behind the output register
    reg [32:0] storage [0:6];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [2:0]  stored;
    reg        out_valid;
    reg [31:0] out_data;
    reg        out_last;

    wire result_last = last_stage[6];
    wire out_free = ~out_valid | llr_ready;
    wire storage_empty = (stored == 3'd0);
    wire take_storage = out_free & ~storage_empty;
    wire bypass = out_free & storage_empty & valid_round;
    wire store = valid_round & ~bypass;

    assign llr_valid = out_valid & ~reset;
    assign llr_data = out_data;
    assign llr_last = out_last & ~reset;
    assign llr_transfer = llr_valid & llr_ready;

    always @(posedge clk) begin
        if (store)
            storage[write_pointer] <= {result_last, result};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            stored <= 3'd0;
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else begin
            if (store)
                write_pointer <= (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
            if (take_storage)
                read_pointer <= (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
            stored <= stored + {2'd0, store} - {2'd0, take_storage};
            if (out_free) begin
                out_valid <= ~storage_empty | valid_round;
                out_last <= take_storage ? storage[read_pointer][32] : (bypass & result_last);
            end
        end
    end

    always @(posedge clk) begin
        if (take_storage)
            out_data <= storage[read_pointer][31:0];
        else if (bypass)
            out_data <= result;
    end

endmodule
