#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

# Flops and latches without an asynchronous set or reset, with the inputs
# that their clock samples
SYNCHRONOUS = {
    "$dff": ("D",),
    "$dffe": ("D", "EN"),
    "$sdff": ("D", "SRST"),
    "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"),
    "$dlatch": ("D", "EN"),
}
ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
STATEFUL = re.compile(r"ff|latch|mem|^\$_?sr", re.I)
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}

# The design is flattened, and every static test input is tied to its
# functional value, so that a reset ORed with scan_mode reads as the reset.
# The front end's buffers are removed first, as they hide synchronous resets
# and enables from opt_dff.
YOSYS_SCRIPT = """{libraries}read_slang --ignore-assertions --top {top} {files}
hierarchy -check -top {top}
flatten
{static}opt_clean
opt_expr
opt_dff
write_json {netlist}
"""


class CheckError(Exception):
    pass


def elaborate(design, libraries, static, work):
    tie = "".join(f"delete -port {design['top']}/{name}\nconnect -set {name} 1'b0\n" for name in static)
    reads = "".join(f"read_liberty -lib {path}\n" if path.endswith(".lib") else f"read_verilog -sv -lib {path}\n"
                    for path in libraries)
    script = work / "elaborate.ys"
    script.write_text(YOSYS_SCRIPT.format(libraries=reads, top=design["top"],
                                          files=" ".join(design["files"]), static=tie,
                                          netlist=work / "netlist.json"))
    run = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)],
                         stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if run.returncode != 0:
        errors = [line for line in (work / "yosys.log").read_text().splitlines() if "ERROR" in line or "error:" in line]
        raise CheckError(f"elaboration failed: {' / '.join(errors[:3]) or 'see ' + str(work / 'yosys.log')}")
    netlist = json.loads((work / "netlist.json").read_text())
    return netlist["modules"][design["top"]], {name for name, module in netlist["modules"].items()
                                                if module.get("attributes", {}).get("blackbox")}


# NAMES
# A bit is named after the shortest user-visible net that carries it, and a
# register after its cell, which the front end calls $driver$<register>.
def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    return names


def register(name, cell, names):
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    return name if not name.startswith("$") else names.get(cell["connections"]["Q"][0], name)


# COMBINATIONAL FANOUT
# Bitwise cells and the data inputs of multiplexers pass a bit to its own
# lane only; every other input reaches all outputs of its cell.
def lane_only(cell, pin):
    return cell["type"] in BITWISE | {"$bwmux"} or cell["type"] in ("$mux", "$pmux") and pin in ("A", "B")


def fanout(cell, pin, position):
    connections = cell["connections"]
    if not lane_only(cell, pin):
        return [bit for port, direction in cell["port_directions"].items() if direction == "output"
                for bit in connections[port]]
    output = connections["Y"]
    lanes = [output[position % len(output)]] if position < len(output) or cell["type"] == "$pmux" else []
    width = len(connections[pin])
    if cell["type"] in BITWISE and position == width - 1 and int(cell["parameters"].get(f"{pin}_SIGNED", "0"), 2):
        lanes += output[width:]
    return lanes


def classify(cell, blackboxes):
    kind = cell["type"]
    if kind in SYNCHRONOUS or kind in ASYNCHRONOUS or kind in blackboxes:
        return kind
    if kind == "$memwr_v2":
        return "memory write"
    if kind == "$memrd_v2":
        return "memory read" if int(cell["parameters"]["CLK_ENABLE"], 2) else "logic"
    if not kind.startswith("$") or STATEFUL.search(kind):
        raise CheckError(f"cell type {kind} is neither logic nor a known flop")
    return "logic"


