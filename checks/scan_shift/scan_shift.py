#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  --  scan shift simulation through every chain
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
SHIFT_PERIOD_NS = 10
TAIL_CYCLES = 64

HELD_HIGH = {"scan_en", "scan_mode", "rst_n", "ring_rst_n"}
CLOCKS = {"clk", "ring_clk"}


# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------
def read_chains(path):
    """Return {chain: (clock, [flop, ...])} from a chain list."""
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = tcl_words(line)
            if len(fields) < 2:
                continue
            chains[int(fields[0])] = (fields[1], fields[2:])
    return chains


def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "{":
            end = line.index("}", position)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


# -----------------------------------------------------------------------------
# Netlist ports
# -----------------------------------------------------------------------------
def module_ports(netlist, top):
    """Return [(direction, width, name)] of the top module's ports."""
    ports = []
    inside = False
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(top), line) is not None
                continue
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, msb, lsb, name = found.groups()
                width = int(msb) - int(lsb) + 1 if msb is not None else 1
                ports.append((direction, width, name))
            elif re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line) and ports:
                break
    if not ports:
        sys.exit(f"FAIL scan-shift: module {top} has no ports in {netlist}")
    return ports


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit ships RVT models only. The LVT and SLVT cells behave alike, so the
# models are copied under their names. The primitive tables are guarded by
# defines, so the copies do not declare them twice.
def write_cell_models(path):
    files = sorted(name for name in os.listdir(KIT_CELLS) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    text = "".join(open(os.path.join(KIT_CELLS, name)).read() for name in files)
    text += "\nmodule TAPCELL_ASAP7_75t_R;\nendmodule\n"
    with open(path, "w") as models:
        for flavour in ("R", "L", "SL"):
            models.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def write_testbench(path, top, ports, shift_chains):
    cycles = max(length for _, length in shift_chains) + TAIL_CYCLES
    scan_width = next(width for direction, width, name in ports if name == "scan_in")

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    {kind} {vector}{name};")
    lines.append("")

    lines.append(f"    localparam int CHAINS = {len(shift_chains)};")
    lines.append(f"    localparam int CYCLES = {cycles};")
    lines.append("    int unsigned port_bit [CHAINS] = '{" + ", ".join(str(bit) for bit, _ in shift_chains) + "};")
    lines.append("    int unsigned length [CHAINS]   = '{" + ", ".join(str(length) for _, length in shift_chains) + "};")
    lines.append("    bit pattern [CHAINS][CYCLES];")
    lines.append("    int unsigned errors [CHAINS];")
    lines.append("    int unsigned first_error [CHAINS];")
    lines.append("")

    lines.append(f"    {top} dut (")
    lines.append(",\n".join(f"        .{name}({name})" for _, _, name in ports))
    lines.append("    );")
    lines.append("")

    lines.append("    // Clocks")
    for _, _, name in ports:
        if name in CLOCKS:
            lines.append(f"    initial {name} = 1'b0;")
            lines.append(f"    always #{SHIFT_PERIOD_NS / 2} {name} = ~{name};")
    lines.append("")


    lines.append("    // Shift")
    lines.append("    initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in CLOCKS:
            continue
        value = "1'b1" if name in HELD_HIGH else "'0"
        lines.append(f"        {name} = {value};")
    lines.append("        for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("            for (int cycle = 0; cycle < CYCLES; cycle++)")
    lines.append("                pattern[chain][cycle] = $urandom_range(1, 0);")
    lines.append("            errors[chain] = 0;")
    lines.append("            first_error[chain] = 0;")
    lines.append("        end")
    lines.append("")
    lines.append("        // A bit driven at one falling edge reaches scan_out length falling edges later.")
    lines.append("        for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("            @(negedge clk);")
    lines.append("            for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("                int source;")
    lines.append("                logic expected;")
    lines.append("                source = cycle - int'(length[chain]);")
    lines.append("                if (source >= 0) begin")
    lines.append("                    expected = pattern[chain][source] ^ length[chain][0];")
    lines.append("                    if (scan_out[port_bit[chain]] !== expected) begin")
    lines.append("                        if (errors[chain] == 0)")
    lines.append("                            first_error[chain] = source;")
    lines.append("                        errors[chain]++;")
    lines.append("                    end")
    lines.append("                end")
    lines.append("                scan_in[port_bit[chain]] = pattern[chain][cycle];")
    lines.append("            end")
    lines.append("        end")
    lines.append("")
    lines.append("        for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("            if (errors[chain] == 0)")
    lines.append("                $display(\"SCAN chain %0d length %0d: PASS\", port_bit[chain], length[chain]);")
    lines.append("            else")
    lines.append("                $display(\"SCAN chain %0d length %0d: FAIL, %0d of %0d bits wrong, first at bit %0d\",")
    lines.append("                         port_bit[chain], length[chain], errors[chain], CYCLES - length[chain], first_error[chain]);")
    lines.append("        end")
    lines.append("        $display(\"SCAN done\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")

    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return scan_width


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist", help="netlist of the hardened block whose chains pass through")
    parser.add_argument("--block-chains")
    parser.add_argument("--block-instances", type=int, default=0)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        sys.exit("FAIL scan-shift: SIM names no simulator")
    os.makedirs(args.out, exist_ok=True)

    # Chains by scan port bit
    shift_chains = []
    for chain, (clock, flops) in sorted(read_chains(args.chains).items()):
        shift_chains.append((chain, len(flops)))
    if args.block_chains:
        block = read_chains(args.block_chains)
        per_block = len(block)
        for instance in range(args.block_instances):
            for chain, (clock, flops) in sorted(block.items()):
                shift_chains.append((instance * per_block + chain, len(flops)))
        shift_chains.sort()
    if not shift_chains:
        sys.exit(f"FAIL scan-shift: no chain in {args.chains}")

    ports = module_ports(args.netlist, args.top)
    scan_width = write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), args.top, ports, shift_chains)
    listed = {bit for bit, _ in shift_chains}
    unlisted = sorted(set(range(scan_width)) - listed)
    if unlisted:
        print(f"FAIL scan-shift: scan ports without a listed chain: {unlisted}")
        return 1

    write_cell_models(os.path.join(args.out, "cells.v"))
    sources = [os.path.join(args.out, "cells.v")] + args.models + [args.netlist]
    if args.block_netlist:
        sources.append(args.block_netlist)
    sources.append(os.path.join(args.out, "scan_shift_tb.sv"))
    command = simulator + ["-nospecify", "--top", "scan_shift_tb", "--seed", str(args.seed)] + sources

    log_path = os.path.join(args.out, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    report = [line.rstrip() for line in open(log_path) if line.startswith("SCAN ")]

    failed = [line for line in report if "FAIL" in line]
    passed = [line for line in report if line.endswith("PASS")]
    for line in failed:
        print(line)
    lengths = [length for _, length in shift_chains]
    print(f"SCAN {args.top}: {len(passed)} of {len(shift_chains)} chains shift, lengths {min(lengths)} to {max(lengths)}")

    if result.returncode != 0 or "SCAN done" not in report:
        print(f"FAIL scan-shift: the simulation did not finish (exit {result.returncode}), see {log_path}")
        return 1
    if failed or len(passed) != len(shift_chains):
        print(f"FAIL scan-shift: {len(shift_chains) - len(passed)} chains of {args.top} do not shift")
        return 1
    print(f"PASS scan-shift {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
