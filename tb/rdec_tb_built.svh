// Frames built in the bench, with their expected beats

localparam logic [127:0] BUILT_MARKER = 128'h59f26b7a34d0e188624f9d0b5e17a5c3;
localparam int BUILT_RECORDS = 30;
localparam logic [63:0] BUILT_DEFAULT = 64'h0123456789ABCDEF;
localparam int WINDOW_RECORDS = 60;
localparam int WINDOW_GAP_CYCLES = 3000;
localparam int TYPE_LONG = 3;
localparam int TYPE_STRING = 6;
localparam int TYPE_BYTES = 7;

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

// Loading frame for one schema slot, made active, with the marker
function automatic void push_schema(input logic [1:0] slot, input logic [31:0] words [$], input int slots,
                                    input logic [63:0] defaults [$], input logic [63:0] null_mask);
  byte_queue_t bytes;
  logic [255:0] header;

  header = '0;
  header[1:0] = slot;
  header[14:8] = 7'(words.size());
  header[22:16] = 7'(slots);
  header[24] = 1'b1;
  header[25] = 1'b1;
  header[26] = 1'b1;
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
  index_case("lengths");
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
  index_case("window");
endtask

task automatic check_window_times();
  int unsigned took [2];

  for (int block = 0; block < 2; block++)
    took[block] = closed_at[block] - opened_at[block];
  $display("window: strings at byte 2 took %0d cycles, at byte 3 %0d", took[0], took[1]);
  if (8 * took[0] > 9 * took[1] || 8 * took[1] > 9 * took[0])
    fail($sformatf("strings at byte 2 of the window took %0d cycles, at byte 3 %0d", took[0], took[1]));
endtask
