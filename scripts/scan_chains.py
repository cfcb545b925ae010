#!/usr/bin/env python3
"""Traces every scan chain of a flat layout netlist and writes their lengths."""
import argparse
import re
import sys

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)"
)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_models(paths):
    """Pin directions of every module in the model files."""
    directions = {}
    header = re.compile(r"\bmodule\s+(\S+?)\s*[(;]")
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);")
    for path in paths:
        with open(path, errors="replace") as handle:
            text = COMMENT.sub(" ", handle.read())
        for body in text.split("endmodule"):
            found = header.search(body)
            if not found:
                continue
            pins = directions.setdefault(found.group(1), {})
            for kind, names in declaration.findall(body[found.end():]):
                for name in names.split(","):
                    name = name.strip().split("=")[0].strip()
                    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                        pins[name] = kind
    return directions


class Netlist:
    def __init__(self, path, top):
        with open(path, errors="replace") as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []
        self.module = None
        self.parse(top)

    # token stream
    def peek(self):
        if self.position >= len(self.stream):
            return ("end", "")
        return self.stream[self.position]

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("netlist ends inside a statement")
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}' but found '{token[1]}' near token {self.position}")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    # expressions
    def parse_range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expand(self, name, bits):
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [f"constant {value}"]
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection near token {self.position}")
        name = self.take()
        if self.peek()[1] == "[":
            high, low = self.parse_range()
            if high == low:
                return [f"{name}[{high}]"]
            return self.expand(name, (high, low))
        if name in self.ranges:
            return self.expand(name, self.ranges[name])
        return [name]

    # statements
    def parse(self, top):
        modules = 0
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected 'module' but found '{word}'")
            name = self.take()
            modules += 1
            if top is not None and name != top:
                while self.take() != "endmodule":
                    pass
                continue
            if self.module is not None:
                raise NetlistError("more than one module in the netlist, give --top")
            self.module = name
            self.skip_statement()
            self.parse_body()
        if self.module is None:
            raise NetlistError(f"module {top} not found among {modules}")

    def parse_body(self):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if bits:
                        self.ranges[name] = bits
                    if word != "wire":
                        for net in self.expand(name, bits) if bits else [name]:
                            self.ports[net] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                self.assigns += zip(left, right)
            else:
                instance = self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"parameters on instance {instance} are not expected in a layout netlist")
                self.cells[instance] = word
                pins = self.pins[instance] = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")


def classify(directions):
    inputs = {pin for pin, kind in directions.items() if kind == "input"}
    outputs = {pin for pin, kind in directions.items() if kind == "output"}
    if "SCD" in inputs and "Q" in outputs:
        return "flop"
    if "D" in inputs and ("GATE" in inputs or "GATE_N" in inputs) and "Q" in outputs and "CLK" not in inputs:
        return "latch"
    if inputs == {"A"} and outputs == {"X"}:
        return "buffer"
    if inputs == {"A"} and outputs == {"Y"}:
        return "inverter"
    return "other"


