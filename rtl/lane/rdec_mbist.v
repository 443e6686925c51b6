// March C- test of the lane's six macros, all in parallel at one access a cycle:
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), 2560 accesses.
// Read data is compared in two steps: in the cycle it arrives, each 16-bit group of a
// macro's word against the expected value; in the next, the groups of each macro together.
// The first failure is recorded three cycles after the read data arrives, while the accesses
// go on. A falling bist_mode stops a run without setting done.
module rdec_mbist (
    input         clk,
    input         rst_n,
    input         bist_mode,
    input         bist_start,
    output        bist_done,
    output        bist_fail,
    output [2:0]  bist_macro,
    output [7:0]  bist_addr,
    output        mem_sel,
    output        mem_ce,
    output        mem_we,
    output [7:0]  mem_addr,
    output        mem_wbit,
    input  [63:0] rdata_bank0,
    input  [63:0] rdata_bank1,
    input  [31:0] rdata_program,
    input  [63:0] rdata_default,
    input  [63:0] rdata_row0,
    input  [63:0] rdata_row1
);

    wire       flush;
    wire       single_op;
    wire       down;
    wire       step_count;
    wire       last_count;
    wire       access_we;
    wire       access_last;
    reg        run_q;
    reg  [2:0] element_q;
    reg        phase_q;
    reg  [7:0] count_q;
    reg        access_q;
    reg        we_q;
    reg  [7:0] addr_q;
    reg        wbit_q;
    reg        issue_last_q;
    reg        check_q;
    reg        check_expect_q;
    reg  [7:0] check_addr_q;
    reg        check_last_q;
    wire [21:0] group_miss;
    reg  [21:0] group_miss_q;
    reg        group_last_q;
    reg  [7:0] group_addr_q;
    reg  [5:0] miss_q;
    reg  [7:0] miss_addr_q;
    reg        miss_last_q;
    reg  [2:0] first_macro;
    reg        done_q;
    reg        fail_q;
    reg  [2:0] fail_macro_q;
    reg  [7:0] fail_addr_q;

    // Reset, abort and restart empty the pipeline
    assign flush = !rst_n || !bist_mode || bist_start;

    // Element sequencer
    assign single_op = element_q == 3'd0 || element_q == 3'd5;
    assign down = element_q == 3'd3 || element_q == 3'd4;
    assign step_count = single_op || phase_q;
    assign last_count = count_q == 8'hff;

    always @(posedge clk) begin
        if (flush) begin
            run_q <= bist_mode && bist_start && rst_n;
            element_q <= 3'd0;
            phase_q <= 1'b0;
            count_q <= 8'h00;
        end
        else if (run_q) begin
            phase_q <= !step_count;
            if (step_count) begin
                count_q <= count_q + 8'h01;
            end
            if (step_count && last_count) begin
                element_q <= element_q + 3'd1;
            end
            if (step_count && last_count && element_q == 3'd5) begin
                run_q <= 1'b0;
            end
        end
    end

    // Memory port
    // Element 0 and the second operation of elements 1 to 4 write, and every other access
    // reads. Writes put element bit 0 on every data bit, and reads expect its inverse.
    assign access_we = element_q == 3'd0 || phase_q;
    assign access_last = element_q == 3'd5 && last_count;

    always @(posedge clk) begin
        if (flush) begin
            access_q <= 1'b0;
            we_q <= 1'b0;
            issue_last_q <= 1'b0;
        end
        else begin
            access_q <= run_q;
            we_q <= run_q && access_we;
            issue_last_q <= run_q && access_last;
        end
    end

    always @(posedge clk) begin
        addr_q <= down ? ~count_q : count_q;
        wbit_q <= element_q[0];
    end

    assign mem_sel = access_q;
    assign mem_ce = access_q;
    assign mem_we = we_q;
    assign mem_addr = addr_q;
    assign mem_wbit = wbit_q;

    // Compare
    always @(posedge clk) begin
        if (flush) begin
            check_q <= 1'b0;
            check_last_q <= 1'b0;
        end
        else begin
            check_q <= access_q && !we_q;
            check_last_q <= issue_last_q;
        end
    end

    always @(posedge clk) begin
        check_expect_q <= !wbit_q;
        check_addr_q <= addr_q;
    end

    // A 16-bit group fails when any bit differs from the expected value. Groups 4m to 4m+3
    // are macro m's for the 64-bit macros, groups 8 and 9 the program store's (macro 2).
    function automatic group_check;
        input [15:0] data;
        input        expect_one;
        begin
            group_check = expect_one ? !(&data) : |data;
        end
    endfunction

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            assign group_miss[g] = group_check(rdata_bank0[16*g +: 16], check_expect_q);
            assign group_miss[4 + g] = group_check(rdata_bank1[16*g +: 16], check_expect_q);
            assign group_miss[10 + g] = group_check(rdata_default[16*g +: 16], check_expect_q);
            assign group_miss[14 + g] = group_check(rdata_row0[16*g +: 16], check_expect_q);
            assign group_miss[18 + g] = group_check(rdata_row1[16*g +: 16], check_expect_q);
        end
        for (g = 0; g < 2; g = g + 1) begin : g_program_group
            assign group_miss[8 + g] = group_check(rdata_program[16*g +: 16], check_expect_q);
        end
    endgenerate

    always @(posedge clk) begin
        if (flush) begin
            group_miss_q <= 22'h000000;
            group_last_q <= 1'b0;
            miss_q <= 6'b000000;
            miss_last_q <= 1'b0;
        end
        else begin
            group_miss_q <= group_miss & {22{check_q}};
            group_last_q <= check_last_q;
            miss_q <= {|group_miss_q[21:18], |group_miss_q[17:14], |group_miss_q[13:10],
                       |group_miss_q[9:8], |group_miss_q[7:4], |group_miss_q[3:0]};
            miss_last_q <= group_last_q;
        end
    end

    always @(posedge clk) begin
        group_addr_q <= check_addr_q;
        miss_addr_q <= group_addr_q;
    end

    // First failure, lowest macro on a tie
    always @(*) begin
        if (miss_q[0]) begin
            first_macro = 3'd0;
        end
        else if (miss_q[1]) begin
            first_macro = 3'd1;
        end
        else if (miss_q[2]) begin
            first_macro = 3'd2;
        end
        else if (miss_q[3]) begin
            first_macro = 3'd3;
        end
        else if (miss_q[4]) begin
            first_macro = 3'd4;
        end
        else begin
            first_macro = 3'd5;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || (bist_mode && bist_start)) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
            fail_macro_q <= 3'd0;
            fail_addr_q <= 8'h00;
        end
        else begin
            if (miss_last_q) begin
                done_q <= 1'b1;
            end
            if (|miss_q && !fail_q) begin
                fail_q <= 1'b1;
                fail_macro_q <= first_macro;
                fail_addr_q <= miss_addr_q;
            end
        end
    end

    assign bist_done = done_q;
    assign bist_fail = fail_q;
    assign bist_macro = fail_macro_q;
    assign bist_addr = fail_addr_q;

endmodule
