#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "mutant_proofs"

# An edit is (file in rtl/, line, text on that line, replacement). A mutant
# copy of a unit is renamed <unit>_mutant; an edit with no mutant copy changes
# the unit itself, which only a bad input does.
PROOFS = {
    # Survivor 104 of mc_channel, first half: in the partition's control
    # loop slot 8 is never released in the cycle that it is issued.
    "queue_release_slot": {
        "harness": "queue_release_slot.sv",
        "units": ["mc_request_queue", "mc_scheduler", "mc_replay_tracker"],
        "mutant": None,
        "edits": [],
        "cut": ["mc_scheduler/w:column_eligible", "mc_scheduler/w:row_eligible", "mc_scheduler/w:winner",
                "mc_scheduler/w:write_mode",
                "mc_request_queue/w:dependent_any",
                "mc_replay_tracker/w:compare_crc", "mc_replay_tracker/w:result_error",
                "mc_replay_tracker/w:offer_addr", "mc_replay_tracker/w:offer_index",
                "mc_replay_tracker/w:lookup_conflict"],
        "engine": "pdr",
        # The tracker releases a held slot as soon as it is pushed.
        "bad": {"mutant": None,
                "edits": [("mc_replay_tracker.sv", 287,
                           "release_select[i] <= ((result_final[0] & check_hold[0]) && check_slot[0] == 6'(i))",
                           "release_select[i] <= (push_hold && push_slot == 6'(i)) || ((result_final[0] & check_hold[0]) && check_slot[0] == 6'(i))")]},
    },
    # Survivor 104 of mc_channel, second half: with that fact, the queue
    # with issued[8] stuck at 0 in the release count matches the queue.
    "queue_release": {
        "harness": "queue_release.sv",
        "units": ["mc_request_queue", "mc_scheduler", "mc_replay_tracker"],
        "mutant": "mc_request_queue",
        "edits": [("mc_request_queue.sv", 307, "~issued[i]", "~(issued[i] & (i != 8))")],
        "cut": [],
        "engine": "dprove",
        # issued[8] stuck at 1 instead: a held slot 8 is never counted free.
        "bad": {"mutant": "mc_request_queue",
                "edits": [("mc_request_queue.sv", 307, "~issued[i]", "~(issued[i] | (i == 8))")]},
    },
    # Survivor 2 of mc_channel: 'start > decremented' stuck at 1 in the
    # column timer, under the scheduler's column rule and the commit rule.
    "column_reload": {
        "harness": "column_reload.sv",
        "units": ["mc_bank_timers"],
        "mutant": "mc_bank_timers",
        "edits": [("mc_bank_timers.sv", 45, "input logic [7:0] start);",
                   "input logic [7:0] start, input logic column_site = 1'b0);"),
                  ("mc_bank_timers.sv", 48, "if (load && start > decremented) begin",
                   "if (load && (column_site || start > decremented)) begin"),
                  ("mc_bank_timers.sv", 132, "load_rcd);", "load_rcd, 1'b1);")],
        "cut": [],
        "engine": "pdr",
        # Stuck at 0 instead: an ACT never loads tRCD.
        "bad": {"mutant": "mc_bank_timers",
                "edits": [("mc_bank_timers.sv", 45, "input logic [7:0] start);",
                           "input logic [7:0] start, input logic column_site = 1'b0);"),
                          ("mc_bank_timers.sv", 48, "if (load && start > decremented) begin",
                           "if (load && !column_site && start > decremented) begin"),
                          ("mc_bank_timers.sv", 132, "load_rcd);", "load_rcd, 1'b1);")]},
    },
    # The one winner that column_rule and queue_release_slot assume.
    "pick_order": {
        "harness": "pick_order.sv",
        "units": ["mc_request_queue", "mc_scheduler"],
        "mutant": None,
        "edits": [],
        "cut": ["mc_scheduler/w:column_eligible", "mc_scheduler/w:row_eligible"],
        "engine": "pdr",
        # A new entry counts as older than the entries below it.
        "bad": {"mutant": None,
                "edits": [("mc_request_queue.sv", 226, "age[i][j] <= 1'b1;", "age[i][j] <= 1'b0;")]},
    },
    # The column rule that column_reload assumes, on the scheduler.
    "column_rule": {
        "harness": "column_rule.sv",
        "units": ["mc_request_queue", "mc_scheduler"],
        "mutant": None,
        "edits": [],
        "cut": ["mc_scheduler/w:winner"],
        "engine": "pdr",
        # The pick ignores write_ok.
        "bad": {"mutant": None,
                "edits": [("mc_scheduler.sv", 81, "(write_mode ? write_ok : read_ok)",
                           "(write_mode ? 16'hffff : read_ok)")]},
    },
    # The other reading of a lost reset of empty: its reset value inverted.
    "tracker_empty_value": {
        "harness": "tracker_empty.sv",
        "units": ["mc_replay_tracker", "mc_power_control"],
        "mutant": "mc_replay_tracker",
        "edits": [("mc_replay_tracker.sv", 311, "empty <= 1'b1;", "empty <= 1'b0;")],
        "cut": [],
        "engine": "dprove",
        # empty that forgets the write list
        "bad": {"mutant": "mc_replay_tracker",
                "edits": [("mc_replay_tracker.sv", 316, "empty <= ~|{valid[0], valid[1], push};",
                           "empty <= ~|{valid[0], push};")]},
    },
    # Top survivor 92 of the function run: rst_n stuck at 1 as the condition
    # of the reset of empty, which then takes its usual next value in reset.
    "tracker_empty_reset": {
        "harness": "tracker_empty.sv",
        "units": ["mc_replay_tracker", "mc_power_control"],
        "mutant": "mc_replay_tracker",
        "edits": [("mc_replay_tracker.sv", 311, "empty <= 1'b1;", "empty <= ~|{valid[0], valid[1], push};")],
        "cut": [],
        "engine": "dprove",
        "bad": {"mutant": "mc_replay_tracker",
                "edits": [("mc_replay_tracker.sv", 316, "empty <= ~|{valid[0], valid[1], push};",
                           "empty <= ~|{valid[0], push};")]},
    },
    # Top survivor 0 of the function run: bit 14 of check[0] stuck at 1 in
    # check_open. An unchecked entry 14 means the check entry is open too.
    "check_open_entry": {
        "harness": "check_open_entry.sv",
        "units": ["mc_replay_tracker"],
        "mutant": "mc_replay_tracker",
        "edits": [("mc_replay_tracker.sv", 108, "& check[k][e]);", "& (check[k][e] | (k == 0 && e == 14)));")],
        "cut": [],
        "engine": "pdr",
        # Bit 0 of check[0] stuck at 0 instead: the first read is never checked.
        "bad": {"mutant": "mc_replay_tracker",
                "edits": [("mc_replay_tracker.sv", 108, "& check[k][e]);", "& check[k][e] & !(k == 0 && e == 0));")]},
    },
    # Top survivor in mc_replay_tracker line 108 when it is confined to
    # check_open[1]: that bit is read by nothing, so it takes any value here.
    "check_open_write": {
        "harness": "check_open_write.sv",
        "units": ["mc_replay_tracker"],
        "mutant": "mc_replay_tracker",
        "edits": [("mc_replay_tracker.sv", 80, "logic [1:0]  check_open;",
                   "logic [1:0]  check_open;\n  logic        check_open_free;"),
                  ("mc_replay_tracker.sv", 108,
                   "check_open[k] = check_open[k] | (valid[k][e] & ~checked[k][e] & check[k][e]);",
                   "check_open[k] = (k == 1) ? check_open_free : check_open[k] | (valid[k][e] & ~checked[k][e] & check[k][e]);")],
        "cut": [],
        "engine": "dprove",
        # The same freedom given to check_open[0], which gates read results.
        "bad": {"mutant": "mc_replay_tracker",
                "edits": [("mc_replay_tracker.sv", 80, "logic [1:0]  check_open;",
                           "logic [1:0]  check_open;\n  logic        check_open_free;"),
                          ("mc_replay_tracker.sv", 108,
                           "check_open[k] = check_open[k] | (valid[k][e] & ~checked[k][e] & check[k][e]);",
                           "check_open[k] = (k == 0) ? check_open_free : check_open[k] | (valid[k][e] & ~checked[k][e] & check[k][e]);")]},
    },
}

