// Lane and macro number of a macro model from its instance path, -1 where none is found

function automatic int find_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
        if (text.substr(i, i + part.len() - 1) == part)
            return i;
    end
    return -1;
endfunction

function automatic int lane_of_path(input string path);
    int place;
    place = find_text(path, "u_lane");
    if (place < 0 || place + 6 >= path.len() || path[place + 6] < "0" || path[place + 6] > "7")
        return -1;
    return path[place + 6] - "0";
endfunction

// Macros are numbered as in BIST_STATUS
function automatic int macro_of_path(input string path);
    if (find_text(path, "u_bank0") >= 0)
        return 0;
    if (find_text(path, "u_bank1") >= 0)
        return 1;
    if (find_text(path, "u_program") >= 0)
        return 2;
    if (find_text(path, "u_default") >= 0)
        return 3;
    if (find_text(path, "u_row0") >= 0)
        return 4;
    if (find_text(path, "u_row1") >= 0)
        return 5;
    return -1;
endfunction
