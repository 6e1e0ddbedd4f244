#!/usr/bin/env python3
# ============================================================================
# scan_chains.py    Scan chain tracer for the gate-level netlist
# ============================================================================

import argparse
import re
import sys

CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_pl", "clk_ring"]

FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df\w+_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")

# Output pins of the kit's cells and the macros' dout buses. A net driven
# by any other pin has no driver here, so its trace fails.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "Z"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- parsing
def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ("symbol", ";") or token == ("name", "endmodule"):
            yield statement
            statement = []
    if any(kind != "space" for kind, _ in statement):
        raise NetlistError("netlist ends inside a statement")


def read_reference(statement, index):
    """One net reference: a name with an optional bit select, or a constant."""
    kind, text = statement[index]
    if kind == "number":
        return "const:" + text, index + 1
    if kind != "name":
        raise NetlistError(f"expected a net, found {text!r}")
    index += 1
    if index + 2 < len(statement) and statement[index] == ("symbol", "[") \
            and statement[index + 1][0] == "number" and statement[index + 2] == ("symbol", "]"):
        text = f"{text}[{statement[index + 1][1]}]"
        index += 3
    return text, index


def read_connection(statement, index):
    """A pin's connection: empty, one reference or a concatenation."""
    if statement[index] == ("symbol", ")"):
        return [], index
    if statement[index] == ("symbol", "{"):
        nets = []
        index += 1
        while True:
            net, index = read_reference(statement, index)
            nets.append(net)
            if statement[index] == ("symbol", "}"):
                return nets, index + 1
            if statement[index] != ("symbol", ","):
                raise NetlistError("bad concatenation")
            index += 1
    net, index = read_reference(statement, index)
    return [net], index


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())

    instances = {}
    aliases = {}
    buses = {}
    top = None
    for statement in split_statements(tokens):
        head = statement[0][1]
        words = " ".join(text for _, text in statement)
        if head == "module":
            if top is not None:
                raise NetlistError("more than one module in the netlist")
            top = statement[1][1]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout", "wire"):
            if len(statement) > 6 and statement[1] == ("symbol", "["):
                high, low = int(statement[2][1]), int(statement[4][1])
                for name in statement[6:-1]:
                    if name[0] == "name":
                        buses[name[1]] = (head, high, low)
            else:
                for name in statement[1:-1]:
                    if name[0] == "name":
                        buses[name[1]] = (head, None, None)
        elif head == "assign":
            target, index = read_reference(statement, 1)
            if statement[index] != ("symbol", "="):
                raise NetlistError(f"unparsed statement: {words[:80]}")
            source, index = read_reference(statement, index + 1)
            aliases[target] = source
        elif statement[0][0] == "name" and len(statement) > 3 and statement[2] == ("symbol", "("):
            cell, name = statement[0][1], statement[1][1]
            pins = {}
            index = 3
            while statement[index] != ("symbol", ")"):
                if statement[index] != ("symbol", "."):
                    raise NetlistError(f"unparsed connection in {name}: {words[:80]}")
                pin = statement[index + 1][1]
                if statement[index + 2] != ("symbol", "("):
                    raise NetlistError(f"unparsed connection in {name}: {words[:80]}")
                nets, index = read_connection(statement, index + 3)
                if statement[index] != ("symbol", ")"):
                    raise NetlistError(f"unparsed connection in {name}: {words[:80]}")
                index += 1
                pins[pin] = nets
                if statement[index] == ("symbol", ","):
                    index += 1
            if statement[index + 1] != ("symbol", ";"):
                raise NetlistError(f"unparsed statement: {words[:80]}")
            instances[name] = (cell, pins)
        else:
            raise NetlistError(f"unparsed statement: {words[:80]}")
    if top is None:
        raise NetlistError("no module in the netlist")
    return top, instances, aliases, buses


