#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from hold_error import CLASSES, sink_class

REPO = Path(__file__).resolve().parent.parent
STAGES = (("4_cts", "tree"), ("5_1_grt", "global route"), ("5_2_eco", "after routing"),
          ("6_final", "after routing"))
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def run(tcl_env, log, threads):
    env = dict(os.environ, THREADS=str(threads), **tcl_env)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(threads),
                                 str(REPO / "scripts" / "hold_census.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"openroad failed, see {log}")


# SIGN-OFF POWER SET-UP
def power_setup(build, name):
    folder = build / "signoff" / name / "power"
    script = (folder / "power.tcl").read_text()
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', script, re.M)
    activity = re.search(r'^set ::so::annotate "(.*)"$', script, re.M)
    if not (libs and spef and activity):
        raise RuntimeError(f"libraries, SPEF or activity not found in {folder / 'power.tcl'}")
    return {"POWER_LIBS": " ".join(re.findall(r'"([^"]+)"', libs[1])), "SPEF": spef[1],
            "ACTIVITY": activity[1], "PORT_LOADS": str(folder / "ports.sdc")}


def macro_power(build, name, cells):
    """mW that sign-off adds to each copy of a macro: the limits' macro_mw, and a bank's own run."""
    limits = tomllib.loads((REPO / "signoff" / f"{name}.limits.toml").read_text())
    added = dict(limits.get("power", {}).get("macro_mw", {}))
    if any(master == "cgn_bank" for master, _, _ in cells.values()):
        report = json.loads((build / "signoff" / "cgn_bank" / "report.json").read_text())
        added["cgn_bank"] = report["figures"]["power_mw"]
    return sum(added.get(master, 0.0) for master, _, _ in cells.values()), added


def buffer_class(start, end, sinks):
    """Class of a buffer by the pins that its chain drives, or else by its worst hold path's endpoint."""
    found = {sink_class(*sink.rsplit(" ", 1), "/" not in start) + (sink.rsplit("/", 1)[0],)
             for sink in sinks}
    labels = {label for label, _, _ in found}
    mixed = ""
    if "other" in labels:
        mixed = "logic"
    elif len(labels) > 1:
        mixed = " + ".join(sorted(labels))
    if mixed:
        found = {sink_class(*end.rsplit(" ", 1), "/" not in start) + (end.rsplit("/", 1)[0],)}
    label, detail, _ = next(iter(found))
    if label == "SRAM input":
        return label, {(instance, detail.split(" ", 1)[1]) for _, detail, instance in found}, mixed
    return label, detail, mixed


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by the endpoint that they serve")
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--build", type=Path, default=REPO / "build")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "checks" / "hold_census")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the sessions' earlier results")
    args = parser.parse_args()
    name = f"cgn_{args.level}"
    work = args.work / args.level
    work.mkdir(parents=True, exist_ok=True)

    # SESSIONS
    if not args.reuse:
        setup = power_setup(args.build, name)
        final = {"INPUT_DB": str(args.build / name / "6_final.odb"), "OUTPUT_DIR": str(work),
                 "SDC_FILE": str(REPO / "constraints" / f"{name}_func.sdc"), **setup}
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            jobs = [pool.submit(run, final, work / "census.log", args.threads)]
            for stage, _ in STAGES:
                jobs.append(pool.submit(run, {"INPUT_DB": str(args.build / name / f"{stage}.odb"), "POWER_LIBS": "",
                                              "OUTPUT": str(work / f"{stage}.names")}, work / f"{stage}.log", 1))
            for job in jobs:
                job.result()
        if "HOLD_CENSUS_DONE" not in (work / "census.log").read_text():
            raise RuntimeError(f"census session did not finish, see {work / 'census.log'}")

    # FIRST STAGE OF EACH BUFFER
    added_at = {}
    for stage, label in STAGES:
        for buffer in (work / f"{stage}.names").read_text().split():
            added_at.setdefault(buffer, label)

    # CELLS AND POWER
    cells = {}
    for line in (work / "cells.tsv").read_text().splitlines():
        inst, master, kind, area = line.split("\t")
        cells[inst] = (master, kind, float(area))
    power = {}
    for line in (work / "power.tsv").read_text().splitlines():
        fields = line.split("\t")
        power[fields[0]] = sum(float(value) for value in fields[1:4]) * 1e3
    if set(power) != set(cells):
        raise RuntimeError("the power table and the database name different instances")
    added_mw, macros = macro_power(args.build, name, cells)
    total_mw = sum(power.values()) + added_mw
    print(f"{name}: sign-off power reproduced as {sum(power.values()):.2f} mW of instances at TT "
          f"+ {added_mw:.2f} mW for the macros ({', '.join(f'{m} {v:g} mW' for m, v in macros.items())}) "
          f"= {total_mw:.2f} mW")

    # CLASSES
    census = defaultdict(list)
    by_path = set()
    mixes = defaultdict(int)
    srams = defaultdict(int)
    for line in (work / "chains.tsv").read_text().splitlines():
        buffer, master, start, end, sinks = line.split("\t")
        if not sinks or not start:
            raise RuntimeError(f"{buffer}: no sink or no hold path ({line})")
        label, details, mixed = buffer_class(start, end, sinks.split(";"))
        census[label].append(buffer)
        if mixed:
            by_path.add(buffer)
            mixes[f"{label} by its path, drives {mixed}"] += 1
        if label == "other":
            mixes[f"other: {details}"] += 1
        if label == "SRAM input":
            macros = sorted({detail[0] for detail in details})
            groups = " and ".join(sorted({detail[1] for detail in details}))
            srams[(macros[0] if len(macros) == 1 else f"{len(macros)} macros", groups)] += 1
        if buffer not in added_at:
            raise RuntimeError(f"{buffer} is in no stage database")

    # TABLE
    stages = ("tree", "global route", "after routing")
    print(f"{'class':22s} {'count':>6s} {'area um2':>9s} {'tree':>6s} {'grt':>6s} {'routed':>6s} "
          f"{'power mW':>9s} {'share %':>8s} {'path':>6s}")
    for label in CLASSES + ("all hold",):
        buffers = census[label] if label != "all hold" else [b for group in census.values() for b in group]
        if not buffers:
            continue
        by_stage = [sum(added_at[b] == stage for b in buffers) for stage in stages]
        milliwatts = sum(power[b] for b in buffers)
        print(f"{label:22s} {len(buffers):6d} {sum(cells[b][2] for b in buffers):9.2f} "
              f"{by_stage[0]:6d} {by_stage[1]:6d} {by_stage[2]:6d} {milliwatts:9.3f} "
              f"{100 * milliwatts / total_mw:8.3f} {len(by_path.intersection(buffers)):6d}")
    for (macro, group), count in sorted(srams.items()):
        print(f"  SRAM input   {macro:36s} {group:36s} {count:5d}")
    for detail, count in sorted(mixes.items()):
        print(f"  {detail:84s} {count:5d}")

    # TOTALS
    logic = [inst for inst, (master, kind, _) in cells.items() if kind == "CORE" and not PHYSICAL.match(master)]
    hold = [b for group in census.values() for b in group]
    logic_area = sum(cells[inst][2] for inst in logic)
    hold_area = sum(cells[b][2] for b in hold)
    logic_mw = sum(power[inst] for inst in logic)
    hold_mw = sum(power[b] for b in hold)
    print(f"{name}: {len(logic)} standard cells (fill, tap and decap cells left out), {logic_area:.1f} um2, "
          f"{logic_mw:.2f} mW")
    print(f"{name}: hold buffers {len(hold)} ({100 * len(hold) / len(logic):.1f} % of cells), "
          f"{hold_area:.1f} um2 ({100 * hold_area / logic_area:.1f} % of cell area), {hold_mw:.3f} mW "
          f"({100 * hold_mw / logic_mw:.2f} % of the standard cells' power, "
          f"{100 * hold_mw / total_mw:.2f} % of {total_mw:.1f} mW)")


if __name__ == "__main__":
    sys.exit(main())
