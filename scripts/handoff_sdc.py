import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
WRITER = os.path.join(SCRIPTS, "..", "flow", "common", "write_sdc.tcl")
SESSION = os.path.join(SCRIPTS, "sdc_session.tcl")
LEVELS = ["cgn_bank", "cgn_top"]
MODES = ["func", "shift"]
CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
THREADS = 4

# Commands that sign-off counts as exceptions, each of which needs its reason beside it
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay",
              "set_min_delay", "set_clock_groups", "set_disable_timing", "set_logic_zero",
              "set_logic_one")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commands(text):
    return [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


# A hand-off SDC must load in a tool that has none of this machine's files.
def standalone_faults(text):
    faults = []
    for line in commands(text):
        if re.match(r"\s*source\b", line):
            faults.append(f"sources a file ({line.strip()})")
        elif "at_mean_arrival" in line or "mean_clock_arrival" in line:
            faults.append(f"calls the sign-off helper ({line.strip()[:80]})")
        elif re.match(r"\s*set_(input|output)_delay\b", line) and "-reference_pin" not in line:
            faults.append(f"has a port budget without a reference register ({line.strip()[:80]})")
    return faults


def reasons(source_text):
    found = {}
    block = []
    for line in source_text.splitlines():
        stripped = line.strip()
        if stripped.startswith("#"):
            block.append(stripped)
            continue
        words = stripped.split()
        if words and words[0] in EXCEPTIONS and block:
            found.setdefault(words[0], block)
        block = []
    return found


# WRITING
# write_sdc gives the constraints as the timer holds them, in the units that the committed file
# set but without its set_units, and repeats the macros' derates for each corner's copy of their
# view. The units line is put back and the repeats dropped.
def write(arguments):
    os.makedirs(arguments.output, exist_ok=True)
    runs = {"cgn_bank": arguments.bank, "cgn_top": arguments.top}
    failures = 0
    for level in arguments.levels:
        run = runs[level]
        for mode in MODES:
            source = os.path.join("constraints", f"{level}_{mode}.sdc")
            raw = os.path.join(arguments.output, f"{level}_{mode}_raw.sdc")
            target = os.path.join(arguments.output, f"{level}_{mode}.sdc")
            log_path = os.path.join(arguments.output, f"{level}_{mode}.log")
            environment = dict(os.environ)
            environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
            environment.update({
                "THREADS": str(THREADS), "INPUT_DB": os.path.join(run, "6_final.odb"),
                "SPEF_FILE": os.path.join(run, "6_final.spef"), "SDC_FILE": source, "OUTPUT": raw,
                "BANK_DIR": arguments.bank if level == "cgn_top" else "",
            })
            with open(log_path, "w") as log:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), WRITER],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT)
            with open(log_path) as log:
                lines = log.read().splitlines()
            references = [line.split()[1:] for line in lines if line.startswith("REFERENCE ")]
            if result.returncode != 0 or not os.path.exists(raw) or not references:
                print(f"FAIL write {level} {mode}: no SDC from the session, see {log_path}")
                failures += 1
                continue

            with open(raw) as handle:
                written = handle.read()
            with open(source) as handle:
                source_text = handle.read()
            exception_reasons = reasons(source_text)
            faults = []
            body = []
            seen = set()
            explained = set()
            for line in written.splitlines():
                if not line.startswith("#"):
                    if line in seen:
                        continue
                    seen.add(line)
                word = line.split()[0] if line.split() else ""
                if word in EXCEPTIONS and word not in explained:
                    if word not in exception_reasons:
                        faults.append(f"{word} has no reason in {source}")
                    body.extend(exception_reasons.get(word, []))
                    explained.add(word)
                body.append(line)

            header = [f"# {level}, {mode} mode: {source} as read on the routed database "
                      f"{os.path.join(run, '6_final.odb')}, written by write_sdc."]
            for clock, pin in references:
                header.append(f"# Port budgets on {clock} count from {pin}, the register nearest the mean "
                              "clock arrival at the slow, typical and fast corners at once.")
            units = [line.strip() for line in commands(source_text) if line.strip().startswith("set_units")]
            if not units:
                faults.append(f"{source} sets no units, in which write_sdc wrote the values")
            header += units[:1]
            text = "\n".join(header + body) + "\n"
            faults += standalone_faults(text)
            for fault in faults:
                print(f"FAIL write {level} {mode}: {fault}")
            failures += len(faults) > 0
            with open(target, "w") as handle:
                handle.write(text)
            os.remove(raw)
            print(f"write {level} {mode}: {target}, " + ", ".join(f"{clock} at {pin}" for clock, pin in references))
    return failures


# SIGN-OFF FIGURES
# Sign-off's slack is taken only where its report was made on the same routed database.
def signoff_figures(signoff, run, name):
    report = os.path.join(signoff, name, "report.json")
    database = os.path.join(run, "6_final.odb")
    if not os.path.exists(report) or not os.path.exists(database):
        return {}, "no sign-off report"
    with open(report) as handle:
        data = json.load(handle)
    if data.get("inputs", {}).get(database) != sha256(database):
        return {}, "sign-off report of another database"
    return data.get("figures", {}), report