# ---------------------------------------------------------------- tracing
class Netlist:
    def __init__(self, path):
        self.top, self.instances, self.aliases, self.buses = parse_netlist(path)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                base = pin.split("[")[0]
                if base in OUTPUT_PINS or base.startswith("dout"):
                    for net in nets:
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (name, pin)
        self.clock_roots = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_input_port(self, net):
        base = net.split("[")[0]
        return self.buses.get(base, ("",))[0] == "input"

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        return self.resolve(nets[0])

    def through_buffers(self, net):
        """The port or flop output behind a net, through buffers only."""
        for _ in range(64):
            net = self.resolve(net)
            if self.is_input_port(net):
                return ("port", net, 0)
            if net not in self.drivers:
                raise NetlistError(f"net {net} has no driver")
            instance, pin = self.drivers[net]
            cell = self.instances[instance][0]
            if FLOP.match(cell) and pin in ("Q", "Q_N"):
                return ("flop", instance, 1 if pin == "Q_N" else 0)
            if not BUFFER.match(cell):
                raise NetlistError(f"net {net} is driven by {instance} ({cell}), not a buffer or flop")
            net = self.pin_net(instance, "A")
            if net is None:
                raise NetlistError(f"buffer {instance} has no input")
        raise NetlistError(f"more than 64 buffers behind net {net}")

    def clock_root(self, net):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        path = []
        for _ in range(128):
            net = self.resolve(net)
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            if self.is_input_port(net):
                root = net
                break
            if net not in self.drivers:
                root = "undriven"
                break
            instance, _ = self.drivers[net]
            cell = self.instances[instance][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(instance, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(instance, "CLK")
            else:
                root = cell
                break
            if net is None:
                root = "open"
                break
        else:
            root = "too deep"
        for step in path:
            self.clock_roots[step] = root
        return root


def trace_chain(netlist, index):
    out_port = f"scan_out[{index}]"
    in_port = f"scan_in[{index}]"
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if netlist.buses.get(port, ("",))[0] != direction:
            raise NetlistError(f"the netlist has no {direction} port {port}")

    # Walk from the output back to the input
    flops = []
    inversions = 0
    kind, what, inverted = netlist.through_buffers(out_port)
    seen = set()
    while kind == "flop":
        if what in seen:
            raise NetlistError(f"chain {index} loops at {what}")
        seen.add(what)
        flops.append(what)
        inversions += inverted
        scd = netlist.pin_net(what, "SCD")
        if scd is None:
            raise NetlistError(f"chain {index}: SCD of {what} is open")
        kind, what, inverted = netlist.through_buffers(scd)
    if what != in_port:
        raise NetlistError(f"chain {index} starts at port {what}, not {in_port}")
    if not flops:
        raise NetlistError(f"chain {index} holds no flop")
    flops.reverse()
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("table", help="written with one line per chain: index, length, inversions")
    arguments = parser.parse_args()

    failures = []
    untraced = 0
    chains = {}
    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"SCAN TRACE FAIL  {error}")
        return 1

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell))
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan, first {plain_flops[0]}")
    for index in range(len(CHAIN_CLOCKS)):
        try:
            flops, inversions = trace_chain(netlist, index)
        except NetlistError as error:
            untraced += 1
            print(f"chain {index}  FAIL  {error}")
            continue
        expected = CHAIN_CLOCKS[index]
        for flop in flops:
            clock = netlist.pin_net(flop, "CLK")
            root = "open" if clock is None else netlist.clock_root(clock)
            if root != expected:
                failures.append(f"chain {index}: {flop} is clocked from {root}, not {expected}")
                break
        chains[index] = (flops, inversions)
        print(f"chain {index}  {expected:9}  {len(flops):6} flops  {inversions} inversions")

    on_chains = {}
    for index, (flops, _) in chains.items():
        for flop in flops:
            if flop in on_chains:
                failures.append(f"{flop} is on chains {on_chains[flop]} and {index}")
            on_chains[flop] = index
    if len(chains) == len(CHAIN_CLOCKS):
        off = sorted(scan_flops - set(on_chains))
        if off:
            failures.append(f"{len(off)} scan flops are on no chain, first {off[0]}")

    with open(arguments.table, "w") as handle:
        for index, (flops, inversions) in sorted(chains.items()):
            handle.write(f"{index} {len(flops)} {inversions}\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures or untraced:
        print(f"SCAN TRACE FAIL  {len(chains)} of {len(CHAIN_CLOCKS)} chains traced, {len(failures)} other faults")
        return 1
    print(f"SCAN TRACE PASS  {len(chains)} chains, {len(on_chains)} of {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
