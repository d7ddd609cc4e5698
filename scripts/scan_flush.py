#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : scan chain trace and shift simulation of a netlist
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# =============================================================================
# Settings
# =============================================================================

CHAINS        = 8
CHAIN_CLOCK   = ["clk_core"] * 6 + ["clk_cfg"] * 2
SCAN_FLOP     = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER        = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER      = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE    = re.compile(r"sg13g2_slgcp_\d+$")
COMPILE_LIMIT = 600
RUN_LIMIT     = 900
REPOSITORY    = Path(__file__).resolve().parent.parent
BENCH         = REPOSITORY / "tb" / "scan_flush_tb.sv"

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)


class CheckError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

class Instance:
    __slots__ = ("name", "cell", "pins", "start", "end")

    def __init__(self, name, cell, pins, start, end):
        self.name  = name
        self.cell  = cell
        self.pins  = pins
        self.start = start
        self.end   = end


def net_key(tokens):
    if not tokens:
        return None
    if tokens[0] != "{":
        return "".join(tokens)
    parts = [[]]
    depth = 0
    for token in tokens[1:-1]:
        depth += (token == "{") - (token == "}")
        if token == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return tuple(net_key(part) for part in parts)


# Instances, assigns and input ports of a flat structural netlist
def parse_netlist(text):
    instances = []
    assigns   = {}
    inputs    = set()
    statement = []
    start     = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule":
            statement = []
            continue
        if start is None:
            start = match.start()
        if token != ";":
            statement.append(token)
            continue

        head = statement[0] if statement else ""
        if head == "assign":
            split = statement.index("=")
            assigns[net_key(statement[1:split])] = net_key(statement[split + 1:])
        elif head == "input":
            names = [token for token in statement[1:] if re.match(r"[A-Za-z_\\]", token)]
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                names = [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]
            inputs.update(names)
        elif head not in ("module", "input", "output", "inout", "wire", ""):
            pins  = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin   = statement[index + 1]
                    depth = 0
                    close = index + 2
                    while True:
                        if statement[close] == "(":
                            depth += 1
                        elif statement[close] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        close += 1
                    pins[pin] = net_key(statement[index + 3:close])
                    index = close + 1
                else:
                    index += 1
            instances.append(Instance(statement[1], head, pins, start, match.end()))
        statement = []
        start     = None
    return instances, assigns, inputs


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


# =============================================================================
# Chain trace
# =============================================================================

class Design:
    def __init__(self, instances, assigns, inputs, outputs):
        self.instances = {instance.name: instance for instance in instances}
        self.assigns   = assigns
        self.inputs    = inputs
        self.drivers   = {}
        self.roots     = {}
        unknown = sorted({instance.cell for instance in instances if instance.cell not in outputs})
        if unknown:
            raise CheckError("no model for " + ", ".join(unknown))
        for instance in instances:
            for pin, net in instance.pins.items():
                if pin in outputs[instance.cell] and isinstance(net, str):
                    self.drivers[net] = (instance, pin)

    def driver(self, net):
        if net in self.assigns:
            return "assign", self.assigns[net]
        return self.drivers.get(net)

    # Input port behind a net, through buffers and the given cell kinds
    def root(self, net, through):
        path = []
        while net not in self.roots:
            path.append(net)
            if net in self.inputs:
                result = net
                break
            found = self.driver(net)
            if found is None or len(path) > 64:
                result = None if found is None else "loop"
                break
            if found[0] == "assign":
                net = found[1]
                continue
            instance, pin = found
            following = None
            if BUFFER.match(instance.cell):
                following = instance.pins.get("A")
            elif INVERTER.match(instance.cell) and "inverter" in through:
                following = instance.pins.get("A")
            elif CLOCK_GATE.match(instance.cell) and "gate" in through:
                following = instance.pins.get("CLK")
            if following is None:
                result = f"{instance.cell} {instance.name}"
                break
            net = following
        else:
            result = self.roots[net]
        for visited in path:
            self.roots[visited] = result
        return result


# Flops from scan input to scan output, the net reached and the inversions
def trace_chain(design, chain):
    net        = f"scan_out[{chain}]"
    flops      = []
    inversions = 0
    seen       = set()
    while not re.fullmatch(r"scan_in\[\d+\]", net):
        if net in seen:
            return flops, f"loop at {net}", inversions
        seen.add(net)
        found = design.driver(net)
        if found is None:
            return flops, f"undriven net {net}", inversions
        if found[0] == "assign":
            net = found[1]
            continue
        instance, pin = found
        if SCAN_FLOP.match(instance.cell) and pin == "Q":
            flops.append(instance)
            net = instance.pins.get("SCD")
        elif BUFFER.match(instance.cell):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = instance.pins.get("A")
        else:
            return flops, f"{instance.cell} {instance.name} in the path", inversions
        if net is None:
            return flops, f"{instance.name} has an open input", inversions
        if not isinstance(net, str) or "'" in net:
            return flops, f"{instance.name} fed by {net}", inversions
    flops.reverse()
    return flops, net, inversions


