#!/usr/bin/env python3
import json
import os
import subprocess
import sys
from collections import Counter, defaultdict, deque

# KIT CELLS
# Port lists follow the kit views, so the wrappers bind against them by name.
STUBS = """\
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0,
  input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule
(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0,
  input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [7:0] addr1, output [31:0] dout1);
endmodule
"""

CLOCK_GATES = {"sky130_fd_sc_hd__sdlclkp_1": ("CLK", "GCLK")}
FIRST_STAGE = {"sync_bit": ("stage", {0}), "gray_sync": ("meta", None), "reset_sync": ("stage", None)}

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
             "$aldff", "$aldffe", "$dffsr", "$dffsre"}
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2"}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux", "$mux"}


class CheckError(Exception):
    pass


def clean(name):
    return name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")


# ELABORATION
def elaborate(tree, work):
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)
    stubs = os.path.join(work, "kit_stubs.v")
    netlist = os.path.join(work, "reset_crossings.json")
    with open(stubs, "w") as handle:
        handle.write(STUBS)

    sources = ["--keep-hierarchy"] + [f"-I {path}" for path in design.get("inc", [])]
    sources += ["--top", design["top"]] + design["files"]
    script = os.path.join(work, "reset_crossings.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {stubs}\n")
        handle.write(f"read_slang {' '.join(sources)}\n")
        handle.write(f"hierarchy -top {design['top']}\nproc\nflatten\nopt_clean\nwrite_json {netlist}\n")

    log = os.path.join(work, "reset_crossings_yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", script], cwd=tree, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"yosys exited with {result.returncode}, see {log}")
    with open(netlist) as handle:
        return design, json.load(handle)


# NETLIST MODEL
class Netlist:
    def __init__(self, design, netlist):
        top = design["top"]
        self.module = netlist["modules"][top]
        self.cells = self.module["cells"]
        self.clocks = [clock["port"] for clock in design["clocks"]]
        self.resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
        self.macros = set(design.get("macros", []))
        self.driver = {}
        self.readers = defaultdict(list)
        self.storage = {}
        self.scopes = {}
        self.macro_count = 0

        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)

        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                module = cell["attributes"].get("module", "").split("$")[0]
                self.scopes[name] = module
                continue
            self.classify(name, cell, kind)
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if cell["port_directions"].get(port) == "output":
                        self.driver[bit] = ("cell", name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))

        if not self.scopes:
            raise CheckError("netlist holds no scope information, synchronizers cannot be found")

    def classify(self, name, cell, kind):
        ports = cell["port_directions"]
        if kind in REGISTERS or (kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2)):
            self.storage[name] = "register"
        elif kind in ("$memwr", "$memwr_v2"):
            self.storage[name] = "memory"
        elif kind in CLOCK_GATES:
            self.storage[name] = "clock_gate"
        elif kind in self.macros:
            self.macro_count += 1
        elif kind in UNSUPPORTED or kind.startswith("$_") or not kind.startswith("$"):
            raise CheckError(f"unsupported cell {clean(name)} of type {kind}")
        elif "CLK" in ports and kind not in ("$memrd", "$memrd_v2"):
            raise CheckError(f"unknown clocked cell {clean(name)} of type {kind}")

    def name(self, cell_name):
        cell = self.cells[cell_name]
        if "MEMID" in cell["parameters"] and cell["type"] != "$memrd_v2":
            return clean(cell["parameters"]["MEMID"])
        return clean(cell_name)

    def scope(self, cell_name):
        base = clean(cell_name)
        best = ""
        for path in self.scopes:
            if base.startswith(path + ".") and len(path) > len(best):
                best = path
        return best, self.scopes.get(best), base[len(best) + 1:] if best else base

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        port = "Q" if "Q" in cell["connections"] else "DATA"
        return [bit for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]

    def async_bits(self, cell_name):
        cell = self.cells[cell_name]
        return [bit for port in ASYNC_PINS for bit in cell["connections"].get(port, []) if not isinstance(bit, str)]

    # combinational fan-out of one input bit, exact for bitwise cells
    def fanout(self, cell_name, port, index):
        cell = self.cells[cell_name]
        connections = cell["connections"]
        kind = cell["type"]
        outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
        if kind in ("$memrd", "$memrd_v2"):
            return connections["DATA"]
        if len(outputs) != 1:
            raise CheckError(f"cell {clean(cell_name)} of type {kind} has {len(outputs)} outputs")
        output = connections[outputs[0]]
        width = len(output)
        if kind in BITWISE and len(connections[port]) == width:
            return [output[index]]
        if kind in ("$pmux", "$bmux") and port in ("A", "B") and len(connections[port]) % width == 0:
            return [output[index % width]]
        if kind == "$demux" and port == "A":
            return output[index::len(connections["A"])]
        return output


# BACKWARD TRACES
def trace_back(model, bits):
    found = set()
    seen = set()
    queue = deque(bit for bit in bits if not isinstance(bit, str))
    while queue:
        bit = queue.popleft()
        if bit in seen:
            continue
        seen.add(bit)
        source = model.driver.get(bit)
        if source is None:
            continue
        if source[0] == "port":
            found.add(("port", source[1]))
            continue
        name = source[1]
        kind = model.cells[name]["type"]
        if name in model.storage and model.storage[name] == "register":
            found.add(("register", name))
        elif kind in CLOCK_GATES:
            queue.extend(model.cells[name]["connections"][CLOCK_GATES[kind][0]])
        elif name in model.storage or kind in model.macros:
            continue
        else:
            for port, direction in model.cells[name]["port_directions"].items():
                if direction == "input":
                    queue.extend(b for b in model.cells[name]["connections"][port] if not isinstance(b, str))
    return found