# PLAIN SESSION
# Each written SDC is loaded once in OpenSTA with the hand-off's netlist, SPEF and, at the top,
# the bank's Liberty views. The session fails on any line that is not read, on any warning
# while reading, and on any loaded net without parasitics.
def check_one(handoff, level, mode, work):
    folder = os.path.join(handoff, level)
    sdc = os.path.join(folder, f"{level}_{mode}_resolved.sdc")
    log_path = os.path.join(work, f"{level}_{mode}.log")
    if not os.path.exists(sdc):
        return None, [f"no SDC {sdc}"]
    with open(sdc) as handle:
        text = handle.read()
    faults = standalone_faults(text)
    if faults:
        return None, faults

    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "LEVEL": level, "SDC": sdc, "NETLIST": os.path.join(folder, f"{level}.v"),
        "SPEF": os.path.join(folder, f"{level}_{{code}}.spef"),
        "BANK_VIEWS": os.path.join(handoff, "cgn_bank", "cgn_bank_{corner}.lib") if level == "cgn_top" else "",
    })
    with open(log_path, "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", SESSION],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()

    faults = []
    if "SDC_BEGIN" not in lines or "SDC_END" not in lines:
        stop = [line for line in lines if line.startswith(("SDC_ERROR", "Error"))]
        return None, [f"the session stopped ({stop[0] if stop else 'exit ' + str(result.returncode)}), see {log_path}"]
    read = lines[lines.index("SDC_BEGIN") + 1:lines.index("SDC_END")]
    noise = [line for line in read if re.match(r"(Warning|Error)\b", line)]
    faults += [f"{line} (see {log_path})" for line in noise[:3]]
    echoed = [line for line in read if line.strip() and not re.match(r"(Warning|Error)\b", line)]
    expected = [line for line in text.splitlines() if line.strip()]
    if echoed != expected:
        faults.append(f"read {len(echoed)} of {len(expected)} lines")
    for line in lines:
        match = re.match(r"ANNOTATION (\S+) unannotated (\d+) unloaded \d+ ?(.*)", line)
        if match and int(match.group(2)) > 0:
            faults.append(f"{match.group(2)} loaded nets without parasitics at {match.group(1)}, such as {match.group(3)}")
    if len([line for line in lines if line.startswith("ANNOTATION ")]) != len(CORNER_CODES):
        faults.append("the parasitics were not counted at every corner")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) setup (\S+) hold (\S+)", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if result.returncode != 0 or len(figures) != len(CORNER_CODES):
        faults.append(f"no slack at every corner (exit {result.returncode}), see {log_path}")
    return figures, faults


def check(handoff, signoff, runs, work, names=None):
    os.makedirs(work, exist_ok=True)
    rows = []
    notes = []
    failures = 0
    for level, run in runs.items():
        official, origin = signoff_figures(signoff, run, (names or {}).get(level, level))
        notes.append(f"{level}: sign-off figures from {origin}")
        for mode in MODES:
            figures, faults = check_one(handoff, level, mode, work)
            for fault in faults:
                print(f"FAIL sdc {level} {mode}: {fault}")
            if faults:
                failures += 1
                continue
            print(f"PASS sdc {level} {mode}: every line read, every loaded net annotated")
            for corner, code in CORNER_CODES.items():
                setup, hold = figures[corner]
                row = [level, mode, code, f"{setup:.1f}", "", f"{hold:.1f}", ""]
                for column, side in ((4, "setup"), (6, "hold")):
                    key = f"{side}_slack_{mode}_{code}_ns"
                    if key in official:
                        row[column] = f"{official[key] * 1000:.1f}"
                rows.append(row)
    header = ["level", "mode", "corner", "setup_ps", "signoff_setup_ps", "hold_ps", "signoff_hold_ps"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return failures, table + [""] + notes


def main():
    parser = argparse.ArgumentParser(description="Write each level's SDC from its routed database, or time the hand-off with it.")
    parser.add_argument("task", choices=["write", "check"])
    parser.add_argument("--bank", default="build/cgn_bank", help="build folder of cgn_bank")
    parser.add_argument("--top", default="build/cgn_top", help="build folder of cgn_top")
    parser.add_argument("--output", default="build/handoff_sdc", help="folder of the written SDC files")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--work", default="build/handoff_sdc/check")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    arguments = parser.parse_args()

    if arguments.task == "write":
        failures = write(arguments)
        print(f"handoff-sdc write: {2 * len(arguments.levels) - failures} passed, {failures} failed")
        return 1 if failures else 0
    runs = {level: arguments.bank if level == "cgn_bank" else arguments.top for level in arguments.levels}
    failures, table = check(arguments.handoff, arguments.signoff, runs, arguments.work)
    print("\n".join(table))
    print(f"handoff-sdc check: {2 * len(arguments.levels) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
