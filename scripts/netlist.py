import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    """Flat gate-level netlist: instances with their pins, and the loads of every net."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for match in ASSIGN.finditer(text):
            self.aliases.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))


def clock_roots(path):
    """Names of the two root OR cells of the clock mux, as the netlist spells them."""
    roots = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(sg13g2_or\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        name = match.group(2)
        if "u_clock_mux" not in name:
            continue
        for root in ("core", "port"):
            if f"u_{root}_root" in name:
                roots.setdefault(root, []).append(name)
    for root in ("core", "port"):
        if len(roots.get(root, [])) != 1:
            raise RuntimeError(f"expected one OR cell of u_clock_mux.u_{root}_root, found {roots.get(root, [])}")
    return {root: names[0] for root, names in roots.items()}


def write_root_probes(path, roots):
    """Assignments of lclk_core_root and lclk_port_root to the root cells' outputs."""
    lines = []
    for root, name in roots.items():
        reference = f"{name} " if name.startswith("\\") else name
        lines.append(f"assign lclk_{root}_root = dut.{reference}.X;")
    Path(path).write_text("\n".join(lines) + "\n")


def is_scan_register(cell):
    return re.fullmatch(r"sg13g2_sdf\w+", cell) is not None


def scan_successors(netlist, net, end, depth=64):
    """Scan inputs and the chain end reached from a net through buffers and inverters.

    Timing repair can string a dozen or more buffers and inverters on a shift
    path (13 on one in the first routed layout), so the search goes deep."""
    found = []
    if net == end or end in netlist.aliases.get(net, []):
        found.append((None, False))
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cells[name]
        if is_scan_register(cell) and pin == "SCD":
            found.append((name, False))
        elif depth > 0 and pin == "A" and re.fullmatch(r"sg13g2_(buf|dlygate|inv)\w*", cell):
            output = "Y" if cell.startswith("sg13g2_inv") else "X"
            after = netlist.pins[name].get(output)
            if after:
                for register, inverts in scan_successors(netlist, after, end, depth - 1):
                    found.append((register, inverts ^ (output == "Y")))
    return found


def trace_chain(netlist, chain):
    """Registers from scan_in[chain] to scan_out[chain], and whether the path inverts."""
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    registers = []
    inverted = False
    visited = set()
    while True:
        steps = scan_successors(netlist, net, end)
        where = f"after {registers[-1]}" if registers else "at the scan input"
        if len(steps) != 1:
            return registers, inverted, f"{len(steps)} scan loads on net {net} {where}"
        register, inverts = steps[0]
        inverted ^= inverts
        if register is None:
            return registers, inverted, None
        if register in visited:
            return registers, inverted, f"loop at {register}"
        visited.add(register)
        registers.append(register)
        net = netlist.pins[register].get("Q")
        if net is None:
            return registers, inverted, f"{register} has no Q connection"
