import argparse
import json
import pathlib
import re
import subprocess
import sys
import time


def strip_port(source, target, port):
    text = source.read_text()
    header_end = text.index(");")
    header = text[:header_end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:].split(",")]
    if port not in names:
        sys.exit(f"equivalence: the netlist has no port {port}")
    kept = [name for name in names if name != port]
    body, count = re.subn(rf"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+{re.escape(port)};",
                          rf"\1wire\2 {port};", text[header_end:], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: no output declaration of {port} in the netlist")
    target.write_text(header[:opening + 1] + "\n    " + ",\n    ".join(kept) + "\n" + body)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    folder = pathlib.Path(options.folder)
    if folder.resolve() != folder:
        sys.exit(f"equivalence: {folder} is not a resolved path")
    inputs = folder / "inputs"
    for name in ("netlist.v", "reference.v", "reference.v.boxes"):
        if not (inputs / name).is_file():
            sys.exit(f"equivalence: missing {inputs / name}")

    # The scan outputs carry the chains in the netlist and a constant in the
    # RTL, so they leave both sides.
    strip_port(inputs / "netlist.v", inputs / "netlist_functional.v", options.scan_out)

    job = folder / "job.yaml"
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist_functional.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        f"constants: {{{options.scan_enable}: 0}}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(options.clock) > 1:
        lines.append("control_rule: off")
    job.write_text("\n".join(lines) + "\n")

    start = time.monotonic()
    with open(folder / "run.log", "w") as log:
        result = subprocess.run(["eqcheck", "--config", job.name], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    verdicts = [line for line in (folder / "run.log").read_text().splitlines() if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict in run.log"
    summary = {"exit": result.returncode, "seconds": round(seconds, 1), "verdict": verdict}
    (folder / "result.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"equivalence {options.top}: exit {result.returncode} in {seconds:.0f} s: {verdict}")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
