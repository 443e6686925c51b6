// Frames built in the bench, with their expected beats

localparam logic [127:0] BUILT_MARKER = 128'h59f26b7a34d0e188624f9d0b5e17a5c3;
localparam int BUILT_RECORDS = 30;
localparam logic [63:0] BUILT_DEFAULT = 64'h0123456789ABCDEF;
localparam int WINDOW_RECORDS = 60;
localparam int WINDOW_GAP_CYCLES = 3000;
localparam int TYPE_BOOLEAN = 1;
localparam int TYPE_LONG = 3;
localparam int TYPE_STRING = 6;
localparam int TYPE_BYTES = 7;
localparam int REUSE_RECORDS = 2040;
localparam int REUSE_SLOTS = 64;
localparam int REUSE_OPEN_RECORDS = 40;
localparam int REUSE_SHORT_BLOCKS = 65600;
localparam int REUSE_TAIL_BLOCKS = 16;
localparam logic [63:0] REUSE_NULL_MASK = 64'h8000_0F00_0000_00F0;

typedef byte unsigned byte_queue_t [$];

int built_in;
int built_exp;
int built_sequence;

function automatic void built_begin();
  built_in = 0;
  built_exp = 0;
  built_sequence = 0;
endfunction

function automatic void built_end();
  in_beats[built_in] = '1;
  exp_beats[built_exp] = '1;
endfunction

