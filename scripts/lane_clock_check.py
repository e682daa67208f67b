#!/usr/bin/env python3
"""Lane clocks in link sleep"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = (ROOT / (os.environ.get("SOURCE_DIR") or ".")).resolve()
DESIGN_JSON = SOURCE / (os.environ.get("DESIGN_JSON") or "design.json")
sys.path.insert(0, str(ROOT / "tests" / "scan"))
from run_scan_sim import cell_counts, write_cell_models  # noqa: E402

TOP = "pollux_thp_lane_clock_tb"
WRAPPER = [SOURCE / "tests" / "lane_clock" / "lane_clock_probe.sv",
           SOURCE / "tests" / "lane_clock" / f"{TOP}.sv"]

# Judge the regs run only
# It puts both lanes to sleep from reset and again after a drain, and is the
# shortest run that sleeps each lane for MIN_SLEEPING_CYCLES.
RUNS = ["+test=regs +seed=7"]
MIN_SLEEPING_CYCLES = 1000
MIN_AFTER_RUNNING = 1
BUILD_TIMEOUT_S = {"rtl": 900, "netlist": 2400}
RUN_TIMEOUT_S = {"rtl": 60, "netlist": 600}
KIT_CELL = re.compile(r"\b[A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL)\b")
PROBE_LINE = re.compile(r"^LANE CLOCK lane (\d): (\d+) macros, (\d+) macro edges, (\d+) registers on (\d+) clock pins, "
                        r"(\d+) register edges, (\d+) pins never clocked$", re.M)
SLEEP_LINE = re.compile(r"^LANE CLOCK lane (\d): (\d+) sleeping cycles in (\d+) stretches \((\d+) after running\), "
                        r"(\d+) macro edges and (\d+) register edges in sleep, last window edge (-?\d+) of (\d+)$", re.M)


class CheckError(Exception):
    pass


LIBERTY_FILES = r"_(AO|OA|SIMPLE|INVBUF|SEQ)_(LVT|RVT|SLVT)_SS_"
LIBERTY_KEYS = ("cell", "pin", "direction", "function", "clocked_on", "enable", "clock_gating_integrated_cell",
                "clock_gate_clock_pin", "clock_gate_out_pin", "ff", "latch")
LIBERTY_LINE = re.compile(r'^\s*(' + "|".join(LIBERTY_KEYS) + r')\b\s*[:(]\s*"?([^";)]*)"?')

def read_liberty(names):
    # Read pins, flops, latches and clock gates of the named kit cells
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    cells = {}
    for path in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        if not re.search(LIBERTY_FILES, path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = group = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if key == "cell":
                    cell = {"pins": {}, "functions": {}} if value in names else None
                    if cell is not None:
                        cells[value] = cell
                    pin = group = None
                elif cell is None:
                    continue
                elif key == "pin":
                    pin, group = value, None
                elif key in ("ff", "latch"):
                    group, pin = key, None
                elif key == "direction" and pin:
                    cell["pins"][pin] = value
                elif key == "function" and pin:
                    cell["functions"][pin] = value
                elif key == "clocked_on" and group == "ff":
                    cell["flop"] = value
                elif key == "enable" and group == "latch":
                    cell["latch"] = value
                elif key == "clock_gating_integrated_cell":
                    cell["gate"] = {}
                elif key == "clock_gate_clock_pin" and pin:
                    cell.setdefault("gate_pins", {})["in"] = pin
                elif key == "clock_gate_out_pin" and pin:
                    cell.setdefault("gate_pins", {})["out"] = pin
    return cells


NET = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN = re.compile(r"\.(\w+)\s*\(\s*" + NET + r"\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+" + NET + r"\s*=\s*" + NET + r"\s*$")
DECLARATION = ("module", "input", "output", "inout", "wire", "reg", "endmodule")


class Graph:
    def __init__(self):
        self.loads = defaultdict(list)
        self.kinds = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def classify(cell, liberty, macros):
    # Sort a cell by what it does to a clock at an input pin
    if cell in macros:
        return {"class": "macro", "inputs": macros[cell]["inputs"], "clock": macros[cell]["clock"]}
    info = liberty.get(cell)
    if info is None:
        return None
    inputs = {pin for pin, direction in info["pins"].items() if direction == "input"}
    outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
    if "gate_pins" in info:
        return {"class": "gate", "inputs": inputs, "clock": info["gate_pins"]["in"], "out": info["gate_pins"]["out"]}
    if "flop" in info:
        return {"class": "flop", "inputs": inputs, "clock": info["flop"].lstrip("!")}
    if "latch" in info:
        return {"class": "latch", "inputs": inputs, "clock": info["latch"].lstrip("!")}
    if len(inputs) == 1 and len(outputs) == 1:
        function = info["functions"].get(outputs[0], "").replace("(", "").replace(")", "").replace(" ", "")
        source = next(iter(inputs))
        if function in (source, "!" + source):
            return {"class": "buffer", "inputs": inputs, "clock": source, "out": outputs[0]}
    return {"class": "other", "inputs": inputs}


def netlist_graph(netlist, liberty, macros):
    # Split the flat netlist into assigns and cell instances
    graph = Graph()
    text = netlist.read_text()
    body = text[text.index(";") + 1:]
    instances = []
    for statement in body.split(";"):
        stripped = statement.strip()
        if not stripped or stripped.split(None, 1)[0] in DECLARATION:
            continue
        match = ASSIGN.match(stripped)
        if match:
            graph.alias[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE.match(stripped)
        if not match:
            raise ValueError(f"unparsed netlist statement: {stripped[:120]}")
        instances.append((match.group(1), match.group(2).strip(), match.group(3)))

    # Index every input pin by its net
    missing = set()
    for cell, instance, pins in instances:
        kind = classify(cell, liberty, macros)
        connections = {pin: graph.net(net.strip()) for pin, net in PIN.findall(pins)}
        if kind is None:
            if connections:
                missing.add(cell)
            continue
        reference = instance + " " if instance.startswith("\\") else instance
        graph.kinds[instance] = dict(kind, cell=cell, connections=connections, weight=1,
                                     probe=f"{reference}.{kind.get('clock', '')}")
        for pin, net in connections.items():
            if pin in kind["inputs"]:
                graph.loads[net].append((instance, pin))
    if missing:
        raise ValueError(f"no Liberty cell or macro for {', '.join(sorted(missing))}")
    return graph, [name for cell, name, _ in instances]


def trace(graph, root):
    # Follow a clock through buffers and clock gates to the pins it ends on
    found = {"flop": [], "latch": [], "macro": [], "gate": [], "buffer": [], "other": []}
    queue = deque([root])
    seen = {root}
    while queue:
        net = queue.popleft()
        for instance, pin in graph.loads[net]:
            kind = graph.kinds[instance]
            if kind["class"] == "other" or pin != kind.get("clock"):
                found["other"].append(f"{instance} pin {pin} ({kind['cell']})")
                continue
            found[kind["class"]].append(instance)
            if "out" in kind:
                out = kind["connections"].get(kind["out"])
                if out and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return found


FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}


def rtl_graph(design_json, leaves):
    # Elaborate the instance tree, joining each port's bits to the parent's nets
    modules = design_json["modules"]
    graph = Graph()
    counter = [0]
    gates = {}
    labels = {}

    def local_name(type_name, bit):
        # Name a bit by its shortest visible net in its own module, which is where the simulation probes it
        if type_name not in labels:
            table = {}
            for name, entry in modules[type_name]["netnames"].items():
                rank = (entry.get("hide_name", 0), len(entry["bits"]), name)
                for index, each in enumerate(entry["bits"]):
                    label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                    if each not in table or rank < table[each][0]:
                        table[each] = (rank, label)
            labels[type_name] = table
        entry = labels[type_name].get(bit)
        return entry[1] if entry and not entry[0][0] else None

    def walk(type_name, path, bits):
        module = modules[type_name]

        def net(bit):
            if isinstance(bit, str):
                return f"'{bit}"
            if bit not in bits:
                counter[0] += 1
                bits[bit] = counter[0]
            return bits[bit]

        for cell_name, cell in module["cells"].items():
            cell_path = path + [cell_name]
            instance = ".".join(cell_path)
            base = cell["type"].split("$")[0] if not cell["type"].startswith("$") else cell["type"]
            connections = cell["connections"]

            # Descend into a unit, or keep a kit cell or macro whole
            if cell["type"] in modules and base not in leaves:
                ports = modules[cell["type"]]["ports"]
                child = {}
                for port, port_bits in connections.items():
                    for child_bit, parent_bit in zip(ports[port]["bits"], port_bits):
                        child[child_bit] = net(parent_bit)
                if base == "thp_clock_gate":
                    gates[instance] = child[ports["gated_clk"]["bits"][0]]
                walk(cell["type"], cell_path, child)
                continue
            if base in leaves:
                kind = dict(leaves[base])
                directions = {port: entry["direction"] for port, entry in modules[cell["type"]]["ports"].items()}
                pins = {port: [net(bit) for bit in port_bits] for port, port_bits in connections.items()}
                graph.kinds[instance] = dict(kind, cell=base, connections={p: v[0] for p, v in pins.items()},
                                             weight=1, probe=None)
                for port, nets in pins.items():
                    if directions[port] == "input":
                        for value in nets:
                            graph.loads[value].append((instance, port))
                continue

            # Count a register by its bits
            directions = cell.get("port_directions", {})
            if cell["type"] in FLOP_TYPES | LATCH_TYPES:
                pin = "CLK" if cell["type"] in FLOP_TYPES else "EN"
                clock = connections[pin][0]
                label = local_name(type_name, clock)
                graph.kinds[instance] = {"class": "flop" if pin == "CLK" else "latch", "cell": cell["type"],
                                         "clock": pin, "inputs": {pin}, "connections": {},
                                         "weight": len(connections["Q"]),
                                         "probe": f"{'.'.join(path)}.{label}" if label else None}
                graph.loads[net(clock)].append((instance, pin))
                continue
            if cell["type"] in ("$buf", "$not", "$pos"):
                for index, (source, out) in enumerate(zip(connections["A"], connections["Y"])):
                    name = f"{instance}[{index}]"
                    graph.kinds[name] = {"class": "buffer", "cell": cell["type"], "clock": "A", "out": "Y",
                                         "inputs": {"A"}, "connections": {"Y": net(out)}, "weight": 1, "probe": None}
                    graph.loads[net(source)].append((name, "A"))
                continue
            graph.kinds[instance] = {"class": "other", "cell": cell["type"], "inputs": set(), "connections": {},
                                     "weight": 1, "probe": None}
            for port, port_bits in connections.items():
                if directions.get(port) == "input":
                    for bit in port_bits:
                        graph.loads[net(bit)].append((instance, port))

    top = design_json.get("top") or next(name for name, module in modules.items()
                                        if module.get("attributes", {}).get("top"))
    walk(top, [], {})
    return graph, gates


def say(message):
    print(f"lane_clock: {message}", flush=True)


def run_logged(command, log_path, timeout, what, cwd=ROOT):
    # Run in a session of its own, so a time-out also stops the compilers that make starts
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what} ran past {timeout} s, see {log_path}") from None


def design_sources(rtl_dir):
    design = json.loads(DESIGN_JSON.read_text())
    macros = [ROOT / name for macro in design["macros"] for name in macro["model"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    rtl = [ROOT / name for name in design["files"]]
    if rtl_dir:
        rtl = [rtl_dir / Path(name).name for name in design["files"]]
    period = design["clocks"][0]["period_ns"]
    return macros, rtl, bench, period


def cell_models(netlist, rtl, work):
    # Count the kit cells of the netlist, or those that the RTL instantiates
    if netlist:
        counts, connected = cell_counts(netlist)
        if not counts:
            raise CheckError(f"no cell instance found in {netlist}")
        gates = sum(count for cell, count in counts.items() if cell.startswith("ICG"))
        say(f"{netlist}: {sum(counts.values())} cells, {gates} clock gates")
    else:
        names = set()
        for source in rtl:
            names.update(KIT_CELL.findall(source.read_text()))
        if not names:
            raise CheckError("no kit cell found in the RTL, expected the lane clock gates")
        counts = {name: 1 for name in names}
        connected = set(names)
        say(f"kit cells in the RTL: {', '.join(sorted(names))}")

    # Convert the kit's Liberty cells to Verilog models
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    try:
        return Path(write_cell_models(counts, connected, str(work)))
    except SystemExit as stop:
        raise CheckError(f"cell models: {stop.code}") from None
    except subprocess.CalledProcessError as error:
        raise CheckError(f"cell models: yosys exited with status {error.returncode}") from None


def macro_pins(design):
    # Read each macro's inputs and clock from its model
    macros = {}
    for macro in design["macros"]:
        text = "\n".join((ROOT / name).read_text() for name in macro["model"])
        inputs = set(re.findall(r"^\s*input\s+(?:logic\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
        clocks = set(re.findall(r"posedge\s+(\w+)", text))
        if len(clocks) != 1 or not inputs:
            raise CheckError(f"cannot read the pins of macro {macro['name']}")
        macros[macro["name"]] = {"class": "macro", "inputs": inputs, "clock": clocks.pop()}
    return macros


def lane_registers(netlist, rtl, cells, work):
    # Find every register and macro behind each lane's clock gate
    design = json.loads(DESIGN_JSON.read_text())
    macros = macro_pins(design)
    started = time.monotonic()
    if netlist:
        names = set(KIT_CELL.findall(netlist.read_text()))
        liberty = read_liberty(names)
        try:
            graph, instances = netlist_graph(netlist, liberty, macros)
        except ValueError as error:
            raise CheckError(str(error)) from None
        gates = {}
        for lane in (0, 1):
            found = [name for name in instances if name.startswith(f"\\lane{lane}_gate/")
                     and graph.kinds.get(name, {}).get("class") == "gate"]
            if len(found) != 1:
                raise CheckError(f"expected one clock gate cell under lane{lane}_gate, found {len(found)}")
            gates[lane] = graph.kinds[found[0]]["connections"].get(graph.kinds[found[0]]["out"])
    else:
        # Elaborate the RTL with its units kept apart
        names = set()
        for source in rtl:
            names.update(KIT_CELL.findall(source.read_text()))
        liberty = read_liberty(names)
        leaves = {name: classify(name, liberty, macros) for name in names | set(macros)}
        missing = sorted(name for name, kind in leaves.items() if kind is None)
        if missing:
            raise CheckError(f"no Liberty cell for {', '.join(missing)}")
        models = [str(ROOT / name) for macro in design["macros"] for name in macro["model"]]
        elaborated = work / "elaborated.json"
        script = (f"read_slang --keep-hierarchy --ignore-assertions --top {design['top']} {cells} "
                  f"{' '.join(models)} {' '.join(str(source) for source in rtl)}; "
                  f"hierarchy -top {design['top']}; proc; memory_collect; memory_map; write_json {elaborated}")
        status = run_logged(["yosys", "-q", "-l", str(work / "elaborate.log"), "-p", script],
                            work / "elaborate.out", 300, "the RTL elaboration")
        if status != 0 or not elaborated.is_file():
            raise CheckError(f"yosys could not elaborate the RTL, see {work / 'elaborate.log'}")
        graph, instances = rtl_graph(json.loads(elaborated.read_text()), leaves)
        gates = {lane: instances.get(f"lane{lane}_gate") for lane in (0, 1)}

    lanes = {}
    for lane, root in gates.items():
        if root is None:
            raise CheckError(f"no lane{lane}_gate clock gate found")
        found = trace(graph, root)
        flops = found["flop"] + found["latch"]
        registers = sum(graph.kinds[name]["weight"] for name in flops)
        say(f"lane {lane} clock branch: {registers} registers ({len(found['latch'])} latches), "
            f"{len(found['macro'])} macros, {len(found['gate'])} clock gates and {len(found['buffer'])} "
            f"buffers below lane{lane}_gate")
        if found["other"]:
            raise CheckError(f"lane {lane} clock reaches {len(found['other'])} pins that are no clock input, "
                             f"first {found['other'][0]}")
        if registers == 0:
            raise CheckError(f"no register found on the lane {lane} clock branch")
        probes = defaultdict(int)
        for name in flops:
            if not graph.kinds[name]["probe"]:
                raise CheckError(f"no probe point for the clock of {name}")
            probes[graph.kinds[name]["probe"]] += graph.kinds[name]["weight"]
        lanes[lane] = sorted(probes.items())
    say(f"registers found in {time.monotonic() - started:.0f} s")
    return lanes


def write_register_probes(lanes, path):
    # Write one edge counter per lane over every register clock pin
    lines = ["// Lane register clock probes", "", "`timescale 1ns/1ps", ""]
    for lane, probes in lanes.items():
        count = len(probes)
        weights = [weight for _, weight in probes]
        if set(weights) == {1}:
            add = "$countones(rising)"
        else:
            lines.append(f"function automatic longint lane{lane}_weighted(logic [{count - 1}:0] rising);")
            lines.append(f"  int weights [{count}] = '{{{', '.join(str(weight) for weight in weights)}}};")
            lines.append("  longint total = 0;")
            lines.append(f"  for (int i = 0; i < {count}; i++) if (rising[i]) total += weights[{count - 1} - i];")
            lines.append("  return total;")
            lines.append("endfunction")
            lines.append("")
            add = f"lane{lane}_weighted(rising)"
        lines += [
            f"module lane{lane}_register_probe (input logic [{count - 1}:0] pins);",
            f"  logic [{count - 1}:0] last = '0;",
            f"  logic [{count - 1}:0] seen = '0;",
            "",
            "  initial begin",
            f"    lane_clock_state::register_probes[{lane}] = {count};",
            f"    lane_clock_state::registers[{lane}] = {sum(weights)};",
            f"    lane_clock_state::unclocked_pins[{lane}] = {count};",
            "  end",
            "",
            "  always @(pins) begin",
            f"    logic [{count - 1}:0] rising;",
            "    longint added;",
            "    rising = pins & ~last;",
            "    last = pins;",
            "    if (rising != '0) begin",
            f"      added = {add};",
            f"      lane_clock_state::register_edges[{lane}] += added;",
            "      if ((rising & ~seen) != '0) begin",
            "        seen = seen | rising;",
            f"        lane_clock_state::unclocked_pins[{lane}] = {count} - $countones(seen);",
            "      end",
            f"      if (lane_clock_state::window_edge[{lane}] > lane_clock_state::latest_window_edge[{lane}])",
            f"        lane_clock_state::latest_window_edge[{lane}] = lane_clock_state::window_edge[{lane}];",
            f"      if (lane_clock_state::asleep[{lane}]) begin",
            f"        if (lane_clock_state::register_sleeping_edges[{lane}] == 0) begin",
            f"          lane_clock_state::first_sleeping_register_edge[{lane}] = $realtime;",
            f"          for (int i = 0; i < {count}; i++) if (rising[i]) lane_clock_state::first_sleeping_pin[{lane}] = {count - 1} - i;",
            "        end",
            f"        lane_clock_state::register_sleeping_edges[{lane}] += added;",
            "      end",
            "    end",
            "  end",
            "endmodule",
            "",
            f"bind pollux_thp lane{lane}_register_probe lane{lane}_registers (.pins({{",
            ",\n".join(f"  {point}" for point, _ in probes),
            "}));",
            "",
        ]
    path.write_text("\n".join(lines))
    (path.parent / "register_pins.txt").write_text(
        "".join(f"{lane} {index} {point} {weight}\n" for lane, probes in lanes.items()
                for index, (point, weight) in enumerate(probes)))


def build_bench(netlist, rtl_dir, work, kind):
    macros, rtl, bench, period = design_sources(rtl_dir)
    design = [netlist] if netlist else rtl
    sources = macros + design + bench + WRAPPER
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")
    for tool in ("verilator", "yosys"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found")

    cells = cell_models(netlist, rtl, work)
    probes = work / "register_probes.sv"
    write_register_probes(lane_registers(netlist, rtl, cells, work), probes)
    sources = sources + [probes]

    # Reuse the bench only if it was built from these very files
    binary = work / "obj" / f"V{TOP}"
    stamp = work / "bench.stamp"
    digest = hashlib.md5()
    for source in sources + [cells, Path(__file__), ROOT / "tests" / "scan" / "run_scan_sim.py"]:
        digest.update(f"{source.resolve()}\n".encode())
        digest.update(source.read_bytes())
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        say(f"bench up to date in {binary}")
        return binary, period
    if stamp.exists():
        stamp.unlink()

    # Build the sign-off bench under the wrapper with Verilator
    # The probes are bound into the SRAM macro model and the design's top, and
    # reach each register's clock pin by its path, so the bench itself is built
    # unchanged. The C++ is compiled without optimization,
    # which halves the build, and the short runs hardly notice.
    say(f"building the bench on the {'netlist' if netlist else 'RTL'} with Verilator, log in {work / 'build.log'}")
    started = time.monotonic()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "5000", "--output-split-cfuncs", "500",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", TOP, "-Mdir", str(work / "obj"),
               str(cells)] + [str(source) for source in sources]
    status = run_logged(command, work / "build.log", BUILD_TIMEOUT_S[kind], "the Verilator build")
    if status != 0:
        raise CheckError(f"the Verilator build failed, see {work / 'build.log'}")
    if not binary.is_file():
        raise CheckError(f"Verilator made no {binary}")
    stamp.write_text(digest.hexdigest() + "\n")
    say(f"bench built in {time.monotonic() - started:.0f} s")
    return binary, period


def judge_run(binary, arguments, period, work, kind, judged):
    name = ",".join(argument.lstrip("+") for argument in arguments.split())
    log_path = work / f"run.{name}.log"
    started = time.monotonic()

    # Run in the source folder, since the bench opens its cases by paths under it
    status = run_logged([str(binary)] + arguments.split() + [f"+period_ns={period}"], log_path,
                        RUN_TIMEOUT_S[kind], arguments, cwd=SOURCE)
    text = log_path.read_text(errors="replace")
    say(f"{arguments} ran in {time.monotonic() - started:.1f} s, log in {log_path}")
    # Print the lane lines, naming a register pin that ran in sleep
    pins = {}
    for row in (work / "register_pins.txt").read_text().splitlines():
        lane, index, point = row.split(" ", 2)
        pins[(int(lane), int(index))] = point.rsplit(" ", 1)[0]
    for line in text.splitlines():
        if line.startswith("LANE CLOCK"):
            match = re.search(r"lane (\d) register clock ran in sleep.* on pin (\d+)$", line)
            if match:
                line += f" ({pins.get((int(match.group(1)), int(match.group(2))), 'unknown')})"
            print(f"  {line}", flush=True)

    # Take the bench's verdict
    problems = []
    if status != 0:
        problems.append(f"the simulation exited with status {status}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text or "%Error" in text:
        problems.append("the bench did not pass")

    # Take the lane verdict and add up what it judged
    probes = {int(match.group(1)): match for match in PROBE_LINE.finditer(text)}
    sleeps = {int(match.group(1)): match for match in SLEEP_LINE.finditer(text)}
    verdicts = re.findall(r"^LANE CLOCK (PASS|FAIL)", text, re.M)
    if sorted(probes) != [0, 1] or sorted(sleeps) != [0, 1] or len(verdicts) != 1:
        problems.append("no lane clock result could be read")
    elif verdicts[0] != "PASS":
        problems.append("a lane clock ran in sleep, or a probe is missing")
    for lane in sorted(set(probes) & set(sleeps)):
        macro_edges, register_edges, unclocked = (int(probes[lane].group(index)) for index in (3, 6, 7))
        sleeping, after_running, latest, window = (int(sleeps[lane].group(index)) for index in (2, 4, 7, 8))
        if macro_edges == 0 or register_edges == 0:
            problems.append(f"lane {lane} clock never ran, so the probes see no clock")
        if unclocked:
            problems.append(f"{unclocked} lane {lane} register clock pins never saw an edge, "
                            f"so a probe is not where the branch was traced")
        judged[lane][0] += sleeping
        judged[lane][1] += after_running
        judged[lane][2] = max(judged[lane][2], latest)
        judged[lane][3] = window
    for problem in problems:
        say(f"  {arguments}: {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Check that each lane clock stops in link sleep.")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate instead of the RTL")
    parser.add_argument("--rtl-dir", type=Path, help="folder with a copy of the RTL files")
    parser.add_argument("--work", type=Path, help="build and run folder")
    parser.add_argument("--all-runs", action="store_true", help="every run of the bench, not only the sleep runs")
    args = parser.parse_args()

    kind = "netlist" if args.netlist else "rtl"
    build_dir = Path(os.environ.get("BUILD_DIR", "build/pollux_thp"))
    own_dir = Path(os.environ.get("OWN_DIR") or build_dir / "own_checks")
    work = args.work or own_dir / ("lane_clock_" + (args.netlist.stem if args.netlist else "rtl"))
    work = (ROOT / work).resolve()
    started = time.monotonic()
    failed = []
    try:
        if args.netlist and args.rtl_dir:
            raise CheckError("give either --netlist or --rtl-dir")
        netlist = (ROOT / args.netlist).resolve() if args.netlist else None
        rtl_dir = (ROOT / args.rtl_dir).resolve() if args.rtl_dir else None
        if netlist and not netlist.is_file():
            raise CheckError(f"missing netlist {netlist}")
        if rtl_dir and not rtl_dir.is_dir():
            raise CheckError(f"missing RTL folder {rtl_dir}")
        work.mkdir(parents=True, exist_ok=True)
        say(f"lane clocks in sleep on {netlist or rtl_dir or SOURCE / 'rtl'}, bench from {SOURCE}")
        binary, period = build_bench(netlist, rtl_dir, work, kind)

        # Run the bench and judge each lane
        runs = RUNS
        if args.all_runs:
            runs = json.loads(DESIGN_JSON.read_text())["bench"]["plusargs"]
        judged = {0: [0, 0, -1, 0], 1: [0, 0, -1, 0]}
        failed = [arguments for arguments in runs if not judge_run(binary, arguments, period, work, kind, judged)]

        # Check that the runs held each lane asleep long enough to judge
        # The last edge after a sleep at a boundary must fall on the window's
        # last cycle, which shows that the window is no longer than the design needs.
        for lane, (sleeping, after_running, latest, window) in judged.items():
            say(f"lane {lane} judged asleep for {sleeping} cycles, {after_running} sleeps after running, "
                f"last edge {latest} cycles into the {window}-cycle window")
            if sleeping < MIN_SLEEPING_CYCLES or after_running < MIN_AFTER_RUNNING:
                failed.append(f"lane {lane} slept too little to judge, at least {MIN_SLEEPING_CYCLES} cycles "
                              f"and {MIN_AFTER_RUNNING} sleep after running are needed")
            elif latest != window:
                failed.append(f"lane {lane} saw its last edge {latest} cycles into a sleep, not at the window's "
                              f"{window}, so the window no longer matches lane control")
    except CheckError as error:
        say(str(error))
        say("FAIL")
        return 1
    except Exception as error:
        say(f"stopped by {type(error).__name__}: {error}")
        say("FAIL")
        return 1

    if failed:
        say(f"failed: {'; '.join(failed)}, in {time.monotonic() - started:.0f} s")
        say("FAIL")
        return 1
    say(f"{len(runs)} runs, both lane clocks stopped in sleep, in {time.monotonic() - started:.0f} s")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
