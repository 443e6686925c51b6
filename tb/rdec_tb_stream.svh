// Stream cases, input driver and output checker

typedef enum {CHECK_OFF, CHECK_PREFIX, CHECK_FULL} check_mode_e;

localparam int IN_DEPTH = 131072;
localparam int EXP_DEPTH = 131072;
localparam int SEQUENCES = 65536;
localparam int BLOCKS = 2 * SEQUENCES;
localparam int STALL_LIMIT = 20000;

// Case files
logic [311:0] in_beats [IN_DEPTH];
logic [639:0] exp_beats [EXP_DEPTH];
string        case_name;
int           in_count;
int           in_cycles;
int           block_frames;
int           partial_ends;
int           exp_count;
int           exp_left;
int           exp_first [BLOCKS];
int           exp_next [BLOCKS];
int           exp_stop [BLOCKS];
int           exp_blocks [$];

// Checker and driver state
check_mode_e  check_mode = CHECK_OFF;
logic         stream_exempt = 1'b0;
logic         bist_quiet = 1'b0;
logic         driver_stop = 1'b0;
logic         driver_busy = 1'b0;
int           driver_beat = 0;
int           gap_percent = 0;
int           gap_max = 1;
int           stall_percent = 0;
int           stall_max = 1;
int           long_stall_percent = 0;
int           long_stall_cycles = 1;
int           stall_left = 0;
logic         output_hold = 1'b0;
int unsigned  last_progress = 0;

// Input measurements
logic         frame_open [8] = '{default: 1'b0};
logic         frame_block [8] = '{default: 1'b0};
int           block_frames_seen = 0;
longint       block_bytes = 0;
longint       window_bytes = 0;
int           window_beats = 0;
logic         window_on = 1'b0;
int unsigned  window_start = 0;
int unsigned  window_end = 0;
int unsigned  first_accept = 0;
int unsigned  last_accept = 0;
logic         any_accept = 1'b0;

// Blocks are counted from reset in the order in which they take their numbers, so block k
// carries sequence number k % SEQUENCES. A number that comes back belongs to the oldest block
// with that number whose tlast beat is not out yet.
int           next_block = 0;
int           frame_block_number [8];
logic         block_ended [BLOCKS];
int           output_round [SEQUENCES] = '{default: 0};
int           watch_beat = -1;
int unsigned  watch_offered = 0;

// Block timing: first input beat accepted and tlast beat out
int unsigned  opened_at [BLOCKS];
int unsigned  closed_at [BLOCKS];

function automatic void fail(input string text);
  $display("BENCH FAIL %s: %s (cycle %0d)", test_name, text, cycle);
  failures++;
  $finish;
endfunction