// Zigzag varint with pad redundant continuation bytes after its shortest form
function automatic void push_varint(ref byte_queue_t bytes, input longint value, input int pad);
  longint unsigned number;

  number = value < 0 ? ((-value) << 1) - 1 : value << 1;
  while (number >= 64'h80) begin
    bytes.push_back(byte'(number[6:0]) | 8'h80);
    number = number >> 7;
  end
  if (pad == 0) begin
    bytes.push_back(byte'(number));
  end else begin
    bytes.push_back(byte'(number) | 8'h80);
    repeat (pad - 1)
      bytes.push_back(8'h80);
    bytes.push_back(8'h00);
  end
endfunction

// One frame on one tid, 32 bytes a beat
function automatic void push_frame(input byte_queue_t bytes, input logic [2:0] id, input logic configuration);
  logic [311:0] beat;
  int count;

  for (int start = 0; start < bytes.size(); start += 32) begin
    count = bytes.size() - start < 32 ? bytes.size() - start : 32;
    beat = '0;
    for (int i = 0; i < count; i++)
      beat[8*i +: 8] = bytes[start + i];
    beat[287:256] = 32'((64'd1 << count) - 1);
    beat[290:288] = id;
    beat[291] = start + 32 >= bytes.size();
    beat[292] = configuration && start == 0;
    in_beats[built_in] = beat;
    built_in++;
  end
endfunction

// Expected beats of one block, its slots packed eight to a beat in rows of the given width
function automatic void push_rows(input logic [63:0] values [$], input logic nulls [$], input int slots);
  logic [639:0] beat;
  int total;

  total = values.size();
  for (int first = 0; first == 0 || first < total; first += 8) begin
    beat = '0;
    for (int j = 0; j < 8 && first + j < total; j++) begin
      beat[64*j +: 64] = nulls[first + j] ? 64'd0 : values[first + j];
      beat[512 + 8*j +: 8] = 8'hFF;
      beat[608 + j] = (first + j) % slots == 0;
      beat[616 + j] = nulls[first + j];
    end
    beat[591:576] = 16'(built_sequence);
    beat[607:592] = 16'(first / slots);
    beat[632] = first + 8 >= total;
    exp_beats[built_exp] = beat;
    built_exp++;
  end
  built_sequence++;
endfunction

// Loading frame for one schema slot; an active one also sets the marker
function automatic void push_load(input logic [1:0] slot, input logic [31:0] words [$], input int slots,
                                  input logic [63:0] defaults [$], input logic [63:0] null_mask, input logic active);
  byte_queue_t bytes;
  logic [255:0] header;

  header = '0;
  header[1:0] = slot;
  header[14:8] = 7'(words.size());
  header[22:16] = 7'(slots);
  header[24] = 1'b1;
  header[25] = active;
  header[26] = active;
  header[127:64] = null_mask;
  header[255:128] = BUILT_MARKER;
  for (int i = 0; i < 32; i++)
    bytes.push_back(header[8*i +: 8]);
  for (int i = 0; i < 64; i++)
    for (int k = 0; k < 4; k++)
      bytes.push_back(i < words.size() ? words[i][8*k +: 8] : 8'h00);
  for (int i = 0; i < 64; i++)
    for (int k = 0; k < 8; k++)
      bytes.push_back(i < defaults.size() ? defaults[i][8*k +: 8] : 8'h00);
  push_frame(bytes, 3'd0, 1'b1);
endfunction

function automatic void push_schema(input logic [1:0] slot, input logic [31:0] words [$], input int slots,
                                    input logic [63:0] defaults [$], input logic [63:0] null_mask);
  push_load(slot, words, slots, defaults, null_mask, 1'b1);
endfunction

// Block frame of the given records with a short header, 32 bytes a beat
function automatic void push_block(input byte_queue_t records, input int count, input logic [2:0] id);
  byte_queue_t block;

  push_varint(block, count, 0);
  push_varint(block, records.size(), 0);
  foreach (records[i])
    block.push_back(records[i]);
  for (int k = 0; k < 16; k++)
    block.push_back(BUILT_MARKER[8*k +: 8]);
  push_frame(block, id, 1'b0);
endfunction

function automatic logic [31:0] program_word(input int writer, input logic nullable, input logic null_index,
                                             input int slot, input int reader);
  return {17'd0, 3'(reader), 6'(slot), 1'b0, null_index, nullable, 3'(writer)};
endfunction

// String and bytes lengths written with 1 to 10 varint bytes, plain and behind a union
// branch, with a long between them. The value of each slot carries the data offset, which
// moves with every length byte.
task automatic build_lengths();
  logic [31:0] words [$];
  logic [63:0] defaults [$];
  byte_queue_t records;
  byte_queue_t block;
  logic [63:0] values [$];
  logic nulls [$];
  int header_length;
  int length;
  longint number;

  built_begin();
  words = '{program_word(TYPE_LONG, 1'b0, 1'b0, 1, TYPE_LONG), program_word(TYPE_STRING, 1'b0, 1'b0, 0, TYPE_STRING),
              program_word(TYPE_BYTES, 1'b1, 1'b0, 2, TYPE_BYTES)};
  defaults = '{64'd0, 64'd0, 64'd0, BUILT_DEFAULT};
  push_schema(2'd0, words, 4, defaults, 64'd0);

  // Record bytes first, with offsets relative to the records. Rows are in reader order:
  // string, long, bytes, default.
  for (int record = 0; record < BUILT_RECORDS; record++) begin
    number = longint'(record * 37) - 500;
    push_varint(records, number, 0);

    length = (record * 7) % 23;
    push_varint(records, length, record % 10);
    values.push_back({32'(length), 32'(records.size())});
    nulls.push_back(1'b0);
    repeat (length)
      records.push_back(byte'(8'h61 + length));
    values.push_back(64'(number));
    nulls.push_back(1'b0);

    if (record % 4 == 3) begin
      records.push_back(8'h00);
      values.push_back(64'd0);
      nulls.push_back(1'b1);
    end else begin
      records.push_back(8'h02);
      length = (record * 5) % 13;
      push_varint(records, length, (record + 3) % 10);
      values.push_back({32'(length), 32'(records.size())});
      nulls.push_back(1'b0);
      repeat (length)
        records.push_back(byte'(8'h41 + length));
    end

    values.push_back(BUILT_DEFAULT);
    nulls.push_back(1'b0);
  end

  push_varint(block, BUILT_RECORDS, 0);
  push_varint(block, records.size(), 0);
  header_length = block.size();
  foreach (records[i])
    block.push_back(records[i]);
  for (int k = 0; k < 16; k++)
    block.push_back(BUILT_MARKER[8*k +: 8]);
  push_frame(block, 3'd1, 1'b0);

  // Offsets count from the first byte of the frame
  foreach (values[i])
    if ((i % 4 == 0 || i % 4 == 2) && !nulls[i])
      values[i][31:0] += 32'(header_length);
  push_rows(values, nulls, 4);
  built_end();
  index_case("lengths", 1'b0);
endtask

// Two blocks of records whose short strings all start at one place in the 32-byte window,
// byte 2 in the first block and byte 3 in the second, sent to idle lanes one after the
// other. A string that ends within the window resolves like any other field wherever it
// starts, so the two blocks must take the same time to within an eighth.
function automatic void push_window_block(input int place, input int records_count);
  byte_queue_t records;
  byte_queue_t block;
  logic [63:0] values [$];
  logic nulls [$];
  int header_length;
  int length;
  int first;
  longint number;

  for (int record = 0; record < records_count; record++) begin
    number = longint'((record * 13) % 120) - 60;
    push_varint(records, number, 0);
    values.push_back(64'(number));
    nulls.push_back(1'b0);
    // After the 3-byte block header, the first string's length sets the place of every
    // later one, since the later records are 32 bytes long
    length = record == 0 ? (place + 26) % 32 : 30;
    push_varint(records, length, 0);
    values.push_back({32'(length), 32'(records.size())});
    nulls.push_back(1'b0);
    repeat (length)
      records.push_back(byte'(8'h30 + record % 10));
  end

  push_varint(block, records_count, 0);
  push_varint(block, records.size(), 0);
  header_length = block.size();
  foreach (records[i])
    block.push_back(records[i]);
  for (int k = 0; k < 16; k++)
    block.push_back(BUILT_MARKER[8*k +: 8]);
  first = built_in;
  push_frame(block, 3'd2, 1'b0);
  in_beats[first][311:296] = 16'(WINDOW_GAP_CYCLES);

  foreach (values[i])
    if (i % 2 == 1)
      values[i][31:0] += 32'(header_length);
  push_rows(values, nulls, 2);
endfunction

task automatic build_window();
  logic [31:0] words [$];
  logic [63:0] defaults [$];

  built_begin();
  words = '{program_word(TYPE_LONG, 1'b0, 1'b0, 0, TYPE_LONG), program_word(TYPE_STRING, 1'b0, 1'b0, 1, TYPE_STRING)};
  defaults = '{64'd0, 64'd0};
  push_schema(2'd1, words, 2, defaults, 64'd0);
  push_window_block(2, WINDOW_RECORDS);
  push_window_block(3, WINDOW_RECORDS);
  built_end();
  index_case("window", 1'b0);
endtask

task automatic check_window_times();
  int unsigned took [2];

  for (int block = 0; block < 2; block++)
    took[block] = closed_at[block] - opened_at[block];
  $display("window: strings at byte 2 took %0d cycles, at byte 3 %0d", took[0], took[1]);
  if (8 * took[0] > 9 * took[1] || 8 * took[1] > 9 * took[0])
    fail($sformatf("strings at byte 2 of the window took %0d cycles, at byte 3 %0d", took[0], took[1]));
endtask

// Sequence numbers taken again while their first blocks are in flight. Block 0 has 2040 rows
// of 64 slots (16,320 beats), which its lane sends at one slot a cycle at most. Block 1 stays
// open on tid 7 while the short blocks (C = 0) pass on tids 0 to 6, so that block 65536 takes
// number 0 while block 0 is still being sent and block 65537 takes number 1 before block 1 has
// ended. Neither may show a beat before the tlast beat of the earlier block with its number,
// and the streams must keep moving, since block 1 ends only after all the short blocks.
task automatic build_reuse();
  logic [31:0] words [$];
  logic [63:0] defaults [$];
  byte_queue_t records;
  byte_queue_t control;
  byte_queue_t short_block;
  logic [63:0] values [$];
  logic nulls [$];
  logic [63:0] no_values [$];
  logic no_nulls [$];
  logic [311:0] open_end;
  byte unsigned value;
  int reuse_beat;

  built_begin();
  words = '{program_word(TYPE_BOOLEAN, 1'b0, 1'b0, 0, TYPE_BOOLEAN)};
  for (int slot = 0; slot < REUSE_SLOTS; slot++)
    defaults.push_back({32'(slot), 32'hD0C4_0000 + 32'(slot * 977)});
  push_load(2'd0, words, REUSE_SLOTS, defaults, REUSE_NULL_MASK, 1'b1);
  push_load(2'd1, words, 1, defaults, 64'd0, 1'b0);

  // Block 0 on slot 0
  for (int record = 0; record < REUSE_RECORDS; record++) begin
    value = byte'(record * 37 + 11);
    records.push_back(value);
    values.push_back(64'(value[0]));
    nulls.push_back(1'b0);
    for (int slot = 1; slot < REUSE_SLOTS; slot++) begin
      values.push_back(defaults[slot]);
      nulls.push_back(REUSE_NULL_MASK[slot]);
    end
  end
  push_block(records, REUSE_RECORDS, 3'd0);
  push_rows(values, nulls, REUSE_SLOTS);

  // Slot 1 made active by a header alone
  for (int i = 0; i < 32; i++)
    control.push_back(i == 3 ? 8'h02 : i == 0 ? 8'h01 : 8'h00);
  push_frame(control, 3'd0, 1'b1);

  // Block 1 on slot 1, its last beat held back
  records.delete();
  values.delete();
  nulls.delete();
  for (int record = 0; record < REUSE_OPEN_RECORDS; record++) begin
    value = byte'(record * 53 + 6);
    records.push_back(value);
    values.push_back(64'(value[0]));
    nulls.push_back(1'b0);
  end
  push_block(records, REUSE_OPEN_RECORDS, 3'd7);
  built_in--;
  open_end = in_beats[built_in];
  push_rows(values, nulls, 1);

  short_block = '{8'h00, 8'h00};
  for (int k = 0; k < 16; k++)
    short_block.push_back(BUILT_MARKER[8*k +: 8]);
  for (int number = 0; number < REUSE_SHORT_BLOCKS + REUSE_TAIL_BLOCKS; number++) begin
    if (number == REUSE_SHORT_BLOCKS) begin
      in_beats[built_in] = open_end;
      built_in++;
    end
    if (built_sequence == SEQUENCES)
      reuse_beat = built_in;
    push_frame(short_block, 3'(number % 7), 1'b0);
    push_rows(no_values, no_nulls, 1);
  end
  built_end();
  index_case("reuse", 1'b1);
  watch_beat = reuse_beat;
endtask

// Block 65536 must have been offered while block 0 was still being sent, or the case tested nothing
function automatic void check_reuse_times();
  $display("reuse: block 0 out by cycle %0d; block %0d offered at cycle %0d, taken at %0d, out at %0d", closed_at[0],
           SEQUENCES, watch_offered, opened_at[SEQUENCES], closed_at[SEQUENCES]);
  $display("reuse: block 1 out by cycle %0d; block %0d taken at cycle %0d, out at %0d", closed_at[1], SEQUENCES + 1,
           opened_at[SEQUENCES + 1], closed_at[SEQUENCES + 1]);
  if (watch_offered == 0 || watch_offered >= closed_at[0])
    fail($sformatf("case reuse: block %0d was offered at cycle %0d, when block 0 was out (cycle %0d)", SEQUENCES,
                   watch_offered, closed_at[0]));
endfunction