def check_structure(design, report):
    lengths = {}
    member  = {}
    for chain in range(CHAINS):
        flops, end, inversions = trace_chain(design, chain)
        clock = CHAIN_CLOCK[chain]

        # A broken chain is still shifted, over the flops traced back to the break
        lengths[chain] = len(flops)
        if end != f"scan_in[{chain}]":
            reached = "reaches " + end if end.startswith("scan_in") else "broken: " + end
            report(False, f"chain {chain}: {reached} after {len(flops)} flops")
        else:
            report(True, f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(flops)} flops"
                         + (f", {inversions} inverters" if inversions else ""))
        for flop in flops:
            if flop.name in member:
                report(False, f"chain {chain}: {flop.name} is also in chain {member[flop.name]}")
            member[flop.name] = chain

        wrong_clock = [flop.name for flop in flops
                       if design.root(flop.pins.get("CLK"), ("gate",)) != clock]
        report(not wrong_clock, f"chain {chain}: {len(flops) - len(wrong_clock)} flops on {clock}"
                                + (f", {len(wrong_clock)} not, first {wrong_clock[0]}" if wrong_clock else ""))

    all_flops = [instance for instance in design.instances.values() if SCAN_FLOP.match(instance.cell)]
    outside   = [flop.name for flop in all_flops if flop.name not in member]
    report(not outside, f"{len(all_flops)} scan flops, {len(outside)} outside the chains"
                        + (f", first {outside[0]}" if outside else ""))

    unshifted = [flop.name for flop in all_flops if design.root(flop.pins.get("SCE"), ()) != "scan_en"]
    report(not unshifted, f"{len(all_flops) - len(unshifted)} scan enables from scan_en"
                          + (f", first exception {unshifted[0]}" if unshifted else ""))

    # Lengths within a domain differ by one flop at most
    for clock in sorted(set(CHAIN_CLOCK)):
        chains = [lengths[chain] for chain in range(CHAINS) if CHAIN_CLOCK[chain] == clock]
        report(max(chains) - min(chains) <= 1, f"{clock} chain lengths {min(chains)} to {max(chains)}")
    return lengths


# =============================================================================
# Defects for the failing demonstration
# =============================================================================

def replace_pin(text, instance, pin, net):
    body    = text[instance.start:instance.end]
    pattern = re.compile(r"\.%s\s*\(\s*[^()]*?\s*\)" % re.escape(pin))
    body, count = pattern.subn(lambda _: f".{pin}({net} )", body, count=1)
    if count != 1:
        raise CheckError(f"cannot rewire {instance.name}.{pin}")
    return text[:instance.start] + body + text[instance.end:]


def add_defect(text, design, kind):
    def member(chain, position):
        flops, end, _ = trace_chain(design, chain)
        if end != f"scan_in[{chain}]" or len(flops) < 4:
            raise CheckError(f"chain {chain} cannot take the defect")
        return flops[len(flops) * position // 4]

    # Edits run from the end of the text backwards so offsets stay valid
    if kind == "cut":
        flop  = member(2, 2)
        edits = [(flop, "SCD", "")]
    elif kind == "swap":
        first  = member(0, 2)
        second = member(1, 1)
        edits  = [(first, "SCD", second.pins["SCD"]), (second, "SCD", first.pins["SCD"])]
    elif kind == "invert":
        flop  = member(6, 2)
        edits = [(flop, "SCD", "scan_flush_inverted")]
    else:
        raise CheckError(f"unknown defect {kind}")
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0].start):
        text = replace_pin(text, instance, pin, net)
        print(f"defect {kind}: {instance.name}.{pin} now on '{net}'")
    if kind == "invert":
        cut  = text.rindex("endmodule")
        text = (text[:cut] + f" sg13g2_inv_1 scan_flush_inverter (.A({flop.pins['SCD']} ),\n"
                "    .Y(scan_flush_inverted));\n" + text[cut:])
        cut  = text.index("\n wire ")
        text = text[:cut] + "\n wire scan_flush_inverted;" + text[cut:]
    return text


# =============================================================================
# Shift simulation
# =============================================================================

