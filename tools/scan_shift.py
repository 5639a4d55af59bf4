#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
TESTBENCH = REPOSITORY / "tools" / "scan_shift_tb.sv"
GATE_MODEL = REPOSITORY / "tb" / "ICGx1_ASAP7_75t_L.sv"
MACRO_MODELS = sorted((REPOSITORY / "rtl" / "macros").glob("*.sv"))

TOP = "shiba_veu"
CHAIN_PORTS = 8
EXTRA_BITS = 64  # compared beyond one full chain length

VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
GATE_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG)\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}  # name -> (master, {pin: net or list of nets})
        self.aliases = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", other)


def read_netlist(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0
    netlist = Netlist()
    buses = {}

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise SystemExit(f"scan_shift: {path}: expected '{expected}', found '{token[1]}'")
        position += 1
        return token

    def skip_statement():
        while take()[1] != ";":
            pass

    def expand(name):
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def reference():
        kind, text = take()
        if text == "{":
            bits = []
            while peek()[1] != "}":
                bits += reference()
                if peek()[1] == ",":
                    take()
            take("}")
            return bits
        if kind == "number":
            return [f"const:{text}"]
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            if peek()[1] == ":":
                take()
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{text}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{text}[{high}]"]
        return expand(text)

    while peek()[1] != "module" or stream[position + 1][1] != TOP:
        if peek()[0] == "end":
            raise SystemExit(f"scan_shift: {path}: no module {TOP}")
        take()
    take("module")
    take()
    skip_statement()

    while peek()[1] != "endmodule":
        kind, word = peek()
        if word in ("input", "output", "inout", "wire"):
            take()
            width = None
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (high, low)
            while True:
                name = take()[1]
                if width:
                    buses[name] = width
                if word == "input":
                    netlist.inputs += expand(name)
                elif word == "output":
                    netlist.outputs += expand(name)
                if take()[1] == ";":
                    break
        elif word == "assign":
            take()
            left = reference()
            take("=")
            right = reference()
            take(";")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif kind == "name":
            master = take()[1]
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = [] if peek()[1] == ")" else reference()
                take(")")
                pins[pin] = bits[0] if len(bits) == 1 else (bits or None)
                if peek()[1] == ",":
                    take()
            take(")")
            take(";")
            netlist.instances[name] = (master, pins)
        else:
            raise SystemExit(f"scan_shift: {path}: cannot read '{word}' in module {TOP}")
    return netlist


# CELL MODELS
def liberty_files(liberty_dir, masters):
    vts = sorted({VT_NAMES[CELL_NAME.match(master).group(1)] for master in masters if CELL_NAME.match(master)})
    files = []
    for vt in vts:
        found = sorted(path for path in glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
                       if "FAKE" not in path)
        if not found:
            raise SystemExit(f"scan_shift: no {vt} Liberty at the typical corner in {liberty_dir}")
        files += found
    return files


def split_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, flags=re.S | re.M)}


def build_models(netlist, work, liberty_dir):
    masters = sorted({master for master, _ in netlist.instances.values()})
    macros = {path.stem: path for path in MACRO_MODELS}
    gates = [master for master in masters if GATE_CELL.match(master)]
    cells = [master for master in masters if master not in macros and master not in gates]

    # Behavioural models of the standard cells, generated from their Liberty
    generated = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files(liberty_dir, cells))
    script += f"write_verilog -noattr {generated}\n"
    (work / "liberty_cells.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(work / "liberty_cells.ys")],
                            capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"scan_shift: yosys could not read the Liberty:\n{result.stdout}{result.stderr}")
    modules = split_modules(generated.read_text())

    # Physical-only cells (taps, fillers, decaps) have no Liberty function and no signal pins.
    connected = {master for master, pins in netlist.instances.values() if pins}
    missing = [master for master in cells if master not in modules and master in connected]
    if missing:
        raise SystemExit(f"scan_shift: no model for {', '.join(missing)}")

    # Every clock-gate size and Vt uses the one behavioural gate model.
    lines = []
    for master in cells:
        lines.append(modules[master] if master in modules else f"module {master};\nendmodule\n")
    for master in gates:
        if master != GATE_MODEL.stem:
            lines.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {GATE_MODEL.stem} model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         "endmodule\n")
    models = work / "cell_models.v"
    models.write_text("\n".join(lines))

    directions = {}
    for master in cells:
        if master in modules:
            directions[master] = {name: kind for kind, name in
                                  re.findall(r"^\s*(input|output)\s+(\w+)\s*;", modules[master], flags=re.M)}
    for master in gates:
        directions[master] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
    files = [models, GATE_MODEL] + [macros[master] for master in masters if master in macros]
    return files, directions