PREP = """read_slang --unroll-limit=100000 --top {top} {files}
prep -top {top}
{cut}setundef -undriven -anyseq
setundef -init -zero
hierarchy -smtcheck
flatten
scc -select; simplemap; select -clear
memory_nordff
memory_map -formal
setundef -init -zero
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
formalff -assume
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
setundef -init -zero
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset -map design.aim design.aig
"""

ENGINES = {
    "dprove": "read_aiger design.aig; fold; strash; orpos; &get; &scorr; &put; dprove -T 600",
    "pdr": "read_aiger design.aig; fold; strash; orpos; pdr -T 3000",
}

# A bad input is searched for a failing trace by bounded model checking.
BAD_ENGINE = "read_aiger design.aig; fold; strash; orpos; bmc3 -F 60 -T 1800"


def strip_properties(text):
    # The unit's own SVA properties are checked by the simulator; the formal
    # front end reads immediate assertions only.
    text = re.sub(r"^ *property .*?endproperty\n", "", text, flags=re.S | re.M)
    return re.sub(r"^ *assert property.*\n", "", text, flags=re.M)


def apply_edits(name, text, edits):
    lines = text.split("\n")
    for file, line, old, new in edits:
        if file != name:
            continue
        if old not in lines[line - 1]:
            raise SystemExit(f"{file} line {line} no longer holds '{old}': the RTL has moved, update the proof")
        lines[line - 1] = lines[line - 1].replace(old, new, 1)
    return "\n".join(lines)