def model_files():
    kit    = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    cells  = kit / "sg13g2_stdcell" / "verilog"
    memory = kit / "sg13g2_sram" / "verilog"
    for path in (cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", memory):
        if not path.exists():
            raise CheckError(f"{path} is missing")
    return cells, memory


def memory_models(memory, macros):
    files = []
    for macro in sorted(macros):
        path = memory / f"{macro}.v"
        if not path.exists():
            raise CheckError(f"no model for macro {macro}")
        files.append(path)
        for core in sorted(set(re.findall(r"^\s*(SRAM_\w+)\s*#", path.read_text(), re.M))):
            holders = [candidate for candidate in memory.glob("*.v")
                       if re.search(r"^\s*module\s+%s\b" % core, candidate.read_text(), re.M)]
            if not holders:
                raise CheckError(f"no model for {core}")
            files.extend(holders[:1])
    return list(dict.fromkeys(files))


def simulate(netlist, work, lengths, macros):
    cells, memory = model_files()

    # Flop outputs get 10 ps so that a flop on a deeper branch of the
    # zero-delay clock tree still samples its neighbour's old value.
    library = (cells / "sg13g2_stdcell.v").read_text()
    library, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);",
                             library, flags=re.M)
    if count == 0:
        raise CheckError("no flop output found in the cell models")
    patched = work / "sg13g2_stdcell_qdelay.v"
    patched.write_text(library)

    image   = work / "scan_flush.vvp"
    sources = [BENCH, netlist, patched, cells / "sg13g2_udp.v"] + memory_models(memory, macros)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_flush_tb", "-o", str(image)]
    command += [str(source) for source in sources]
    if image.exists():
        image.unlink()
    run(command, work / "compile.log", COMPILE_LIMIT, "compile")
    if not image.exists():
        raise CheckError("compile produced no image, see compile.log")

    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    output   = run(["vvp", "-n", str(image)] + plusargs, work / "simulation.log", RUN_LIMIT, "simulation")

    chains = re.findall(r"^SCAN_FLUSH chain (\d+) .*$", output, re.M)
    result = re.search(r"^SCAN_FLUSH RESULT (\d+) failing chains", output, re.M)
    if result is None or len(chains) != CHAINS:
        raise CheckError("simulation ended without a verdict, see simulation.log")
    return [line for line in output.splitlines() if line.startswith("SCAN_FLUSH chain")], int(result.group(1))


def run(command, log, limit, step):
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=limit, cwd=log.parent)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{step} exceeded {limit} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    log.write_text(done.stdout)
    if done.returncode != 0:
        raise CheckError(f"{step} failed with status {done.returncode}, see {log.name}")
    return done.stdout


# =============================================================================
# Main
# =============================================================================

def netlist_from_database(database, work):
    netlist = work / (database.stem + ".v")
    script  = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], work / "write_netlist.log", 600,
        "netlist export")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of a netlist.")
    parser.add_argument("design", nargs="?", default=os.environ.get("FDC_SCAN_DESIGN"),
                        help="netlist (.v) or database (.odb); default $FDC_SCAN_DESIGN")
    parser.add_argument("work", nargs="?", default=os.environ.get("FDC_SCAN_WORK", "build/checks/scan_flush"),
                        help="work folder; default $FDC_SCAN_WORK or build/checks/scan_flush")
    parser.add_argument("--defect", choices=["cut", "swap", "invert"],
                        help="check a copy of the netlist with this defect added")
    arguments = parser.parse_args()

    failures = 0

    def report(ok, text):
        nonlocal failures
        print(("ok    " if ok else "error ") + text)
        if not ok:
            failures += 1

    try:
        if not arguments.design:
            raise CheckError("no netlist or database given")
        design_path = Path(arguments.design).resolve()
        if not design_path.exists():
            raise CheckError(f"{design_path} is missing")
        work = Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        netlist = design_path
        if design_path.suffix == ".odb":
            netlist = netlist_from_database(design_path, work)
        text = netlist.read_text()

        cells, memory = model_files()
        outputs = cell_outputs([cells / "sg13g2_stdcell.v"] + sorted(memory.glob("RM_*.v")))
        instances, assigns, inputs = parse_netlist(text)
        design = Design(instances, assigns, inputs, outputs)

        if arguments.defect:
            text    = add_defect(text, design, arguments.defect)
            netlist = work / f"defect_{arguments.defect}.v"
            netlist.write_text(text)
            instances, assigns, inputs = parse_netlist(text)
            design = Design(instances, assigns, inputs, outputs)

        print(f"netlist {netlist}: {len(instances)} cells")
        lengths = check_structure(design, report)

        macros = {instance.cell for instance in instances if instance.cell.startswith("RM_")}
        lines, failing = simulate(netlist, work, lengths, macros)
        for line in lines:
            report("first wrong" not in line, line.replace("SCAN_FLUSH ", "shift "))
        if failing and failures == 0:
            report(False, f"{failing} chains failed the shift")
    except CheckError as error:
        print(f"FAIL scan flush: {error}")
        return 2
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL scan flush: {type(error).__name__}: {error}")
        return 2

    if failures:
        print(f"FAIL scan flush: {failures} errors")
        return 1
    print(f"PASS scan flush: {CHAINS} chains, " + ", ".join(str(lengths[chain]) for chain in range(CHAINS)) + " flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