# STRUCTURE
class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                net = self.resolve(net)
                if directions.get(master, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {self.resolve(port): port for port in netlist.outputs}
        self.inputs = {self.resolve(port): port for port in netlist.inputs}

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return self.resolve(net) if isinstance(net, str) else None

    def next_stage(self, net):
        """Scan inputs and output ports reached from a net through repeaters, with their inversions."""
        reached = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if self.outputs.get(net, "").startswith("scan_out["):
                reached.append(("port", self.outputs[net], inversions))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", name, inversions))
                elif REPEATER.match(master):
                    output = self.pin(name, "Y")
                    if output is not None:
                        frontier.append((output, inversions + bool(INVERTER.match(master))))
        return reached

    def clock_root(self, net, cache):
        path = []
        root = None
        for _ in range(256):
            if net is None:
                break
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            if net in self.inputs:
                root = self.inputs[net]
                break
            if net not in self.driver:
                break
            name, _ = self.driver[net]
            master = self.master(name)
            if GATE_CELL.match(master):
                net = self.pin(name, "CLK")
            elif REPEATER.match(master):
                net = self.pin(name, "A")
            else:
                break
        for visited in path:
            cache[visited] = root
        return root


def json_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def trace_chains(connectivity, chains):
    """Each chain's flops from its scan input to its scan output, and the problems found on the way."""
    traced = {}
    problems = {}
    clock_cache = {}
    for chain in chains:
        index = chain["index"]
        found = problems.setdefault(index, [])
        port = chain["scan_in"]
        if port not in connectivity.inputs.values():
            found.append(f"no port {port}")
            continue
        net = connectivity.resolve(port)
        flops = []
        inversions = 0
        seen = set()
        while True:
            reached = connectivity.next_stage(net)
            if len(reached) != 1:
                where = f"after {flops[-1]}" if flops else f"at {port}"
                targets = ", ".join(name for _, name, _ in reached[:3]) or "nothing"
                found.append(f"chain does not continue {where}: reaches {targets}")
                break
            kind, name, inverters = reached[0]
            inversions += inverters
            if kind == "port":
                if name != chain["scan_out"]:
                    found.append(f"ends at {name}, not {chain['scan_out']}")
                break
            if name in seen:
                found.append(f"loops back to {name}")
                break
            seen.add(name)
            flops.append(name)
            inversions += 1
            net = connectivity.pin(name, "QN")
            if net is None:
                found.append(f"{name} has no QN net")
                break
        traced[index] = (flops, inversions)

        listed = [json_name(flop) for flop in chain["flops"]]
        if len(flops) != chain["length"] or len(listed) != chain["length"]:
            found.append(f"length {len(flops)} in the netlist, {chain['length']} in the chain file"
                         + ("" if len(listed) == chain["length"] else f" ({len(listed)} flops listed)"))
        order = next((position for position, (left, right) in enumerate(zip(flops, listed)) if left != right), None)
        if order is not None:
            found.append(f"flop {order} is {flops[order]} in the netlist, {listed[order]} in the chain file")
        if chain["inverting"] != bool(chain["length"] % 2):
            found.append("the chain file's inverting flag disagrees with its length")
        if len(flops) == chain["length"] and inversions % 2 != chain["length"] % 2:
            found.append(f"{inversions} inversions in the netlist, so the chain file's polarity is wrong")

        strays = [flop for flop in flops
                  if connectivity.clock_root(connectivity.pin(flop, "CLK"), clock_cache) != chain["clock"]]
        if strays:
            found.append(f"{len(strays)} flops not clocked by {chain['clock']}, first {strays[0]}")
    return traced, problems


# SIMULATION
def merge(runs):
    """Bits on which the runs disagree depend on the initial state, and count as unknown."""
    merged = []
    for lines in zip(*runs):
        merged.append("".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*lines)))
    return merged