def check(module, blackboxes, resets):
    names = bit_names(module)
    outputs = {bit for name, port in module["ports"].items() if port["direction"] == "output"
               for bit in port["bits"] if isinstance(bit, int)}
    for name in resets:
        if name not in module["ports"]:
            raise CheckError(f"reset port {name} is not a port of the top")

    cells = list(module["cells"].items())
    kinds = [classify(cell, blackboxes) for _, cell in cells]
    sources = {name: set(module["ports"][name]["bits"]) for name in resets}
    readers = collections.defaultdict(list)
    for index, (name, cell) in enumerate(cells):
        if kinds[index] in ASYNCHRONOUS:
            sources.setdefault(register(name, cell, names), set()).update(cell["connections"]["Q"])
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for position, bit in enumerate(bits):
                    if isinstance(bit, int):
                        readers[bit].append((index, port, position))

    for name in resets:
        if not any(readers[bit] or bit in outputs for bit in sources[name]):
            raise CheckError(f"reset port {name} drives nothing in the elaborated design")
    if not any(kind in SYNCHRONOUS for kind in kinds):
        raise CheckError("the elaborated design holds no synchronous flop")

    # SOURCES FORWARD
    # Each source is followed through logic alone. A flop whose D input is the
    # source itself is the first stage of a synchronizer.
    violations = collections.defaultdict(collections.Counter)
    first_stages = set()
    for source, source_bits in sorted(sources.items()):
        seen = set(source_bits)
        spread = set()
        queue = list(source_bits)
        while queue:
            bit = queue.pop()
            if bit in outputs:
                violations[(source, f"output {names[bit]}")][""] += 1
            for index, port, position in readers[bit]:
                name, cell = cells[index]
                kind = kinds[index]
                if kind in SYNCHRONOUS and port in SYNCHRONOUS[kind]:
                    sink = register(name, cell, names)
                    if port == "D" and bit in source_bits:
                        first_stages.add(sink)
                    else:
                        violations[(source, f"flop {sink}")][port] += 1
                elif kind in ("memory write", "memory read"):
                    memory = cell["parameters"]["MEMID"].lstrip("\\")
                    violations[(source, f"{kind} {memory}")][port] += 1
                elif kind in blackboxes:
                    violations[(source, f"{kind} {name}")][port] += 1
                elif kind == "logic":
                    if not lane_only(cell, port):
                        if index in spread:
                            continue
                        spread.add(index)
                    for next_bit in fanout(cell, port, position):
                        if isinstance(next_bit, int) and next_bit not in seen:
                            seen.add(next_bit)
                            queue.append(next_bit)
    return sources, violations, first_stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description with top, files and reset ports")
    parser.add_argument("--library", action="append", default=[], help="Liberty or Verilog of a cell that stays a black box")
    parser.add_argument("--static", action="append", default=[], help="test input tied to 0 in function")
    parser.add_argument("--work", default="build/reset_check")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(pathlib.Path(args.design).read_text())
        resets = [entry["port"] for entry in [design["reset"]] + design.get("more_resets", [])]
        for path in args.library + design["files"]:
            if not pathlib.Path(path).is_file():
                raise CheckError(f"no such file {path}")
        module, blackboxes = elaborate(design, args.library, args.static, work)
        sources, violations, first_stages = check(module, blackboxes, resets)
    except KeyError as error:
        print(f"RESET ERROR no entry {error} in the design description or the netlist")
        return 2
    except (CheckError, OSError, json.JSONDecodeError) as error:
        print(f"RESET ERROR {error}")
        return 2

    for (source, sink), pins in sorted(violations.items()):
        inputs = ", ".join(f"{pin} {count} bits" if count > 1 else pin for pin, count in sorted(pins.items()) if pin)
        print(f"RESET VIOLATION {source} -> {sink}{f' ({inputs})' if inputs else ''}")
    for stage in sorted(first_stages):
        print(f"RESET INFO synchronizer first stage {stage}")
    summary = (f"from {', '.join(resets)} and {len(sources) - len(resets)} asynchronously reset registers, "
               f"{len(first_stages)} synchronizer first stages")
    verdict = "FAIL" if violations else "PASS"
    print(f"RESET VERDICT {verdict} {len(violations)} violations, {summary}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