function automatic logic file_exists(input string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

// Load a case
task automatic load_case(input string name);
  string in_file;
  string exp_file;

  in_file = {"tests/cases/", name, "/in.hex"};
  exp_file = {"tests/cases/", name, "/exp.hex"};
  if (!file_exists(in_file) || !file_exists(exp_file))
    fail($sformatf("case %s has no in.hex or exp.hex", name));
  $readmemh(in_file, in_beats);
  $readmemh(exp_file, exp_beats);
  index_case(name, 1'b0);
endtask

// Count the input frames and find each block's expected beats. The model's files hold fewer than
// SEQUENCES blocks in rising order of their numbers; frames built in the bench may take a number again.
task automatic index_case(input string name, input logic numbers_return);
  int sequence_number;
  int previous_sequence;
  int exp_block;
  logic open [8];
  logic block [8];
  logic [2:0] id;

  case_name = name;

  in_count = -1;
  in_cycles = 0;
  block_frames = 0;
  partial_ends = 0;
  for (int frame_id = 0; frame_id < 8; frame_id++)
    open[frame_id] = 1'b0;
  for (int i = 0; i < IN_DEPTH; i++) begin
    if (&in_beats[i]) begin
      in_count = i;
      break;
    end
    in_cycles += 1 + int'(in_beats[i][311:296]);
    id = in_beats[i][290:288];
    if (!open[id]) begin
      open[id] = 1'b1;
      block[id] = !in_beats[i][292];
      if (block[id])
        block_frames++;
    end
    if (in_beats[i][291]) begin
      open[id] = 1'b0;
      if (block[id] && !(&in_beats[i][287:256]))
        partial_ends++;
    end
  end
  if (in_count < 0)
    fail($sformatf("case %s: in.hex has no end line within %0d beats", name, IN_DEPTH));

  for (int i = 0; i < BLOCKS; i++) begin
    exp_first[i] = 0;
    exp_next[i] = 0;
    exp_stop[i] = 0;
  end
  exp_blocks.delete();
  watch_beat = -1;
  watch_offered = 0;
  exp_count = -1;
  previous_sequence = -1;
  exp_block = -1;
  for (int i = 0; i < EXP_DEPTH; i++) begin
    if (&exp_beats[i]) begin
      exp_count = i;
      break;
    end
    sequence_number = int'(exp_beats[i][591:576]);
    if (sequence_number != previous_sequence) begin
      if (!numbers_return && sequence_number < previous_sequence)
        fail($sformatf("case %s: exp.hex has sequence %0d after %0d", name, sequence_number, previous_sequence));
      if (numbers_return)
        exp_block += 1 + ((sequence_number - exp_block - 1) % SEQUENCES + SEQUENCES) % SEQUENCES;
      else
        exp_block = sequence_number;
      if (exp_block >= BLOCKS)
        fail($sformatf("case %s: more than %0d blocks", name, BLOCKS));
      exp_first[exp_block] = i;
      exp_next[exp_block] = i;
      exp_blocks.push_back(exp_block);
      previous_sequence = sequence_number;
    end
    exp_stop[exp_block] = i + 1;
  end
  if (exp_count < 0)
    fail($sformatf("case %s: exp.hex has no end line within %0d beats", name, EXP_DEPTH));
  exp_left = exp_count;
  if (name == "post" && (exp_stop[0] == 0 || !exp_beats[exp_stop[0] - 1][629]))
    fail("case post: its first block does not end with flag 5 (invalid schema slot)");
  $display("case %s: %0d input beats, %0d block frames (%0d ending in a partial beat), %0d output beats in %0d blocks",
           name, in_count, block_frames, partial_ends, exp_count, exp_blocks.size());
endtask

// Frames open at a reset are lost, and numbering starts again from 0
function automatic void clear_frames();
  for (int id = 0; id < 8; id++)
    frame_open[id] = 1'b0;
  next_block = 0;
  for (int number = 0; number < SEQUENCES; number++)
    output_round[number] = 0;
endfunction

function automatic int random_below(input int limit);
  return limit <= 1 ? 0 : int'($urandom_range(limit - 1));
endfunction

// A non-blocking assignment outside an always block takes effect at once in Verilator, so the
// bench changes clocked inputs a tenth of a period after the edge instead
task automatic after_edge();
  @(posedge clk);
  #(period_ns / 10.0);
endtask

// Input driver
task automatic drive_case(input logic present_now);
  logic [311:0] beat;
  int idle;

  driver_busy = 1'b1;
  if (!present_now)
    after_edge();
  for (int i = 0; i < in_count && !driver_stop; i++) begin
    beat = in_beats[i];
    idle = int'(beat[311:296]);
    if (gap_percent > 0 && random_below(100) < gap_percent)
      idle += 1 + random_below(gap_max);
    if (present_now && i == 0)
      idle = 0;
    if (idle > 0) begin
      s_axis_tvalid = 1'b0;
      for (int idle_cycle = 0; idle_cycle < idle && !driver_stop; idle_cycle++)
        @(posedge clk);
      #(period_ns / 10.0);
    end
    if (driver_stop)
      break;

    s_axis_tdata = beat[255:0];
    s_axis_tkeep = beat[287:256];
    s_axis_tid = beat[290:288];
    s_axis_tlast = beat[291];
    s_axis_tuser = beat[292];
    s_axis_tvalid = 1'b1;
    driver_beat = i;
    if (i == watch_beat)
      watch_offered = cycle;
    do
      @(posedge clk);
    while (!s_axis_tready && !driver_stop);
    #(period_ns / 10.0);
  end
  s_axis_tvalid = 1'b0;
  driver_busy = 1'b0;
endtask

task automatic start_stream(input logic present_now, input check_mode_e mode);
  check_mode = mode;
  stream_exempt = 1'b0;
  driver_stop = 1'b0;
  last_progress = cycle;
  fork
    drive_case(present_now);
  join_none
endtask

function automatic void report_missing();
  int missing_block;
  int missing_beat;

  missing_block = -1;
  missing_beat = -1;
  foreach (exp_blocks[i]) begin
    if (exp_next[exp_blocks[i]] < exp_stop[exp_blocks[i]]) begin
      missing_block = exp_blocks[i];
      missing_beat = exp_next[missing_block] - exp_first[missing_block];
      break;
    end
  end
  fail($sformatf("case %s: no progress for %0d cycles, %0d of %0d input beats accepted, %0d output beats missing (first: block %0d, seq %0d, beat %0d)",
                 case_name, STALL_LIMIT, driver_busy ? driver_beat : in_count, in_count, exp_left,
                 missing_block, missing_block % SEQUENCES, missing_beat));
endfunction

// Wait until the case has gone in and every expected beat has come out
task automatic finish_stream();
  while (driver_busy || exp_left > 0) begin
    @(posedge clk);
    if (cycle - last_progress > STALL_LIMIT)
      report_missing();
  end
  repeat (64) @(posedge clk);
endtask

// Output ready, with random stalls where a run asks for them. Long stalls let the merge fill
// up with complete beats.
always @(posedge clk) begin
  if (output_hold) begin
    m_axis_tready <= 1'b0;
  end else if (stall_left > 0) begin
    m_axis_tready <= 1'b0;
    stall_left <= stall_left - 1;
  end else if (long_stall_percent > 0 && random_below(100) < long_stall_percent) begin
    m_axis_tready <= 1'b0;
    stall_left <= long_stall_cycles;
  end else if (stall_percent > 0 && random_below(100) < stall_percent) begin
    m_axis_tready <= 1'b0;
    stall_left <= random_below(stall_max);
  end else begin
    m_axis_tready <= 1'b1;
  end
end

// Ports idle in reset and in BIST mode
always @(posedge clk) begin
  if (monitors_on && !rst_n && (s_axis_tready || m_axis_tvalid))
    fail($sformatf("s_axis_tready %b m_axis_tvalid %b in reset", s_axis_tready, m_axis_tvalid));
  if (bist_quiet && (s_axis_tready || m_axis_tvalid))
    fail($sformatf("s_axis_tready %b m_axis_tvalid %b in BIST mode", s_axis_tready, m_axis_tvalid));
end

// Handshake rules on both streams
logic         input_waiting;
logic         output_waiting;
logic [292:0] input_held;
logic [632:0] output_held;

always @(posedge clk) begin
  if (!monitors_on || !rst_n || stream_exempt) begin
    input_waiting <= 1'b0;
    output_waiting <= 1'b0;
  end else begin
    if (input_waiting && !s_axis_tvalid)
      fail("s_axis_tvalid fell before s_axis_tready");
    else if (input_waiting && {s_axis_tuser, s_axis_tlast, s_axis_tid, s_axis_tkeep, s_axis_tdata} != input_held)
      fail("s_axis beat changed before s_axis_tready");
    if (output_waiting && !m_axis_tvalid)
      fail("m_axis_tvalid fell before m_axis_tready");
    else if (output_waiting && {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} != output_held)
      fail($sformatf("m_axis beat of seq %0d changed before m_axis_tready", output_held[591:576]));
    input_waiting <= s_axis_tvalid && !s_axis_tready;
    output_waiting <= m_axis_tvalid && !m_axis_tready;
  end
  input_held <= {s_axis_tuser, s_axis_tlast, s_axis_tid, s_axis_tkeep, s_axis_tdata};
  output_held <= {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
end

// Input monitor and throughput window
always @(posedge clk) begin
  if (s_axis_tvalid && s_axis_tready)
    input_accepted();
end

function automatic void input_accepted();
  int bytes;
  logic [2:0] id;

  id = s_axis_tid;
  bytes = s_axis_tlast ? $countones(s_axis_tkeep) : 32;
  last_progress = cycle;
  if (!any_accept)
    first_accept = cycle;
  any_accept = 1'b1;
  last_accept = cycle;

  // A configuration frame that opens beside another frame is dropped, and numbered like a block
  if (!frame_open[id]) begin
    frame_block_number[id] = -1;
    if (!s_axis_tuser || frame_open.or()) begin
      if (next_block >= BLOCKS)
        fail($sformatf("more than %0d numbered frames since reset", BLOCKS));
      frame_block_number[id] = next_block;
      opened_at[next_block] = cycle;
      block_ended[next_block] = 1'b0;
      next_block++;
    end
    frame_open[id] = 1'b1;
    frame_block[id] = !s_axis_tuser;
    if (frame_block[id]) begin
      block_frames_seen++;
      if (block_frames_seen == WINDOW_FIRST_FRAME) begin
        window_on = 1'b1;
        window_start = cycle;
      end
      if (block_frames_seen == block_frames && window_on) begin
        window_on = 1'b0;
        window_end = cycle;
      end
    end
  end
  if (frame_block[id]) begin
    block_bytes += bytes;
    if (window_on) begin
      window_bytes += bytes;
      window_beats++;
    end
  end
  if (s_axis_tlast) begin
    frame_open[id] = 1'b0;
    if (frame_block_number[id] >= 0)
      block_ended[frame_block_number[id]] = 1'b1;
  end
endfunction

// Output checker
always @(posedge clk) begin
  if (m_axis_tvalid && m_axis_tready && check_mode != CHECK_OFF)
    check_output_beat();
end

// Differences between the output beat and an expected one, empty where they agree
function automatic string beat_differences(input logic [639:0] expected);
  logic [63:0] got_slot;
  logic [63:0] expected_slot;
  logic [63:0] keep;
  string problems [$];
  string text;

  keep = expected[575:512];
  for (int slot = 0; slot < 8; slot++) begin
    got_slot = m_axis_tdata[64*slot +: 64];
    expected_slot = expected[64*slot +: 64];
    for (int i = 0; i < 8; i++) begin
      if (!keep[8*slot + i]) begin
        got_slot[8*i +: 8] = 8'h00;
        expected_slot[8*i +: 8] = 8'h00;
      end
    end
    if (got_slot != expected_slot)
      problems.push_back($sformatf("tdata slot %0d %016h, expected %016h", slot, got_slot, expected_slot));
  end
  if (m_axis_tkeep != keep)
    problems.push_back($sformatf("tkeep %016h, expected %016h", m_axis_tkeep, keep));
  if (m_axis_tlast != expected[632])
    problems.push_back($sformatf("tlast %b, expected %b", m_axis_tlast, expected[632]));
  if (m_axis_tuser[31:16] != expected[607:592])
    problems.push_back($sformatf("record index %0d, expected %0d", m_axis_tuser[31:16], expected[607:592]));
  if (m_axis_tuser[39:32] != expected[615:608])
    problems.push_back($sformatf("row start %08b, expected %08b", m_axis_tuser[39:32], expected[615:608]));
  if (m_axis_tuser[47:40] != expected[623:616])
    problems.push_back($sformatf("null %08b, expected %08b", m_axis_tuser[47:40], expected[623:616]));
  if (m_axis_tuser[55:48] != expected[631:624])
    problems.push_back($sformatf("error flags %08b, expected %08b", m_axis_tuser[55:48], expected[631:624]));

  text = "";
  foreach (problems[i])
    text = {text, i == 0 ? "" : "; ", problems[i]};
  return text;
endfunction

// A beat under sequence n belongs to the oldest block n whose tlast beat is not out. A block's
// output can start only once its frame has ended, since its end word starts the parse, and a
// later block n may not show before the earlier one's tlast beat.
function automatic void check_output_beat();
  int sequence_number;
  int block;
  int later;
  int beat;
  int left;
  string place;
  string problems;

  sequence_number = int'(m_axis_tuser[15:0]);
  block = sequence_number + SEQUENCES * output_round[sequence_number];
  later = block + SEQUENCES;
  last_progress = cycle;
  if (block >= next_block) begin
    fail($sformatf("case %s: beat of seq %0d (tlast %b, record %0d, flags %02h), but no block %0d has opened",
                   case_name, sequence_number, m_axis_tlast, m_axis_tuser[31:16], m_axis_tuser[55:48], block));
    return;
  end
  if (!block_ended[block]) begin
    fail($sformatf("case %s: beat of seq %0d (tlast %b, record %0d, flags %02h) while the frame of block %0d is still open%s",
                   case_name, sequence_number, m_axis_tlast, m_axis_tuser[31:16], m_axis_tuser[55:48], block,
                   later < next_block ? $sformatf(", and block %0d has taken the same number", later) : ""));
    return;
  end
  if (exp_stop[block] == 0 || exp_next[block] == exp_stop[block]) begin
    fail($sformatf("case %s: unexpected beat of seq %0d (block %0d, tlast %b, record %0d, flags %02h)", case_name,
                   sequence_number, block, m_axis_tlast, m_axis_tuser[31:16], m_axis_tuser[55:48]));
    return;
  end
  beat = exp_next[block] - exp_first[block];
  place = $sformatf("case %s seq %0d beat %0d", case_name, sequence_number, beat);
  if (block >= SEQUENCES)
    place = $sformatf("%s (block %0d)", place, block);

  problems = beat_differences(exp_beats[exp_next[block]]);
  if (problems != "") begin
    left = exp_stop[block] - exp_next[block];
    if (later < next_block && exp_next[later] < exp_stop[later] && beat_differences(exp_beats[exp_next[later]]) == "")
      fail($sformatf("case %s: beat %0d of block %0d came out under seq %0d while block %0d, which has that number too, has %0d of its %0d beats left",
                     case_name, exp_next[later] - exp_first[later], later, sequence_number, block, left,
                     exp_stop[block] - exp_first[block]));
    else if (later < next_block)
      fail($sformatf("%s: %s; block %0d has taken the same number", place, problems, later));
    else
      fail({place, ": ", problems});
    return;
  end
  if (m_axis_tlast) begin
    closed_at[block] = cycle;
    output_round[sequence_number]++;
  end
  exp_next[block]++;
  exp_left--;
endfunction
