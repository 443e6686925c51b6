// Ports of rdec_top for the netlist benches, with the input stream idle. The scan bench
// declares scan_in and scan_out as wide as its chains.

localparam int LANES = 8;

logic                   clk = 1'b0;
logic                   rst_n = 1'b0;
wire                    s_axis_tready;
wire                    m_axis_tvalid;
wire  [511:0]           m_axis_tdata;
wire  [63:0]            m_axis_tkeep;
wire                    m_axis_tlast;
wire  [55:0]            m_axis_tuser;
logic                   tck = 1'b0;
logic                   tms = 1'b1;
logic                   tdi = 1'b0;
wire                    tdo;
logic                   trst_n = 1'b0;
logic                   scan_en = 1'b0;

rdec_top dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (1'b0),
  .s_axis_tready (s_axis_tready),
  .s_axis_tdata  (256'd0),
  .s_axis_tkeep  (32'd0),
  .s_axis_tlast  (1'b0),
  .s_axis_tid    (3'd0),
  .s_axis_tuser  (1'b0),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (1'b1),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tkeep  (m_axis_tkeep),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tuser  (m_axis_tuser),
  .tck           (tck),
  .tms           (tms),
  .tdi           (tdi),
  .tdo           (tdo),
  .trst_n        (trst_n),
  .scan_en       (scan_en),
`ifdef RDEC_TOP_SCAN
  .scan_in       (scan_in),
  .scan_out      (scan_out)
`else
  .scan_in       ('0),
  .scan_out      ()
`endif
);