def trace(netlist, models):
    missing = sorted({cell for cell in netlist.cells.values() if cell not in models})
    if missing:
        raise NetlistError("no model for cells: " + " ".join(missing[:10]))

    # drivers of every net
    drivers = {}
    for net, kind in netlist.ports.items():
        if kind != "output":
            drivers.setdefault(net, []).append(("port", net, None))
    for left, right in netlist.assigns:
        drivers.setdefault(left, []).append(("assign", right, None))
    for instance, pins in netlist.pins.items():
        directions = models[netlist.cells[instance]]
        for pin, bits in pins.items():
            if directions.get(pin) != "input":
                for net in bits:
                    drivers.setdefault(net, []).append(("cell", instance, pin))

    scan_ins = sorted(int(BIT.match(net).group(2)) for net in netlist.ports if net.startswith("scan_in["))
    scan_outs = sorted(int(BIT.match(net).group(2)) for net in netlist.ports if net.startswith("scan_out["))
    if not scan_outs or scan_ins != scan_outs:
        raise NetlistError(f"scan_in bits {scan_ins} do not match scan_out bits {scan_outs}")

    kinds = {cell: classify(pins) for cell, pins in models.items()}
    flops = [instance for instance, cell in netlist.cells.items() if kinds[cell] == "flop"]
    # Each chain is followed back from its scan_out through buffers,
    # inverters, lockup latches and scan data pins to its own scan_in.
    chain_of = {}
    chains = []
    errors = []
    for index in scan_outs:
        net = f"scan_out[{index}]"
        order = []
        latches = 0
        inverted = False
        seen = set()
        failure = None
        while True:
            if net in seen:
                failure = f"loops at net {net}"
                break
            seen.add(net)
            sources = drivers.get(net, [])
            if net.startswith("constant "):
                failure = f"ends on a tie to {net.split()[1]}"
                break
            if len(sources) != 1:
                failure = f"net {net} has {len(sources)} drivers"
                break
            source, name, pin = sources[0]
            if source == "port":
                if net != f"scan_in[{index}]":
                    failure = f"reaches input port {net}"
                break
            if source == "assign":
                net = name
                continue
            kind = kinds[netlist.cells[name]]
            if kind in ("flop", "latch") and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
            elif kind == "inverter":
                inverted = not inverted
            elif kind != "buffer":
                failure = f"net {net} is driven by {netlist.cells[name]} {name} pin {pin}"
                break
            if kind == "flop":
                order.append(name)
                if name in chain_of:
                    failure = f"shares flop {name} with chain {chain_of[name]}"
                    break
                chain_of[name] = index
                next_pin = "SCD"
            elif kind == "latch":
                latches += 1
                next_pin = "D"
            else:
                next_pin = "A"
            bits = netlist.pins[name].get(next_pin, [])
            if len(bits) != 1:
                failure = f"{name} has no single net on pin {next_pin}"
                break
            net = bits[0]
        if not failure and not order:
            failure = "holds no flop"
        if failure:
            errors.append(f"chain {index}: {failure} after {len(order)} flops back from scan_out[{index}]")
        order.reverse()
        chains.append((index, order, latches, inverted))

    loose = [flop for flop in flops if flop not in chain_of]
    if loose:
        errors.append(f"{len(loose)} of {len(flops)} scan flops are on no chain, for example {' '.join(loose[:5])}")
    return chains, len(flops), errors


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("--top", help="module to read when the netlist holds several")
    parser.add_argument("--spread", type=float, required=True,
                        help="largest allowed distance of a chain length from the mean, as a fraction")
    parser.add_argument("--lengths", help="file for one line per chain: index, flops, latches, inverted (0 or 1)")
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="the kit's Verilog models, read for pin directions")
    arguments = parser.parse_args()

    try:
        models = read_models(arguments.models)
        netlist = Netlist(arguments.netlist, arguments.top)
        chains, total, errors = trace(netlist, models)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: cannot read {arguments.netlist}: {error}")
        return 1

    for index, order, latches, inverted in chains:
        ends = f"first {order[0]}, last {order[-1]}" if order else "empty"
        print(f"chain {index}: {len(order)} flops, {latches} lockup latches{', inverted' if inverted else ''}, {ends}")
    print(f"{sum(len(order) for _, order, _, _ in chains)} of {total} scan flops on {len(chains)} chains")
    lengths = [len(order) for _, order, _, _ in chains]
    mean = sum(lengths) / len(lengths)
    if mean > 0:
        spread = max(max(lengths) - mean, mean - min(lengths)) / mean
        print(f"balance: {min(lengths)} to {max(lengths)} flops, within {100 * spread:.2f}% of their mean, "
              f"limit {100 * arguments.spread:g}%")
        if spread > arguments.spread:
            errors.append(f"chain lengths spread {100 * spread:.2f}% from their mean")
    for error in errors:
        print(f"error: {error}")
    if errors:
        return 1

    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for index, order, latches, inverted in chains:
                handle.write(f"{index} {len(order)} {latches} {int(inverted)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
