#!/usr/bin/env python3
"""Counts the enable logic that clock gates forced open in scan capture hide from every observation point."""
import argparse
import os
import re
import sys

from scan_chains import Netlist, NetlistError, read_models

GENERATE = re.compile(r"^g_\w+(\[\d+\])?$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
RTL_MODULE = re.compile(r"\bmodule\s+(\w+)")
RTL_INSTANCE = re.compile(r"\b(fbc_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(")


def rtl_hierarchy(folder):
    """Child instance name to module, for every module of the RTL."""
    children = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".v"):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        for body in text.split("endmodule"):
            found = RTL_MODULE.search(body)
            if found:
                children[found.group(1)] = dict((instance, module) for module, instance in RTL_INSTANCE.findall(body))
    return children


def owner(gate, top, children):
    """The RTL module that instantiates the clock gate wrapper around a gate cell."""
    module = top
    for part in gate.lstrip("\\").split(".")[:-2]:
        if GENERATE.match(part):
            continue
        if part not in children.get(module, {}):
            raise NetlistError(f"{gate}: no instance {part} in module {module}")
        module = children[module][part]
    return module


class Graph:
    def __init__(self, netlist, models):
        missing = sorted({cell for cell in netlist.cells.values() if cell not in models})
        if missing:
            raise NetlistError("no model for cells: " + " ".join(missing[:10]))
        if netlist.assigns:
            raise NetlistError(f"{len(netlist.assigns)} assign statements, expected a netlist of cells only")
        self.netlist = netlist
        self.models = models
        self.kind = {}
        self.driver = {}
        self.sinks = {}
        self.inputs = {}
        self.outputs = {}
        for net, direction in netlist.ports.items():
            if direction == "input":
                self.driver[net] = ("port", net)
            elif direction == "output":
                self.sinks.setdefault(net, []).append(("port", net))
        for instance, cell in netlist.cells.items():
            directions = models[cell]
            self.kind[instance] = self.classify(directions)
            self.inputs[instance] = []
            self.outputs[instance] = []
            for pin, bits in netlist.pins[instance].items():
                if pin not in directions:
                    raise NetlistError(f"{instance}: cell {cell} has no pin {pin}")
                for index, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if net.startswith("constant "):
                        continue
                    if directions[pin] == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {instance}/{name}")
                        self.driver[net] = (instance, name)
                        self.outputs[instance].append((name, net))
                    else:
                        self.sinks.setdefault(net, []).append((instance, name))
                        self.inputs[instance].append((name, net))

    @staticmethod
    def classify(directions):
        inputs = {pin for pin, kind in directions.items() if kind == "input"}
        outputs = {pin for pin, kind in directions.items() if kind != "input"}
        if not outputs:
            return "physical"
        if {"CLK", "GATE", "SCE"} <= inputs and outputs == {"GCLK"}:
            return "gate"
        if any(pin in ("CLK", "GATE", "GATE_N") or pin.endswith("_CLK") for pin in inputs):
            return "sequential"
        return "logic"

    def pin_count(self, instance):
        return len(self.inputs[instance]) + len(self.outputs[instance])

    def enable_source(self, gate):
        """The port behind a gate's SCE through buffers and inverters, or the ports of the logic in front of it."""
        net = dict(self.inputs[gate])["SCE"]
        inverted = False
        passed = set()
        while True:
            if net in passed:
                raise NetlistError(f"{gate}: the repeaters in front of SCE form a loop at {net}")
            passed.add(net)
            source, _ = self.driver.get(net, (None, None))
            if source is None:
                return "undriven", inverted, set()
            if source == "port":
                return "port", inverted, {net}
            cell = self.netlist.cells[source]
            if not (self.kind[source] == "logic" and len(self.inputs[source]) == 1 and REPEATER.match(cell)):
                return "logic", False, self.ports_behind(net)
            inverted ^= cell.startswith("sg13g2_inv")
            net = self.inputs[source][0][1]

    def ports_behind(self, net):
        ports, waiting, seen = set(), [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            source, _ = self.driver.get(net, (None, None))
            if source == "port":
                ports.add(net)
            elif source is not None and self.kind[source] == "logic":
                waiting += [bit for _, bit in self.inputs[source]]
        return ports

    def observable_nets(self, forced):
        """Nets from which some path reaches a port, a register, an SRAM or a gate pin that is not forced open."""
        seen = set()
        waiting = []
        for net, sinks in self.sinks.items():
            for instance, pin in sinks:
                if instance == "port" or (self.kind[instance] in ("sequential", "gate") and (instance, pin) not in forced):
                    waiting.append(net)
                    break
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            source, _ = self.driver.get(net, (None, None))
            if source not in (None, "port") and self.kind[source] == "logic":
                waiting += [bit for _, bit in self.inputs[source] if bit not in seen]
        return seen

    def cones(self, forced):
        """Logic cells in front of the forced GATE pins that no other sink sees, with the gates each one reaches."""
        observable = self.observable_nets(forced)
        hidden = {}
        waiting = [dict(self.inputs[gate])["GATE"] for gate, _ in forced]
        while waiting:
            net = waiting.pop()
            source, _ = self.driver.get(net, (None, None))
            if source in (None, "port") or self.kind[source] != "logic" or source in hidden:
                continue
            if any(bit in observable for _, bit in self.outputs[source]):
                continue
            hidden[source] = 0
            waiting += [bit for _, bit in self.inputs[source]]

        # Each hidden cell is checked again from its outputs: every sink must be a forced GATE pin or a hidden cell.
        order = {gate: index for index, (gate, _) in enumerate(sorted(forced))}
        reached = {}

        def reach(instance):
            if instance in reached:
                return reached[instance]
            reached[instance] = 0
            mask = 0
            for _, net in self.outputs[instance]:
                for sink, pin in self.sinks.get(net, []):
                    if (sink, pin) in forced:
                        mask |= 1 << order[sink]
                    elif sink in hidden:
                        mask |= reach(sink)
                    elif sink == "port" or self.kind[sink] != "physical":
                        raise NetlistError(f"{instance} was counted hidden but drives {sink}/{pin}")
            reached[instance] = mask
            return mask

        sys.setrecursionlimit(max(10000, 4 * len(hidden)))
        gates = sorted(forced)
        for instance in hidden:
            hidden[instance] = [gates[index][0] for index in range(len(gates)) if reach(instance) >> index & 1]
        return hidden, observable

    def witness(self, instance, observable, forced):
        """A shortest path from a cell to a sink outside the forced pins."""
        parent = {instance: None}
        waiting = [instance]
        for current in waiting:
            for _, net in self.outputs[current]:
                for sink, pin in self.sinks.get(net, []):
                    end = None
                    if sink == "port":
                        end = f"port {pin}"
                    elif self.kind[sink] in ("sequential", "gate") and (sink, pin) not in forced:
                        end = f"{sink}/{pin}"
                    elif self.kind[sink] == "logic" and sink not in parent and net in observable:
                        parent[sink] = current
                        waiting.append(sink)
                    if end:
                        steps = [end]
                        while current is not None:
                            steps.append(current)
                            current = parent[current]
                        return steps[::-1]
        return [instance, "(no sink found)"]


def report(graph, hidden, gates, owners, label):
    by_module = {}
    for gate in gates:
        by_module.setdefault(owners[gate], [0, 0, 0])[0] += 1
    shared = [0, 0, 0]
    for instance, reached in hidden.items():
        modules = {owners[gate] for gate in reached}
        row = by_module[modules.pop()] if len(modules) == 1 else shared
        row[1] += 1
        row[2] += graph.pin_count(instance)
    print(f"{label}:")
    print(f"  {'module':28} {'gates':>6} {'cells':>7} {'pins':>7} {'faults':>7}")
    for module in sorted(by_module):
        gates_here, cells, pins = by_module[module]
        print(f"  {module:28} {gates_here:6d} {cells:7d} {pins:7d} {2 * pins:7d}")
    if shared[1]:
        print(f"  {'(reaching several modules)':28} {'':6} {shared[1]:7d} {shared[2]:7d} {2 * shared[2]:7d}")
    pins = sum(graph.pin_count(instance) for instance in hidden)
    print(f"  {'all':28} {len(gates):6d} {len(hidden):7d} {pins:7d} {2 * pins:7d}")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Count the enable logic hidden behind clock gates forced open in capture.")
    parser.add_argument("--top", default="jijiga_fbc")
    parser.add_argument("--test-enable", default="test_mode", help="input port held high through capture")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, read for the module of each gate")
    parser.add_argument("--list", help="file for the hidden cells, one line each: instance, cell, gates reached")
    parser.add_argument("--check", help="list from an earlier run: fail where one of its cells is no longer hidden")
    parser.add_argument("--fail-hidden", action="store_true", help="fail if any cell is hidden")
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="the kit's Verilog models, read for pin directions")
    arguments = parser.parse_args()

    try:
        graph = Graph(Netlist(arguments.netlist, arguments.top), read_models(arguments.models))
        children = rtl_hierarchy(arguments.rtl)
        if arguments.test_enable not in graph.netlist.ports:
            raise NetlistError(f"no port {arguments.test_enable}")
        gates = sorted(instance for instance, kind in graph.kind.items() if kind == "gate")
        owners = {gate: owner(gate, arguments.top, children) for gate in gates}
        direct, through_logic, other = [], [], []
        for gate in gates:
            source, inverted, ports = graph.enable_source(gate)
            if source == "port" and ports == {arguments.test_enable} and not inverted:
                direct.append(gate)
            elif source == "logic" and arguments.test_enable in ports:
                through_logic.append((gate, sorted(ports)))
            else:
                other.append((gate, source, sorted(ports)))

        print(f"{len(gates)} clock gates: {len(direct)} with SCE on {arguments.test_enable} through buffers, "
              f"{len(through_logic)} through logic, {len(other)} from elsewhere")
        for gate, ports in through_logic:
            print(f"  through logic of {', '.join(ports)}: {gate} ({owners[gate]})")
        for gate, source, ports in other:
            print(f"  {source} {', '.join(ports)}: {gate} ({owners[gate]})")

        every = {(gate, "GATE") for gate in direct} | {(gate, "GATE") for gate, _ in through_logic}
        hidden, observable = graph.cones(every)
        pins = report(graph, hidden, direct + [gate for gate, _ in through_logic], owners,
                      f"hidden with every gate whose SCE holds {arguments.test_enable} forced open")
        left = {(gate, "GATE") for gate, _ in through_logic}
        still, _ = graph.cones(left)
        report(graph, still, [gate for gate, _ in through_logic], owners,
               f"hidden once the {len(direct)} direct gates take another test enable")
        regained = [instance for instance in hidden if instance not in still]
        print(f"regained: {len(regained)} cells, {sum(graph.pin_count(instance) for instance in regained)} pins, "
              f"{2 * sum(graph.pin_count(instance) for instance in regained)} fault sites, "
              f"with {2 * len(direct)} on the GATE pins and {len(direct)} on the SCE pins stuck at 1")

        counted = [instance for instance, kind in graph.kind.items() if kind != "physical"]
        macros = [instance for instance in counted if graph.netlist.cells[instance].startswith("RM_")]
        total_pins = sum(graph.pin_count(instance) for instance in counted)
        macro_pins = sum(graph.pin_count(instance) for instance in macros)
        print(f"netlist: {len(counted)} cells without fill and antenna cells ({len(macros)} SRAMs), "
              f"{total_pins} connected pins ({macro_pins} on SRAMs), {2 * total_pins} fault sites")
        print(f"hidden share: {100 * len(hidden) / len(counted):.2f}% of cells, "
              f"{100 * pins / total_pins:.2f}% of fault sites")
        loose = [instance for instance in counted if graph.kind[instance] == "logic"
                 and not any(net in observable for _, net in graph.outputs[instance]) and instance not in hidden]
        if loose:
            print(f"note: {len(loose)} other logic cells reach no observation point, for example {loose[0]}")

        if arguments.list:
            with open(arguments.list, "w") as handle:
                for instance in sorted(hidden):
                    handle.write(f"{instance} {graph.netlist.cells[instance]} {' '.join(hidden[instance])}\n")

        if arguments.check:
            failures = 0
            with open(arguments.check) as handle:
                listed = [line.split()[0] for line in handle if line.strip()]
            for instance in listed:
                if instance not in graph.kind:
                    print(f"error: listed cell {instance} is not in the netlist")
                    failures += 1
                elif instance not in hidden:
                    path = graph.witness(instance, observable, every)
                    print(f"error: {instance} is observable: {' -> '.join(path)}")
                    failures += 1
            print(f"check: {len(listed) - failures} of {len(listed)} listed cells still hidden")
            if failures or not listed:
                return 1

        if arguments.fail_hidden and hidden:
            print(f"error: {len(hidden)} cells are hidden behind clock gates forced open in capture, "
                  f"for example {sorted(hidden)[0]}")
            return 1
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"gate cones: cannot read {arguments.netlist}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
