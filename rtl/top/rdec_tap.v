// IEEE 1149.1 test access port with the engine's test mode and memory BIST registers.
// All data registers share one shift register, entered by tdi at the selected register's
// top bit and read at bit 0. As the standard requires, the instruction and the MODE and
// BIST_CTRL registers update on the falling edge of tck, and so does tdo.
module rdec_tap #(
    parameter LANES = 8
) (
    input                 tck,
    input                 trst_n,
    input                 tms,
    input                 tdi,
    output                tdo,
    output                test_mode,
    output                bist_mode,
    output [LANES-1:0]    bist_mask,
    output                bist_start_toggle,
    input  [LANES-1:0]    bist_done_tck,
    input  [LANES*13-1:0] bist_status
);

    // Controller states
    localparam [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam [3:0] RUN_TEST_IDLE = 4'h1;
    localparam [3:0] SELECT_DR = 4'h2;
    localparam [3:0] CAPTURE_DR = 4'h3;
    localparam [3:0] SHIFT_DR = 4'h4;
    localparam [3:0] EXIT1_DR = 4'h5;
    localparam [3:0] PAUSE_DR = 4'h6;
    localparam [3:0] EXIT2_DR = 4'h7;
    localparam [3:0] UPDATE_DR = 4'h8;
    localparam [3:0] SELECT_IR = 4'h9;
    localparam [3:0] CAPTURE_IR = 4'ha;
    localparam [3:0] SHIFT_IR = 4'hb;
    localparam [3:0] EXIT1_IR = 4'hc;
    localparam [3:0] PAUSE_IR = 4'hd;
    localparam [3:0] EXIT2_IR = 4'he;
    localparam [3:0] UPDATE_IR = 4'hf;

    // Instructions
    localparam [3:0] IDCODE = 4'b0001;
    localparam [3:0] MODE = 4'b0010;
    localparam [3:0] BIST_CTRL = 4'b0011;
    localparam [3:0] BIST_STATUS = 4'b0100;

    localparam [31:0] IDCODE_VALUE = 32'h1DEC0001;

    reg  [3:0]       state_q;
    reg  [3:0]       state_next;
    reg  [3:0]       ir_shift_q;
    reg  [3:0]       ir_q;
    reg  [127:0]     dr_shift_q;
    reg  [127:0]     dr_capture;
    reg  [127:0]     dr_shifted;
    reg  [1:0]       mode_q;
    reg  [LANES-1:0] mask_q;
    reg              toggle_q;
    reg              tdo_q;
    wire             select_idcode;
    wire             select_mode;
    wire             select_ctrl;
    wire             select_status;
    wire             select_bypass;
    wire [127:0]     status_word;
    wire [7:0]       mask_word;

    // State machine
    always @(*) begin
        case (state_q)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
            default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state_q <= TEST_LOGIC_RESET;
        end
        else begin
            state_q <= state_next;
        end
    end

    // Instruction register
    always @(posedge tck) begin
        if (state_q == CAPTURE_IR) begin
            ir_shift_q <= 4'b0001;
        end
        else if (state_q == SHIFT_IR) begin
            ir_shift_q <= {tdi, ir_shift_q[3:1]};
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_q <= IDCODE;
        end
        else if (state_q == TEST_LOGIC_RESET) begin
            ir_q <= IDCODE;
        end
        else if (state_q == UPDATE_IR) begin
            ir_q <= ir_shift_q;
        end
    end

    assign select_idcode = ir_q == IDCODE;
    assign select_mode = ir_q == MODE;
    assign select_ctrl = ir_q == BIST_CTRL;
    assign select_status = ir_q == BIST_STATUS;
    assign select_bypass = !(select_idcode || select_mode || select_ctrl || select_status);

    // Status fields
    // A field reads zero until its lane's done has crossed into tck, because the status
    // word is held in the clk domain and is stable only from done on.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_status
            if (lane < LANES) begin : g_used
                assign status_word[16*lane+15:16*lane] = bist_done_tck[lane] ? {3'b000, bist_status[13*lane+12:13*lane]} : 16'h0000;
                assign mask_word[lane] = mask_q[lane];
            end
            else begin : g_unused
                assign status_word[16*lane+15:16*lane] = 16'h0000;
                assign mask_word[lane] = 1'b0;
            end
        end
    endgenerate

    // Data register capture and shift
    always @(*) begin
        dr_capture = 128'h0;
        if (select_idcode) begin
            dr_capture[31:0] = IDCODE_VALUE;
        end
        if (select_mode) begin
            dr_capture[1:0] = mode_q;
        end
        if (select_ctrl) begin
            dr_capture[8:0] = {1'b0, mask_word};
        end
        if (select_status) begin
            dr_capture = status_word;
        end
    end

    always @(*) begin
        dr_shifted = {tdi, dr_shift_q[127:1]};
        if (select_idcode) begin
            dr_shifted[31] = tdi;
        end
        if (select_ctrl) begin
            dr_shifted[8] = tdi;
        end
        if (select_mode) begin
            dr_shifted[1] = tdi;
        end
        if (select_bypass) begin
            dr_shifted[0] = tdi;
        end
    end

    always @(posedge tck) begin
        if (state_q == CAPTURE_DR) begin
            dr_shift_q <= dr_capture;
        end
        else if (state_q == SHIFT_DR) begin
            dr_shift_q <= dr_shifted;
        end
    end

    // Mode and BIST control
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mode_q <= 2'b00;
            mask_q <= {LANES{1'b0}};
            toggle_q <= 1'b0;
        end
        else if (state_q == UPDATE_DR) begin
            if (select_mode) begin
                mode_q <= dr_shift_q[1:0];
            end
            if (select_ctrl) begin
                mask_q <= dr_shift_q[LANES-1:0];
            end
            if (select_ctrl && dr_shift_q[8] && mode_q[1]) begin
                toggle_q <= !toggle_q;
            end
        end
    end

    assign test_mode = mode_q[0];
    assign bist_mode = mode_q[1];
    assign bist_mask = mask_q;
    assign bist_start_toggle = toggle_q;

    // Data out on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end
        else if (state_q == SHIFT_IR) begin
            tdo_q <= ir_shift_q[0];
        end
        else if (state_q == SHIFT_DR) begin
            tdo_q <= dr_shift_q[0];
        end
        else begin
            tdo_q <= 1'b0;
        end
    end

    assign tdo = tdo_q;

endmodule
