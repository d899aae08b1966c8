#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_wrapper.py  Registered wrapper of mvbf_slice for one mode
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TOP = "mvbf_slice"
WRAPPER = "mvbf_slice_wrap"
FLOP = "DFFHQNx1_ASAP7_75t_R"
DRIVER = "BUFx2_ASAP7_75t_R"
CLOCKS = ("core_clk", "cfg_clk")

# Register-port interface and its reset run on cfg_clk outside shift
CFG_PORTS = {"cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "cfg_rst_n"}

# In func the head of scan chain 7 is a register-port flop
CFG_BITS_FUNC = {"scan_in[7]"}

HELD = {
    "func":  {"scan_en": 0, "test_mode": 0},
    "shift": {"scan_en": 1, "test_mode": 1},
}

HEADER = re.compile(r"\bmodule\s+%s\s*\((.*?)\);" % TOP, re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")


def read_ports(netlist):
    """Ports of the top module in header order: (name, direction, msb, lsb)."""
    with open(netlist) as handle:
        text = handle.read(2_000_000)
    header = HEADER.search(text)
    if not header:
        raise ValueError(f"{netlist}: no module {TOP}")
    order = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for line in text[header.end():].splitlines():
        if re.match(r"^\s*(wire|reg|assign|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", line):
            break
        match = DECLARATION.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            declared[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    missing = [name for name in order if name not in declared]
    if missing:
        raise ValueError(f"{netlist}: no declaration of {' '.join(missing)}")
    ports = []
    for name in order:
        direction, msb, lsb = declared[name]
        if direction == "inout":
            raise ValueError(f"{netlist}: inout port {name} is not supported")
        ports.append((name, direction, msb, lsb))
    return ports


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def instance_name(prefix, bit):
    return prefix + "_" + re.sub(r"\W", "_", bit).rstrip("_")


def port_clock(mode, name, bit):
    if mode == "shift":
        return "core_clk"
    if name in CFG_PORTS or bit in CFG_BITS_FUNC:
        return "cfg_clk"
    return "core_clk"


def read_port_nets(spef):
    """Header lines, name map, total capacitance (fF) of each port's net by
    its *P entry, and the lines of each port's net."""
    header, names, caps, nets = [], {}, {}, {}
    scale = None
    section = "header"
    lines = []
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
                lines = [line]
            elif section == "header":
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                header.append(line)
            elif section == "map" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "net":
                lines.append(line)
                if line.startswith("*END"):
                    ports = [entry.split() for entry in lines if entry.startswith("*P ")]
                    for _, port, direction, *_ in ports:
                        port = port.replace("\\", "")
                        if direction == "O" and len(ports) > 1:
                            raise ValueError(f"{spef}: output {port} shares its net with another port")
                        caps[port] = float(lines[0].split()[2])
                        nets[port] = (direction, lines)
                    section = "between"
    if scale is None:
        raise ValueError(f"{spef}: no *C_UNIT")
    return header, names, {port: cap * scale for port, cap in caps.items()}, nets


def port_node(port, direction):
    """The wrapper's pin that takes the place of the slice's port node, and
    its *CONN line: the capture pin of an output, the driver pin of a data
    input, and for a clock the wrapper's own clock port."""
    if port in CLOCKS:
        return port, f"*P {port} I"
    if direction == "O":
        pin = instance_name("capture", port) + ":D"
        return pin, f"*I {pin} I *D {FLOP}"
    pin = instance_name("drive", port) + ":Y"
    return pin, f"*I {pin} O *D {DRIVER}"


def top_net(port, direction, lines, names):
    """One port net of the slice as a net of the wrapper, with the
    wrapper's pin in place of the port node."""
    net_id = lines[0].split()[1]
    end_pin, end_conn = port_node(port, direction)
    pins = {}
    for line in lines:
        if line.startswith("*I "):
            instance, pin = line.split()[1].rsplit(":", 1)
            # A flat instance name keeps its dividers escaped below u_slice
            name = re.sub(r"(?<!\\)/", r"\\/", names.get(instance, instance))
            pins[line.split()[1]] = f"u_slice/{name}:{pin}"

    def node(name):
        if name.replace("\\", "") == port:
            return end_pin
        if name in pins:
            return pins[name]
        if name.startswith(net_id + ":"):
            return port + name[len(net_id):]
        return None

    # Coupling capacitors are grounded on this net's side, as the timer
    # does by default (factor 1) when it reads the block's SPEF.
    caps, resistors = {}, []
    section = None
    for line in lines[1:]:
        fields = line.split()
        if line.startswith("*"):
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            ends = [node(name) for name in fields[1:-1]]
            if not any(ends):
                raise ValueError(f"port net {port}: capacitor {fields[0]} off the net")
            for end in ends:
                if end:
                    caps[end] = caps.get(end, 0.0) + float(fields[-1])
        elif section == "*RES" and len(fields) == 4:
            ends = [node(name) for name in fields[1:3]]
            if not all(ends):
                raise ValueError(f"port net {port}: resistor {fields[0]} off the net")
            resistors.append((*ends, fields[3]))
    if end_pin not in caps and not any(end_pin in resistor for resistor in resistors):
        raise ValueError(f"port net {port}: no port node")

    text = [f"*D_NET {port} {lines[0].split()[2]}", "*CONN", end_conn]
    text += [f"*I {pins[line.split()[1]]} {' '.join(line.split()[2:])}" for line in lines if line.startswith("*I ")]
    text += ["*CAP"]
    text += [f"{number} {end} {cap:.6g}" for number, (end, cap) in enumerate(caps.items(), 1)]
    text += ["*RES"]
    text += [f"{number} {first} {second} {ohms}" for number, (first, second, ohms) in enumerate(resistors, 1)]
    return "\n".join(text + ["*END", ""])


def write_spef(path, header, names, nets, nets_table, caps):
    """Every port net of the slice as a net of the wrapper, and a table of
    their extracted wire capacitance (fF), which the flat run checks."""
    text = [line.replace(f'*DESIGN "{TOP}"', f'*DESIGN "{WRAPPER}"') for line in header]
    rows = []
    for port, (direction, lines) in nets.items():
        text.append(top_net(port, direction, lines, names) + "\n")
        rows.append(f"{port}\t{'clock' if port in CLOCKS else direction}\t{caps[port]:.4f}")
    Path(path).write_text("".join(text))
    Path(nets_table).write_text("net\tkind\twire_ff\n" + "\n".join(rows) + "\n")
    return {kind: sum(1 for row in rows if row.split("\t")[1] == kind) for kind in ("clock", "I", "O")}


def write(ports, mode, verilog, table, caps):
    wires, cells, rows = [], [], []
    connections = []
    for name, direction, msb, lsb in ports:
        connections.append(f"    .{name}({name})")
        if name in CLOCKS:
            continue
        width = "" if msb is None else f"[{msb}:{lsb}] "
        wires.append(f"  wire {width}{name};")
        for bit in bits(name, msb, lsb):
            clock = port_clock(mode, name, bit)
            held = HELD[mode].get(name, "-")
            wire = f"{caps[bit]:.4f}" if bit in caps else "-"
            if direction == "input":
                cell = instance_name("launch", bit)
                driver = instance_name("drive", bit)
                data = instance_name("launch", bit) + "_q"
                wires.append(f"  wire {data};")
                cells.append(f"  {FLOP} {cell} (.CLK({clock}_regs), .QN({data}));")
                cells.append(f"  {DRIVER} {driver} (.A({data}), .Y({bit}));")
            else:
                cell = instance_name("capture", bit)
                driver = "-"
                cells.append(f"  {FLOP} {cell} (.CLK({clock}_regs), .D({bit}));")
            rows.append(f"{bit}\t{direction}\t{clock}\t{cell}\t{driver}\t{held}\t{wire}")

    text = [f"// Generated by tests/cases/timing_model/make_wrapper.py, mode {mode}",
            f"module {WRAPPER} (core_clk, cfg_clk, core_clk_regs, cfg_clk_regs);",
            "  input core_clk;",
            "  input cfg_clk;",
            "  input core_clk_regs;",
            "  input cfg_clk_regs;",
            *wires,
            "",
            *cells,
            "",
            f"  {TOP} u_slice (",
            ",\n".join(connections),
            "  );",
            "endmodule",
            ""]
    Path(verilog).write_text("\n".join(text))
    Path(table).write_text("port\tdirection\tclock\tflop\tdriver\theld\twire_ff\n" + "\n".join(rows) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", choices=sorted(HELD), required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--wrapper-spef", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    try:
        ports = read_ports(args.netlist)
        header, spef_names, caps, nets = read_port_nets(args.spef)
        written = write_spef(args.wrapper_spef, header, spef_names, nets, args.nets, caps)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"make_wrapper: {error}", file=sys.stderr)
        return 1
    names = {name for name, _, _, _ in ports}
    for clock in CLOCKS:
        if clock not in names:
            print(f"make_wrapper: {args.netlist}: no clock port {clock}", file=sys.stderr)
            return 1
    count = write(ports, args.mode, args.verilog, args.ports, caps)
    unextracted = sorted(bit for name, _, msb, lsb in ports
                         for bit in (bits(name, msb, lsb) if name not in CLOCKS else [name]) if bit not in caps)
    print(f"make_wrapper: {args.mode}: {count} port bits registered, "
          f"{count - len([bit for bit in unextracted if bit not in CLOCKS])} with a port net in the SPEF; "
          f"wrapper nets: {written['clock']} clock, {written['I']} input, {written['O']} output")
    if unextracted:
        print(f"make_wrapper: no port net in the SPEF for {' '.join(unextracted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
