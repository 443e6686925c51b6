#!/usr/bin/env python3
"""Scan chain order for the netlist benches, from a chain list and the netlist."""

import argparse
import re
import sys

UNITS = ["u_bank0", "u_bank1", "u_program", "u_default", "u_row0", "u_row1"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
BYPASS = re.compile(r"^(.*?)(u_[a-z0-9]+)\.bypass_q\[(\d+)\]")


def plain(name):
    """Instance name as the netlist spells it, without the database's escapes."""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").strip()


def read_chains(path, first=0):
    """Entries of each chain in shift order: an instance, or a lane instance and its chain."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) not in (2, 3) or not fields[0].isdigit() or not all(f.isdigit() for f in fields[2:]):
                sys.exit(f"{path}:{number}: expected 'CHAIN INSTANCE [LANE_CHAIN]', got '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append(fields[1:])
    if not chains:
        sys.exit(f"{path}: no chain entries")
    if sorted(chains) != list(range(first, first + len(chains))):
        sys.exit(f"{path}: chains {sorted(chains)} are not numbered from {first} without gaps")
    return chains


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for line in text.splitlines():
            head = re.match(r"\s*module\s+([\w$]+)", line)
            if head:
                module = head.group(1)
                cells.setdefault(module, {})
                continue
            found = INSTANCE.match(line)
            if found and module and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[module][plain(found.group(2))] = found.group(1)
    return cells


def kind_of(cell):
    base = cell.replace("_delayed", "")
    if re.match(r"SDF[HL]x\d_ASAP7", base):
        return "scan"
    if re.match(r"DLL|DHL", base):
        return "latch"
    return None


def add_flops(chain, entries, module, cells, lane_chains, scope, stages):
    """Append the flops of one chain to stages as (scope, instance, inverts)."""
    for entry in entries:
        name = plain(entry[0])
        cell = cells[module].get(name)
        if cell is None:
            sys.exit(f"chain {chain}: {scope}{name} is not an instance of {module}")
        if len(entry) == 2:
            if cell not in cells or lane_chains is None:
                sys.exit(f"chain {chain}: {scope}{name} needs the netlist and chain list of {cell}")
            if int(entry[1]) not in lane_chains:
                sys.exit(f"chain {chain}: {cell} has no chain {entry[1]}")
            add_flops(chain, lane_chains[int(entry[1])], cell, cells, None, f"{scope}{name}.", stages)
            continue
        kind = kind_of(cell)
        if kind == "scan":
            stages.append((scope, name, True))
        elif kind != "latch":
            sys.exit(f"chain {chain}: {scope}{name} is a {cell}, not a scan flop or lockup latch")


def reference(prefix, scope, name):
    """Hierarchical reference to an instance whose flattened name holds dots."""
    return f"{prefix}.{scope}\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", help="chain list of the module under test")
    parser.add_argument("--lane-chains", help="chain list of rdec_lane")
    parser.add_argument("--lanes", type=int, default=0,
                        help="without --chains, lanes u_lane0 up whose chains take 4 scan bits each")
    parser.add_argument("--netlist", required=True, nargs="+", help="netlist files")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--prefix", default="dut", help="hierarchical name of the module under test")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.lanes and not args.lane_chains:
        sys.exit("--lanes needs --lane-chains")
    if bool(args.chains) == bool(args.lanes):
        sys.exit("give either --chains or --lanes")

    cells = read_cells(args.netlist)
    if args.top not in cells:
        sys.exit(f"module {args.top} not found in {' '.join(args.netlist)}")
    lane_chains = read_chains(args.lane_chains) if args.lane_chains else None

    # Without a list of the module's own, lane k's chain j is scan bit 4k+j
    if args.chains:
        chains = read_chains(args.chains)
    else:
        chains = {}
        for lane in range(args.lanes):
            for chain in lane_chains:
                chains[4 * lane + chain] = [[f"u_lane{lane}", str(chain)]]

    stages = []
    first = []
    lengths = []
    for chain in range(len(chains)):
        first.append(len(stages))
        add_flops(chain, chains[chain], args.top, cells, lane_chains, "", stages)
        lengths.append(len(stages) - first[-1])
        if lengths[-1] == 0:
            sys.exit(f"chain {chain} holds no scan flop")

    names = [scope + name for scope, name, _ in stages]
    if len(set(names)) != len(names):
        sys.exit("a flop stands twice in the chains")
    flops = len(stages)

    # Wrapper bypass registers, one group a macro
    macros = []
    bypass = {}
    for index, (scope, name, _) in enumerate(stages):
        found = BYPASS.match(name)
        if found and found.group(2) in UNITS:
            key = (scope, found.group(1), found.group(2))
            if key not in bypass:
                macros.append(key)
                bypass[key] = {}
            bypass[key][int(found.group(3))] = index
    if not macros:
        sys.exit("no macro bypass register on the chains")
    macros.sort(key=lambda key: (key[0], key[1], UNITS.index(key[2])))

    sources = " and ".join(path for path in (args.lane_chains, args.chains) if path)
    lines = [f"// Scan chains of {args.top} from {sources}, written by flow/check/scan_chains.py", ""]
    lines.append(f"localparam int CHAINS = {len(lengths)};")
    lines.append(f"localparam int FLOPS = {flops};")
    lines.append(f"localparam int MACROS = {len(macros)};")
    for function, values in (("chain_length", lengths), ("chain_first", first)):
        lines.append(f"function automatic int {function}(input int chain);")
        lines.append("  case (chain)")
        for chain, value in enumerate(values):
            lines.append(f"    {chain}: return {value};")
        lines.append("    default: return 0;")
        lines.append("  endcase")
        lines.append("endfunction")
    # In pieces of 64 bits, since Icarus cannot read a very long literal
    inverts = "".join("1" if invert else "0" for _, _, invert in reversed(stages))
    pieces = [inverts[max(0, end - 64):end] for end in range(len(inverts), 0, -64)][::-1]
    lines.append("localparam logic [FLOPS-1:0] FLOP_INVERTS = {")
    lines.append(",\n".join(f"  {len(piece)}'b{piece}" for piece in pieces))
    lines.append("};")
    lines.append("")

    # Tasks, not continuous assignments, so that the pins cost nothing between samples
    for pin, function in (("D", "flop_d"), ("CLK", "flop_clk"), ("QN", "flop_out")):
        lines.append(f"task automatic {function}(output logic [FLOPS-1:0] value);")
        for index, (scope, name, _) in enumerate(stages):
            lines.append(f"  value[{index}] = {reference(args.prefix, scope, name)}.{pin};")
        lines.append("endtask")
        lines.append("")

    lines.append("function automatic string flop_name(input int index);")
    lines.append("  case (index)")
    for index, name in enumerate(names):
        lines.append(f'    {index}: return "{name}";')
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("// Bypass register flop of each macro bit, -1 where the bit is not on a chain")
    lines.append("function automatic int bypass_flop(input int macro, input int bit_index);")
    lines.append("  case (macro)")
    for number, key in enumerate(macros):
        lines.append(f"    {number}: case (bit_index)")
        for bit_index in sorted(bypass[key]):
            lines.append(f"        {bit_index}: return {bypass[key][bit_index]};")
        lines.append("        default: return -1;")
        lines.append("      endcase")
    lines.append("    default: return -1;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("function automatic string macro_name(input int macro);")
    lines.append("  case (macro)")
    for number, key in enumerate(macros):
        lines.append(f'    {number}: return "{"".join(key)}";')
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("// Functional inputs at each macro's pins")
    lines.append("task automatic macro_pins(input int macro, output logic [63:0] wdata, output logic [7:0] addr,")
    lines.append("                          output logic ce, output logic we);")
    lines.append("  case (macro)")
    for number, key in enumerate(macros):
        macro = reference(args.prefix, key[0], key[1] + key[2] + ".u_macro")
        lines.append(f"    {number}: begin")
        lines.append(f"      wdata = 64'({macro}.wd_in);")
        lines.append(f"      addr = {macro}.addr_in;")
        lines.append(f"      ce = {macro}.ce_in;")
        lines.append(f"      we = {macro}.we_in;")
        lines.append("    end")
    lines.append("    default: begin")
    lines.append("      wdata = 'x;")
    lines.append("      addr = 'x;")
    lines.append("      ce = 1'bx;")
    lines.append("      we = 1'bx;")
    lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = ", ".join(f"chain {chain} {length}" for chain, length in enumerate(lengths))
    print(f"{args.out}: {flops} flops ({summary}), bypass registers of {len(macros)} macros")


if __name__ == "__main__":
    main()