def compile_and_run(simulator, work, files, stimulus, cycles, threads, seed):
    response = work / "response.txt"
    arguments = [f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"]
    started = time.time()
    if simulator == "verilator":
        build = work / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--Mdir", str(build),
                   "-j", str(threads), "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                   "-CFLAGS", "-O1", "-o", "scan_shift_tb", str(TESTBENCH)] + [str(path) for path in files]
        # Verilator is two-state, so it runs three times, with every flop starting at 0, at 1 and
        # at random, and a bit that differs between the runs stands for X.
        runs = [[str(build / "scan_shift_tb"), f"+verilator+rand+reset+{mode}", f"+verilator+seed+{seed}"]
                + arguments for mode in (0, 1, 2)]
    else:
        binary = work / "scan_shift_tb.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary), str(TESTBENCH)] \
            + [str(path) for path in files]
        runs = [["vvp", "-n", str(binary)] + arguments]
    log = work / f"{simulator}.log"
    results = []
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode:
            raise SystemExit(f"scan_shift: {simulator} build failed, see {log}")
        built = time.time()
        for run in runs:
            response.unlink(missing_ok=True)
            if subprocess.run(run, stdout=output, stderr=subprocess.STDOUT).returncode:
                raise SystemExit(f"scan_shift: simulation failed, see {log}")
            lines = response.read_text().split() if response.exists() else []
            if len(lines) != cycles:
                raise SystemExit(f"scan_shift: simulation wrote {len(lines)} of {cycles} cycles, see {log}")
            results.append(lines)
    print(f"{simulator}: build {built - started:.0f} s, {len(runs)} x {cycles} shift cycles {time.time() - built:.0f} s")
    return [line[::-1] for line in merge(results)]  # index by scan port


def best_latency(stimulus, observed, length):
    """The chain latency and polarity that explain the most output bits, for a failing chain."""
    best = (0, length, 0)
    for latency in range(max(1, length - 64), length + 65):
        compared = range(latency - 1, len(observed))
        agree = sum(1 for cycle in compared if observed[cycle] == str(stimulus[cycle - latency + 1]))
        best = max(best, (agree, latency, 0), (len(compared) - agree, latency, 1))
    return best[1], best[2]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist.")
    parser.add_argument("netlist", help="gate-level Verilog of shiba_veu")
    parser.add_argument("chains", help="scan_chains.json written by the stitching")
    parser.add_argument("--work", default=str(REPOSITORY / "build" / "scancheck"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = json.loads(Path(args.chains).read_text())["chains"]
    netlist = read_netlist(args.netlist)
    files, directions = build_models(netlist, work, args.liberty)
    connectivity = Connectivity(netlist, directions)
    failed = False

    # STRUCTURE
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAIN_PORTS)):
        print(f"FAIL chain file lists chains {indices}, expected 0 to {CHAIN_PORTS - 1}")
        failed = True
    traced, problems = trace_chains(connectivity, chains)
    for index in sorted(problems):
        for problem in problems[index]:
            print(f"FAIL chain{index}: {problem}")
            failed = True

    on_chains = {flop for flops, _ in traced.values() for flop in flops}
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    others = sorted(name for name, (master, _) in netlist.instances.items()
                    if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master) and not GATE_CELL.match(master))
    # Spare flops keep their inputs tied for later metal-only changes and join no chain.
    spares = sorted(name for name in scan_flops - on_chains if name.startswith("spare"))
    unchained = sorted(scan_flops - on_chains - set(spares))
    print(f"{len(spares)} spare scan flops, on no chain")
    if unchained:
        print(f"FAIL {len(unchained)} scan flops are on no chain, first {unchained[0]}")
        failed = True
    if others:
        print(f"FAIL {len(others)} flops or latches have no scan input, first {others[0]}")
        failed = True

    # STIMULUS
    # Each chain gets its own pseudo-random sequence, and both reset pins toggle at random,
    # because shifting must not depend on them.
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAIN_PORTS + 2)]
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join("".join(str(patterns[bit][cycle]) for bit in reversed(range(CHAIN_PORTS + 2))) + "\n"
                                for cycle in range(cycles)))

    sources = [Path(args.netlist).resolve()] + files
    observed = compile_and_run(args.simulator, work, sources, stimulus, cycles, args.threads, args.seed)

    # COMPARE
    # The bit shifted in before edge k leaves the last flop at edge k + length - 1, inverted
    # once for every flop.
    print(f"{'chain':<8} {'clock':<7} {'length':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        length = chain["length"]
        inverting = int(chain["inverting"])
        pattern = patterns[index]
        output = [line[index] for line in observed]
        compared = 0
        mismatches = 0
        unknown = 0
        for cycle in range(length - 1, cycles):
            compared += 1
            value = output[cycle]
            if value not in "01":
                unknown += 1
            elif int(value) != pattern[cycle - length + 1] ^ inverting:
                mismatches += 1
        print(f"chain{index:<3} {chain['clock']:<7} {length:>6} {compared:>8} {mismatches:>10} {unknown:>7}")
        if mismatches or unknown:
            failed = True
            if mismatches:
                latency, inverted = best_latency(pattern, output, length)
                print(f"         output matches best at a latency of {latency} cycles, "
                      f"{'inverting' if inverted else 'not inverting'}")

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