def clock_domains(model):
    domains = {}
    for name in model.storage:
        cell = model.cells[name]
        pin = CLOCK_GATES[cell["type"]][0] if cell["type"] in CLOCK_GATES else "CLK"
        ports = {end[1] for end in trace_back(model, cell["connections"][pin]) if end[0] == "port"}
        reached = ports & set(model.clocks)
        if len(reached) != 1:
            raise CheckError(f"clock of {model.name(name)} reaches {sorted(reached) or 'no clock port'}")
        domains[name] = reached.pop()
    return domains


def reset_domains(model, clocks):
    # A reset port belongs to the domain of the reset_sync that it clears.
    port_domain = {}
    for name in model.storage:
        if model.scope(name)[1] != "reset_sync":
            continue
        for kind, port in trace_back(model, model.async_bits(name)):
            if kind == "port" and port in model.resets:
                if port_domain.setdefault(port, clocks[name]) != clocks[name]:
                    raise CheckError(f"reset port {port} releases reset_sync in two domains")

    domains = {}
    for name in model.storage:
        pins = model.async_bits(name)
        if not pins:
            continue
        found = set()
        for kind, source in trace_back(model, pins):
            if kind == "register":
                found.add(clocks[source])
            elif source in model.resets:
                found.add(port_domain.get(source, source))
        if not found:
            raise CheckError(f"asynchronous reset of {model.name(name)} reaches no reset source")
        domains[name] = found
    return domains


# RULE A
def is_first_stage(model, name, index):
    _, module, local = model.scope(name)
    if module not in FIRST_STAGE:
        return False
    register, bits = FIRST_STAGE[module]
    if local != register:
        return False
    return bits is None or (index is not None and index in bits)


def crossings(model, clocks, resets):
    violations = set()
    synchronized = set()
    macro_pins = set()
    for source, domains in resets.items():
        seen = set(model.outputs(source))
        queue = deque(seen)
        while queue:
            bit = queue.popleft()
            for name, port, index in model.readers[bit]:
                kind = model.cells[name]["type"]
                if kind in model.macros:
                    macro_pins.add((name, port, index))
                    continue
                if name in model.storage:
                    if port in ASYNC_PINS or port in ("CLK", CLOCK_GATES.get(kind, ("CLK",))[0]):
                        continue
                    sink_bit = index if port in ("D", "AD") else None
                    for domain in domains:
                        if clocks[name] == domain:
                            continue
                        pair = (model.name(source), domain, model.name(name), clocks[name])
                        if is_first_stage(model, name, sink_bit):
                            synchronized.add(pair)
                        else:
                            violations.add(pair)
                    continue
                for out in model.fanout(name, port, index):
                    if not isinstance(out, str) and out not in seen:
                        seen.add(out)
                        queue.append(out)
    return violations, synchronized, len(macro_pins)


# REPORT
def check(tree, work):
    design, netlist = elaborate(tree, work)
    model = Netlist(design, netlist)
    clocks = clock_domains(model)
    resets = reset_domains(model, clocks)
    violations, synchronized, macro_pins = crossings(model, clocks, resets)

    mismatched = sorted((model.name(name), sorted(domains), clocks[name])
                        for name, domains in resets.items() if domains != {clocks[name]})

    widths = {name: len(model.outputs(name)) for name in model.storage}
    registers = [name for name, kind in model.storage.items() if kind == "register"]
    per_clock = Counter()
    per_reset = Counter()
    for name in registers:
        per_clock[clocks[name]] += widths[name]
        for domain in resets.get(name, ()):
            per_reset[domain] += widths[name]
    bits = sum(per_clock.values())

    print(f"register bits per clock domain ({bits} in {len(registers)} cells):")
    for domain in sorted(per_clock):
        print(f"  {domain:10} {per_clock[domain]}")
    print("register bits with asynchronous reset per reset domain:")
    for domain in sorted(per_reset):
        print(f"  {domain:10} {per_reset[domain]}")
    kinds = Counter(model.storage.values())
    print(f"clock gates {kinds['clock_gate']}, memory write ports {kinds['memory']}, "
          f"sram macros {model.macro_count} (opaque, {macro_pins} input pins reached from reset registers)")
    print(f"synchronized cross-domain paths {len(synchronized)}")

    lines = [f"A {source} reset {domain} -> {sink} clock {sink_domain}"
             for source, domain, sink, sink_domain in sorted(violations)]
    lines += [f"B {name} reset {','.join(domains)} clock {clock}" for name, domains, clock in mismatched]
    if lines:
        print(f"FAIL reset crossings: {len(violations)} rule A paths, {len(mismatched)} rule B registers")
        print("\n".join(lines))
        return 1
    print(f"PASS reset crossings: {bits} registers, {len(synchronized)} cross-domain paths, all through synchronizers")
    return 0


def main():
    if len(sys.argv) != 3:
        print("usage: check_reset_crossings.py TREE WORK", file=sys.stderr)
        return 1
    tree = os.path.abspath(sys.argv[1])
    work = os.path.abspath(sys.argv[2])
    os.makedirs(work, exist_ok=True)
    try:
        return check(tree, work)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset crossings: check did not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
