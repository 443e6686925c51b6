// The bank reader keeps the four bank words from the parser's current word on. Word
// address a sits in window word a mod 4, so the parser indexes the window by the low bits
// of its byte offset. Words head to ready_end - 1 are present, one read is issued a cycle
// while fewer than four words lie ahead, and a head that jumps past the buffered words
// restarts the reads at the head. The unit also owns both bank ports, where landing writes
// take the port before reads.
module rdec_fetch (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              restart,
    input  [1:0]       restart_word,
    input              active,
    input              bank,
    input  [8:0]       head,
    output [255:0]     window,
    output [3:0]       window_end,

    input              write_valid,
    input              write_bank,
    input  [7:0]       write_addr,
    input  [63:0]      write_data,

    output             bank0_ce,
    output             bank0_we,
    output [7:0]       bank0_addr,
    output [63:0]      bank0_wdata,
    input  [63:0]      bank0_rdata,
    output             bank1_ce,
    output             bank1_we,
    output [7:0]       bank1_addr,
    output [63:0]      bank1_wdata,
    input  [63:0]      bank1_rdata
);

    reg  [8:0]   fetch_word_q;
    reg  [8:0]   ready_end_q;
    reg          inflight_q;
    reg          inflight_bank_q;
    reg  [8:0]   inflight_word_q;

    wire         behind;
    wire [8:0]   request_word;
    wire [8:0]   lead;
    wire         bank_taken;
    wire         issue;
    wire         arrive;
    wire [63:0]  read_data;

    // Read issue
    assign behind = ready_end_q < head;
    assign request_word = fetch_word_q < head ? head : fetch_word_q;
    assign lead = request_word - head;
    assign bank_taken = write_valid && write_bank == bank;
    assign issue = active && lead < 9'd4 && !bank_taken;

    // A word read before a jump no longer matches ready_end
    assign arrive = inflight_q && inflight_word_q == ready_end_q && !behind;
    assign read_data = inflight_bank_q ? bank1_rdata : bank0_rdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            inflight_q <= 1'b0;
        end
        else begin
            inflight_q <= issue && !restart;
        end
    end

    always @(posedge clk) begin
        if (restart) begin
            fetch_word_q <= {7'd0, restart_word};
            ready_end_q <= {7'd0, restart_word};
        end
        else begin
            fetch_word_q <= request_word + {8'd0, issue};
            ready_end_q <= behind ? head : ready_end_q + {8'd0, arrive};
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            inflight_word_q <= request_word;
            inflight_bank_q <= bank;
        end
    end

    // Window words
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_word
            wire        word_clk;
            reg  [63:0] word_q;

            rdec_clock_gate u_gate_word (
                .clk       (clk),
                .enable    (arrive && inflight_word_q[1:0] == i),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word_q <= read_data;
            end

            assign window[64*i +: 64] = word_q;
        end
    endgenerate

    assign window_end = ready_end_q[3:0];

    // Bank ports
    assign bank0_ce = (write_valid && !write_bank) || (issue && !bank);
    assign bank0_we = write_valid && !write_bank;
    assign bank0_addr = write_valid && !write_bank ? write_addr : request_word[7:0];
    assign bank0_wdata = write_data;
    assign bank1_ce = (write_valid && write_bank) || (issue && bank);
    assign bank1_we = write_valid && write_bank;
    assign bank1_addr = write_valid && write_bank ? write_addr : request_word[7:0];
    assign bank1_wdata = write_data;

endmodule
