#!/usr/bin/env python3
"""Sources of one scan shift simulation: cell models, stand-in, testbench include, file list."""
import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
CLOCKS = ("clk", "axil_clk")
RESETS = ("rst_n", "axil_rst_n")
SCAN_CONTROLS = ("scan_en", "scan_mode")
# The kit models switch Q in zero time, so in Icarus a flop behind more clock
# buffers can take its neighbour's new value. Q and Q_N of every flop and
# latch in the copied models get this delay (ns) to avoid that race.
Q_DELAY = "0.1"


def fail(message):
    sys.exit(f"scan prepare: {message}")


def read_chains(path):
    lengths = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            fail(f"{path}:{number}: not a chain line: {line!r}")
        lengths[int(fields[0])] = int(fields[1])
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        fail(f"{path}: chains are not numbered 0 to N-1")
    return [lengths[chain] for chain in range(len(lengths))]


def parse_netlist(path):
    """Modules of a netlist, each with its ports and the masters it instantiates."""
    modules = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+)\s*\(", line)
        if match:
            current = {"ports": [], "masters": {}}
            modules[match.group(1)] = current
            continue
        if current is None:
            continue
        match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", line)
        if match:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            current["ports"].append((match.group(1), match.group(4), width))
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", line)
        if match and match.group(1) not in KEYWORDS:
            master = current["masters"].setdefault(match.group(1), {"count": 0, "connected": False})
            master["count"] += 1
            if not match.group(3).startswith(")"):
                master["connected"] = True
    if not modules:
        fail(f"{path}: no module")
    return modules


def patch_cells(source, target):
    text = pathlib.Path(source).read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", rf"buf #({Q_DELAY}) (\1, \2);", text)
    for cell in ("sg13g2_sdfrbpq_1", "sg13g2_dllrq_1"):
        body = re.search(rf"module {cell} .*?endmodule", text, flags=re.S)
        if body is None or f"#({Q_DELAY})" not in body.group(0):
            fail(f"{source}: no Q delay could be added to {cell}")
    pathlib.Path(target).write_text(text)
    return count, set(re.findall(r"^module\s+(\w+)", text, flags=re.M))


def macro_ports(path, name):
    """Bus ports of a macro from the pin list write_netlist.tcl made."""
    ports = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: not a pin line: {line!r}")
        master, pin, direction = fields
        if master != name:
            continue
        if direction not in ("input", "output"):
            fail(f"{path}: pin {pin} of {name} is {direction}")
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = ports.setdefault(base, {"direction": direction, "high": -1, "bus": index is not None})
        if index is not None:
            entry["high"] = max(entry["high"], index)
    if not ports:
        fail(f"{path}: no pins of {name}")
    return ports


def write_standin(path, name, ports, lengths):
    """A shift register for each of the block's chains, the rest of its outputs low."""
    for needed in ("clk", "scan_in", "scan_out"):
        if needed not in ports:
            fail(f"stand-in {name}: the macro has no {needed} pin")
    if ports["scan_in"]["high"] + 1 != len(lengths) or ports["scan_out"]["high"] + 1 != len(lengths):
        fail(f"stand-in {name}: {len(lengths)} chains in the chain file, "
             f"{ports['scan_in']['high'] + 1} scan_in pins on the macro")
    lines = [f"module {name} ("]
    declarations = []
    for port, entry in sorted(ports.items()):
        width = f"[{entry['high']}:0] " if entry["bus"] else ""
        declarations.append(f"  {entry['direction']} wire {width}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for chain, length in enumerate(lengths):
        lines.append(f"  reg [{max(length, 1) - 1}:0] chain_{chain};")
        if length == 0:
            lines.append(f"  assign scan_out[{chain}] = scan_in[{chain}];")
            continue
        if length == 1:
            lines.append(f"  always @(posedge clk) chain_{chain} <= #({Q_DELAY}) scan_in[{chain}];")
        else:
            lines.append(f"  always @(posedge clk) chain_{chain} <= #({Q_DELAY}) "
                         f"{{chain_{chain}[{length - 2}:0], scan_in[{chain}]}};")
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{length - 1}];")
    for port, entry in sorted(ports.items()):
        if entry["direction"] == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_include(path, module, ports, lengths, margin):
    """Signals and the instance under test, for scan_shift_tb.sv."""
    names = {port: (direction, width) for direction, port, width in ports}
    for needed in ("clk", "scan_in", "scan_out", *SCAN_CONTROLS):
        if needed not in names:
            fail(f"{module} has no port {needed}")
    if names["scan_in"][1] != len(lengths) or names["scan_out"][1] != len(lengths):
        fail(f"{module}: {names['scan_in'][1]} scan ports, {len(lengths)} chains in the chain file")

    lines = [
        f"localparam int CHAINS = {len(lengths)};",
        f"localparam int CYCLES = {max(lengths) + margin};",
        "reg shift_clock;",
        "reg [CHAINS-1:0] pattern;",
        "wire [CHAINS-1:0] observed;",
    ]
    connections = []
    for direction, port, width in ports:
        if port == "scan_in":
            connections.append(".scan_in(pattern)")
        elif port == "scan_out":
            connections.append(".scan_out(observed)")
        elif direction == "output":
            lines.append(f"wire [{width - 1}:0] unused_{port};")
            connections.append(f".{port}(unused_{port})")
        elif port in CLOCKS:
            connections.append(f".{port}(shift_clock)")
        elif port in RESETS or port in SCAN_CONTROLS:
            connections.append(f".{port}({width}'b1)" if width == 1 else f".{port}({{{width}{{1'b1}}}})")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            fail(f"{module}: port {port} is {direction}")
    lines.append(f"{module} dut (\n  " + ",\n  ".join(connections) + "\n);")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="first one holds the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--standin", help="macro name to replace by shift registers")
    parser.add_argument("--standin-pins", help="pin list from write_netlist.tcl")
    parser.add_argument("--standin-chains")
    parser.add_argument("--cells", required=True, help="kit cell model file")
    parser.add_argument("--udp", required=True, help="kit primitive file")
    parser.add_argument("--sram-dir", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = read_chains(args.chains)

    # Netlists and their modules
    modules = {}
    for netlist in args.netlist:
        for name, module in parse_netlist(netlist).items():
            if name in modules:
                fail(f"module {name} is defined twice")
            modules[name] = module
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist[0]}")

    # Cell models, with a delay on the flop and latch outputs
    patched, kit = patch_cells(args.cells, out / "cells.v")
    print(f"kit models: {len(kit)} cells, Q delay {Q_DELAY} ns on {patched} outputs")

    # SRAM models and stand-in
    sources = [str(out / "cells.v"), args.udp]
    behavioural = sorted(pathlib.Path(args.sram_dir).glob("RM_IHPSG13_*_core_behavioral*.v"))
    if not behavioural:
        fail(f"no behavioural SRAM cores in {args.sram_dir}")
    defined = set(modules) | kit
    if args.standin:
        if not (args.standin_pins and args.standin_chains):
            fail("a stand-in needs the macro's pin list and its chain file")
        if args.standin in modules:
            fail(f"{args.standin} is in the netlists and would also get a stand-in")
        standin_lengths = read_chains(args.standin_chains)
        write_standin(out / "standin.v", args.standin, macro_ports(args.standin_pins, args.standin), standin_lengths)
        sources.append(str(out / "standin.v"))
        defined.add(args.standin)
        print(f"stand-in {args.standin}: chains {' '.join(map(str, standin_lengths))}")

    # Every master must have a model; cells without pins get an empty one
    masters = {}
    for module in modules.values():
        for master, use in module["masters"].items():
            entry = masters.setdefault(master, {"count": 0, "connected": False})
            entry["count"] += use["count"]
            entry["connected"] |= use["connected"]
    empty = []
    srams = []
    for master, use in sorted(masters.items()):
        if master in defined:
            continue
        model = pathlib.Path(args.sram_dir) / f"{master}.v"
        if model.exists():
            srams.append(str(model))
        elif not use["connected"]:
            empty.append(master)
        else:
            fail(f"no model for {master} ({use['count']} instances)")
    if empty:
        (out / "empty.v").write_text("".join(f"module {master} ();\nendmodule\n" for master in empty))
        sources.append(str(out / "empty.v"))
    sources += srams + [str(path) for path in behavioural]
    print(f"masters: {len(masters)}, SRAM models: {len(srams)}, empty models: {' '.join(empty) or 'none'}")

    # Testbench include and file list
    write_include(out / "scan_dut.svh", args.top, modules[args.top]["ports"], lengths, args.margin)
    (out / "sources.f").write_text("\n".join(sources + [str(pathlib.Path(n).resolve()) for n in args.netlist]) + "\n")
    (out / "expected.txt").write_text("".join(f"{chain} {length}\n" for chain, length in enumerate(lengths)))
    print(f"{args.top}: {len(lengths)} chains, longest {max(lengths)}, {max(lengths) + args.margin} shift cycles")


if __name__ == "__main__":
    main()
