// Stuck-at-0 cells of the BIST fault runs, shared by the bench and the fault macro models

localparam int MACRO_BANK0 = 0;
localparam int MACRO_BANK1 = 1;
localparam int MACRO_PROGRAM = 2;
localparam int MACRO_DEFAULT = 3;
localparam int MACRO_ROW0 = 4;
localparam int MACRO_ROW1 = 5;

// Plan 1 puts one cell in each lane, in macro lane % 6. Plan 2 starts from macro (lane + 4) % 6;
// lanes 1 and 5 get a second cell at the same address in a lower macro, which must be the
// one reported, and lanes 3 and 7 a second cell in bank 0 at a higher address.
function automatic int fault_count(input int plan, input int lane);
  if (plan == 1)
    return 1;
  if (plan == 2)
    return lane % 2 == 1 ? 2 : 1;
  return 0;
endfunction

function automatic void fault_at(input int plan, input int lane, input int index, output int macro,
                                 output int address, output int bit_index);
  if (plan == 1) begin
    macro = lane % 6;
    address = (37 * lane + 5) % 256;
    bit_index = 13 * lane + 3;
  end else begin
    macro = (lane + 4) % 6;
    address = (91 * lane + 200) % 256;
    bit_index = 29 * lane + 17;
    if (index == 1 && lane % 4 == 1) begin
      macro = (macro + 3) % 6;
      bit_index = 63 - lane;
    end else if (index == 1) begin
      macro = MACRO_BANK0;
      address = (address + 17) % 256;
      bit_index = lane;
    end
  end
  bit_index = bit_index % (macro == MACRO_PROGRAM ? 32 : 64);
endfunction

function automatic int find_text(input string text, input string part);
  for (int i = 0; i + part.len() <= text.len(); i++) begin
    if (text.substr(i, i + part.len() - 1) == part)
      return i;
  end
  return -1;
endfunction

// Lane of a macro instance from its path, -1 outside a lane
function automatic int lane_of_path(input string path);
  int place;
  place = find_text(path, "u_lane");
  if (place < 0 || place + 6 >= path.len() || path[place + 6] < "0" || path[place + 6] > "7")
    return -1;
  return path[place + 6] - "0";
endfunction