def run(name, bad, work):
    spec = PROOFS[name]
    mutant = spec["bad"]["mutant"] if bad else spec["mutant"]
    edits = spec["bad"]["edits"] if bad else spec["edits"]
    folder = work / (name + ("_bad_input" if bad else ""))
    folder.mkdir(parents=True, exist_ok=True)
    harness = (CASES / spec["harness"]).read_text()
    top = re.search(r"^module (\w+)", harness, re.M).group(1)
    files = ["mc_pkg.sv"]
    (folder / "mc_pkg.sv").write_text((ROOT / "rtl" / "mc_pkg.sv").read_text())
    for unit in spec["units"]:
        source = (ROOT / "rtl" / f"{unit}.sv").read_text()
        if mutant != unit:
            source = apply_edits(f"{unit}.sv", source, edits)
        (folder / f"{unit}.sv").write_text(strip_properties(source))
        files.append(f"{unit}.sv")
    if mutant:
        source = apply_edits(f"{mutant}.sv", (ROOT / "rtl" / f"{mutant}.sv").read_text(), edits)
        source = re.sub(rf"^module {mutant}$", f"module {mutant}_mutant", source, flags=re.M)
        (folder / "mutant.sv").write_text(strip_properties(source))
        files.append("mutant.sv")
    (folder / spec["harness"]).write_text(harness)
    files.append(spec["harness"])
    cut = "".join(f"cutpoint {point}\n" for point in spec["cut"])
    (folder / "prep.ys").write_text(PREP.format(top=top, files=" ".join(files), cut=cut))

    prep = subprocess.run(["yosys", "-q", "-l", "prep.log", "prep.ys"], cwd=folder,
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if prep.returncode != 0 or not (folder / "design.aig").exists():
        return name, bad, "error", "the harness did not elaborate, see prep.log"
    try:
        abc = subprocess.run(["yosys-abc", "-c", BAD_ENGINE if bad else ENGINES[spec["engine"]]], cwd=folder,
                             capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        return name, bad, "undecided", "ABC ran past 7,200 s"
    (folder / "abc.log").write_text(abc.stdout + abc.stderr)
    log = abc.stdout
    # With every register paired, dprove ends in a combinational check whose
    # miter must be unsatisfiable.
    if re.search(r"Networks are equivalent|Property proved|Running CEC\.\s*UNSATISFIABLE", log):
        verdict = "proved"
    elif re.search(r"Networks are NOT EQUIVALENT|not equivalent|was asserted|Counter-example|Running CEC\.\s*SATISFIABLE", log, re.I):
        verdict = "refuted"
    else:
        verdict = "undecided"
    last = [line for line in log.splitlines() if line.strip()]
    return name, bad, verdict, last[-1] if last else "no output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--bad-input", action="store_true")
    parser.add_argument("--work", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    names = args.names or list(PROOFS)
    for name in names:
        if name not in PROOFS:
            raise SystemExit(f"no proof named {name}")
    work = pathlib.Path(args.work)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda name: run(name, args.bad_input, work), names))

    passed = failed = 0
    for name, bad, verdict, detail in results:
        wanted = "refuted" if bad else "proved"
        ok = verdict == wanted
        passed += ok
        failed += not ok
        what = "bad input " if bad else ""
        print(f"{'PASS' if ok else 'FAIL'} {what}{name}: {verdict} ({detail.strip()})")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
