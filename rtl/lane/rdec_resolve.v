// Type promotion takes one field a cycle through five stages. Integers leave
// zigzag-decoded. Conversions to float or double share one normalizer (leading-zero count,
// shift, round to nearest even), which also serves subnormal floats widened to double,
// while other float to double values are rebuilt at once. An end item carries its flags and
// bank in the value bits and passes unchanged.
module rdec_resolve (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              advance,

    input              item_valid,
    input              item_end,
    input  [7:0]       item_flags,
    input              item_bank,
    input              item_write,
    input              item_row_last,
    input  [5:0]       item_slot,
    input  [1:0]       item_schema,
    input              item_null,
    input  [2:0]       item_writer_type,
    input  [2:0]       item_reader_type,
    input  [63:0]      item_value,

    output             result_valid,
    output [11:0]      result_tags,
    output [63:0]      result_value
);

    localparam [2:0] TYPE_INT = 3'd2;
    localparam [2:0] TYPE_LONG = 3'd3;
    localparam [2:0] TYPE_FLOAT = 3'd4;
    localparam [2:0] TYPE_DOUBLE = 3'd5;

    // Increments
    // Both increments (integer magnitude and rounding) carry by bytes. The all-ones flag of
    // each byte is registered a stage ahead, because synthesis otherwise merges the byte and
    // bit carries back into one 64-bit ripple.
    function automatic [7:0] byte_ones(input [63:0] value);
        integer g;
        begin
            for (g = 0; g < 8; g = g + 1) begin
                byte_ones[g] = &value[8*g +: 8];
            end
        end
    endfunction

    // Carry into each bit of value + add
    function automatic [63:0] increment_carry(input [63:0] value, input [7:0] ones, input add);
        reg [7:0] byte_carry;
        reg       inner;
        integer g;
        integer i;
        begin
            byte_carry[0] = add;
            for (g = 1; g < 8; g = g + 1) begin
                byte_carry[g] = byte_carry[g-1] && ones[g-1];
            end
            for (g = 0; g < 8; g = g + 1) begin
                inner = 1'b1;
                for (i = 0; i < 8; i = i + 1) begin
                    increment_carry[8*g+i] = byte_carry[g] && inner;
                    inner = inner && value[8*g+i];
                end
            end
        end
    endfunction

    // Item tags {end, write, row_last, slot[5:0], schema[1:0], null}
    wire [11:0]  item_tags;

    assign item_tags = {item_end, item_write, item_row_last, item_slot, item_schema, item_null};

    // Input stage
    wire         input_clk;
    reg          input_valid_q;
    reg  [11:0]  input_tags_q;
    reg  [2:0]   input_writer_type_q;
    reg  [2:0]   input_reader_type_q;
    reg  [63:0]  input_value_q;
    reg  [7:0]   input_ones_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
        end
        else if (advance) begin
            input_valid_q <= item_valid;
        end
    end

    rdec_clock_gate u_gate_input (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always @(posedge input_clk) begin
        input_tags_q <= item_tags;
        input_writer_type_q <= item_writer_type;
        input_reader_type_q <= item_reader_type;
        input_value_q <= item_end ? {55'd0, item_bank, item_flags} : item_value;
        input_ones_q <= byte_ones({1'b0, item_value[63:1]});
    end

    // Operation
    wire         plain;
    wire         from_integer;
    wire         to_single;
    wire         to_double;
    wire         widen;
    wire         float_sign;
    wire [7:0]   float_exponent;
    wire [22:0]  float_fraction;
    wire         subnormal;
    wire         normalize;
    wire [63:0]  halved;
    wire [63:0]  zigzag;
    wire [63:0]  magnitude;
    reg  [63:0]  widened;
    reg  [63:0]  direct;

    assign plain = input_tags_q[11] || input_tags_q[0];
    assign from_integer = input_writer_type_q == TYPE_INT || input_writer_type_q == TYPE_LONG;
    assign to_single = from_integer && input_reader_type_q == TYPE_FLOAT;
    assign to_double = from_integer && input_reader_type_q == TYPE_DOUBLE;
    assign widen = input_writer_type_q == TYPE_FLOAT && input_reader_type_q == TYPE_DOUBLE;
    assign float_sign = input_value_q[31];
    assign float_exponent = input_value_q[30:23];
    assign float_fraction = input_value_q[22:0];
    assign subnormal = widen && float_exponent == 8'd0 && float_fraction != 23'd0;
    assign normalize = !plain && (to_single || to_double || subnormal);

    // The zigzag value v of a negative n gives |n| = (v >> 1) + 1
    assign halved = {1'b0, input_value_q[63:1]};
    assign zigzag = halved ^ {64{input_value_q[0]}};
    assign magnitude = halved ^ increment_carry(halved, input_ones_q, input_value_q[0]);

    // Float to double, subnormals aside
    always @(*) begin
        if (float_exponent == 8'hff) begin
            widened = {float_sign, 11'h7ff, float_fraction, 29'd0};
        end
        else if (float_exponent == 8'd0) begin
            widened = {float_sign, 63'd0};
        end
        else begin
            widened = {float_sign, {3'd0, float_exponent} + 11'd896, float_fraction, 29'd0};
        end
    end

    always @(*) begin
        if (plain) begin
            direct = input_value_q;
        end
        else if (from_integer) begin
            direct = zigzag;
        end
        else if (widen) begin
            direct = widened;
        end
        else begin
            direct = input_value_q;
        end
    end

    // Count stage
    // A normalized value has exponent bias - count. The bias is 127 + 63 for an integer
    // to float, 1023 + 63 for an integer to double, and 1023 - 127 for a subnormal float,
    // whose fraction stands at the top of the 64 bits.
    wire         count_clk;
    reg          count_valid_q;
    reg  [11:0]  count_tags_q;
    reg          count_normalize_q;
    reg          count_double_q;
    reg          count_sign_q;
    reg  [10:0]  count_bias_q;
    reg  [63:0]  count_value_q;
    reg  [5:0]   leading;
    integer      b;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_valid_q <= 1'b0;
        end
        else if (advance) begin
            count_valid_q <= input_valid_q;
        end
    end

    rdec_clock_gate u_gate_count (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always @(posedge count_clk) begin
        count_tags_q <= input_tags_q;
        count_normalize_q <= normalize;
        count_double_q <= !to_single;
        count_sign_q <= from_integer ? input_value_q[0] : float_sign;
        count_bias_q <= to_single ? 11'd190 : (from_integer ? 11'd1086 : 11'd896);
        if (!normalize) begin
            count_value_q <= direct;
        end
        else if (from_integer) begin
            count_value_q <= magnitude;
        end
        else begin
            count_value_q <= {float_fraction, 41'd0};
        end
    end

    always @(*) begin
        leading = 6'd0;
        for (b = 0; b < 64; b = b + 1) begin
            if (count_value_q[b]) begin
                leading = 6'(63 - b);
            end
        end
    end

    // Shift stage
    wire         shift_clk;
    reg          shift_valid_q;
    reg  [11:0]  shift_tags_q;
    reg          shift_normalize_q;
    reg          shift_double_q;
    reg          shift_sign_q;
    reg  [10:0]  shift_bias_q;
    reg  [5:0]   shift_leading_q;
    reg  [63:0]  shift_value_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_valid_q <= 1'b0;
        end
        else if (advance) begin
            shift_valid_q <= count_valid_q;
        end
    end

    rdec_clock_gate u_gate_shift (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (shift_clk)
    );

    always @(posedge shift_clk) begin
        shift_tags_q <= count_tags_q;
        shift_normalize_q <= count_normalize_q;
        shift_double_q <= count_double_q;
        shift_sign_q <= count_sign_q;
        shift_bias_q <= count_bias_q;
        shift_leading_q <= leading;
        shift_value_q <= count_value_q;
    end

    // Result word before rounding
    // The leading one drops out as the hidden bit, and only a zero value lacks it. The
    // fraction's last bit is bit 0 of the word for both widths, so rounding adds one
    // there. The 39 bits below a single's guard bit are ORed before the shift, under a
    // mask of the positions j with j + leading < 39.
    wire [63:0]  shifted;
    wire [10:0]  exponent;
    wire [63:0]  word;
    reg  [63:0]  below_single;
    integer      j;

    assign shifted = shift_value_q << shift_leading_q;
    assign exponent = shift_bias_q - {5'd0, shift_leading_q};
    assign word = shift_double_q ? {shift_sign_q, exponent, shifted[62:11]}
                                 : {32'd0, shift_sign_q, exponent[7:0], shifted[62:40]};

    always @(*) begin
        for (j = 0; j < 64; j = j + 1) begin
            below_single[j] = {1'b0, shift_leading_q} + 7'(j) < 7'd39;
        end
    end

    // Round stage
    wire         round_clk;
    reg          round_valid_q;
    reg  [11:0]  round_tags_q;
    reg          round_normalize_q;
    reg          round_zero_q;
    reg          round_guard_q;
    reg          round_sticky_q;
    reg  [7:0]   round_ones_q;
    reg  [63:0]  round_value_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            round_valid_q <= 1'b0;
        end
        else if (advance) begin
            round_valid_q <= shift_valid_q;
        end
    end

    rdec_clock_gate u_gate_round (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (round_clk)
    );

    always @(posedge round_clk) begin
        round_tags_q <= shift_tags_q;
        round_normalize_q <= shift_normalize_q;
        round_zero_q <= !shifted[63];
        round_guard_q <= shift_double_q ? shifted[10] : shifted[39];
        round_sticky_q <= shift_double_q ? shifted[9:0] != 10'd0 : (shift_value_q & below_single) != 64'd0;
        round_ones_q <= byte_ones(word);
        round_value_q <= shift_normalize_q ? word : shift_value_q;
    end

    // Rounding
    // The increment runs over the whole word, so a carry out of the fraction steps the
    // exponent. It never reaches the sign, because no exponent here is all ones.
    wire         round_up;
    reg  [63:0]  converted;

    assign round_up = round_guard_q && (round_sticky_q || round_value_q[0]);

    always @(*) begin
        if (!round_normalize_q) begin
            converted = round_value_q;
        end
        else if (round_zero_q) begin
            converted = 64'd0;
        end
        else begin
            converted = round_value_q ^ increment_carry(round_value_q, round_ones_q, round_up);
        end
    end

    // Output stage
    wire         output_clk;
    reg          output_valid_q;
    reg  [11:0]  output_tags_q;
    reg  [63:0]  output_value_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            output_valid_q <= 1'b0;
        end
        else if (advance) begin
            output_valid_q <= round_valid_q;
        end
    end

    rdec_clock_gate u_gate_output (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        output_tags_q <= round_tags_q;
        output_value_q <= converted;
    end

    assign result_valid = output_valid_q;
    assign result_tags = output_tags_q;
    assign result_value = output_value_q;

endmodule
