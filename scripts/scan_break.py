import argparse
import pathlib
import re
import sys


def chain_members(report, module, chain):
    members = []
    inside = False
    for line in pathlib.Path(report).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            inside = fields[1] == str(chain) and fields[2] == module
        elif inside and line.startswith("  "):
            members.append(line.strip())
    return members


# The scan input connection of one instance: the span inside .SI( ... ),
# where an escaped name runs to the next white space.
def scan_input_span(text, instance):
    match = re.search(r"(?<!\S)" + re.escape(instance) + r"\s+\(", text)
    if match is None:
        sys.exit(f"scan break: no instance {instance} in the netlist")
    end = text.index(";", match.end())
    pin = text.find(".SI(", match.end(), end)
    if pin < 0:
        sys.exit(f"scan break: instance {instance} has no SI connection")
    start = pin + len(".SI(")
    index = start
    while text[index] != ")":
        if text[index] == "\\":
            while not text[index].isspace():
                index += 1
        index += 1
    return start, index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the chain report of scripts/scan_chains.py")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--positions", type=int, nargs=2, required=True, help="flop positions counted from scan_in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.report, args.module, args.chain)
    first, second = sorted(args.positions)
    if second >= len(members):
        sys.exit(f"scan break: chain {args.chain} of {args.module} has {len(members)} flops")
    text = pathlib.Path(args.netlist).read_text()
    spans = [scan_input_span(text, members[position]) for position in (first, second)]
    nets = [text[start:end] for start, end in spans]
    (start_a, end_a), (start_b, end_b) = sorted(spans)
    net_a, net_b = (nets if spans[0] < spans[1] else nets[::-1])
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    pathlib.Path(args.out).write_text(text)
    print(f"scan break: chain {args.chain} of {args.module}, SI of flop {first} ({members[first]}) "
          f"and flop {second} ({members[second]}) swapped, {second - first} flops cut out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
