#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
HOLD_NAME = re.compile(r"hold\d+$")
STAGES = ("4_cts", "5_1_grt", "6_final")
MODES = ("func", "shift")
CLASSES = ("scan step", "SRAM input", "register to register", "port path", "clock gate enable",
           "bank input", "other")
SRAM_GROUPS = {"addr_in": "address", "wd_in": "write data", "we_in": "write enable/mask",
               "w_mask_in": "write enable/mask", "ce_in": "chip enable"}


# CLASSES
def sram_group(pin):
    return SRAM_GROUPS.get(pin.split("[")[0], "other")


def sink_class(sink, cell, source_is_port):
    """Class of a hold endpoint by its sink pin, and by a port start for data pins."""
    if "/" not in sink:
        return "port path", "output port"
    pin = sink.rsplit("/", 1)[1]
    if cell.startswith("fakeram"):
        return "SRAM input", f"{cell} {sram_group(pin)}"
    if cell.startswith("ICG") and pin in ("ENA", "SE"):
        return "clock gate enable", pin
    if pin == "SI":
        return "scan step", cell
    if cell == "cgn_bank":
        return "bank input", pin.split("[")[0]
    if pin in ("D", "SE") or cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return ("port path", "input port") if source_is_port else ("register to register", cell)
    return "other", f"{cell}/{pin}"


def level_files(level, build):
    name = f"cgn_{level}"
    libs = [] if level == "bank" else [str(build / "cgn_bank" / "cgn_bank_fast.lib")]
    return name, libs


# SESSIONS
def run_session(level, stage, mode, build, work, threads):
    name, libs = level_files(level, build)
    out = work / level / f"{stage}_{mode}"
    out.mkdir(parents=True, exist_ok=True)
    if stage == "4_cts":
        parasitics = "placement"
    elif stage == "5_1_grt":
        parasitics = "global_routing"
    else:
        parasitics = str(build / "signoff" / name / "parasitics" / "FF.spef")
    liberty = build / "signoff" / name / "liberty" / "opt/orfs/flow/platforms/asap7/lib/NLDM"
    if not list(liberty.glob("asap7sc7p5t_SEQ_*_FF_*.lib")):
        raise RuntimeError(f"no sign-off flop libraries in {liberty}")
    env = dict(os.environ, INPUT_DB=str(build / name / f"{stage}.odb"), SIGNOFF_LIBERTY=str(liberty),
               SDC_FILE=str(REPO / "constraints" / f"{name}_{mode}.sdc"), PARASITICS=parasitics,
               LEVEL_LIBS=" ".join(libs), OUTPUT_DIR=str(out), THREADS=str(threads))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = out / "session.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", str(threads),
                                 str(REPO / "scripts" / "hold_error.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "HOLD_ERROR_DONE" not in text:
        raise RuntimeError(f"session {level} {stage} {mode} failed, see {log}")
    return out


def read_session(out):
    checks = json.loads((out / "paths.json").read_text())["checks"]
    ends = {}
    for check in checks:
        path = check["source_path"]
        hold_delay = 0.0
        for before, after in zip(path, path[1:]):
            if HOLD_NAME.match(after["instance"]) and after["pin"].endswith("/Y") \
                    and before["instance"] == after["instance"]:
                hold_delay += after["arrival"] - before["arrival"]
        ends[check["endpoint"]] = {
            "slack": check["slack"] * 1e12, "start": check["startpoint"], "cell": path[-1]["cell"],
            "hold_delay": hold_delay * 1e12}
    if not ends:
        raise RuntimeError(f"no hold checks in {out}")
    fanout = {}
    for line in (out / "hold_fanout.tsv").read_text().splitlines():
        fields = line.split("\t")
        fanout[fields[0]] = set(fields[2:])
    return ends, fanout


# STATISTICS
def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def signoff_slacks(build, name, mode):
    """Per-endpoint FF hold slack from sign-off's own table, in ps."""
    table = build / "signoff" / name / "timing" / mode / "FF" / "sta.tsv"
    slacks = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            slacks[fields[5]] = float(fields[4]) * 1e3
    if not slacks:
        raise RuntimeError(f"no hold slacks in {table}")
    return slacks


def report(level, mode, sessions, build):
    name, _ = level_files(level, build)
    final, final_fanout = sessions["6_final"]
    classes = {end: sink_class(end, data["cell"], "/" not in data["start"]) for end, data in final.items()}

    # CROSS-CHECK AGAINST SIGN-OFF
    signoff = signoff_slacks(build, name, mode)
    common = [end for end in final if end in signoff]
    differences = [abs(final[end]["slack"] - signoff[end]) for end in common]
    print(f"\n{name} {mode}: {len(final)} hold endpoints at FF, {len(common)} in sign-off's table "
          f"({len(signoff)}), largest difference {max(differences):.2f} ps, "
          f"worst {min(data['slack'] for data in final.values()):.2f} ps "
          f"(sign-off {min(signoff.values()):.2f} ps)")
    if len(common) != len(final) or len(common) != len(signoff):
        raise RuntimeError(f"{name} {mode}: endpoints differ from sign-off's table")

    # ERROR OF EACH STAGE
    # The error is the stage's slack less sign-off's, so a positive error is optimistic. An
    # endpoint is left out (excl) where a hold buffer that the stage did not hold drives it. The
    # last column takes only the endpoints below 30 ps at sign-off.
    print(f"{'class':22s} {'stage':8s} {'ends':>6s} {'excl':>5s} {'mean':>7s} {'p5':>7s} {'p50':>7s} "
          f"{'p95':>7s} {'max opt':>8s} {'opt <30':>8s}")
    for stage in STAGES[:2]:
        ends, fanout = sessions[stage]
        changed = set()
        for buffer in set(final_fanout) - set(fanout):
            changed |= final_fanout[buffer]
        for buffer in set(fanout) - set(final_fanout):
            changed |= fanout[buffer]
        missing = [end for end in final if end not in ends]
        if missing:
            raise RuntimeError(f"{name} {mode} {stage}: {len(missing)} endpoints not timed, "
                               f"for example {missing[0]}")
        for label in CLASSES:
            members = [end for end in final if classes[end][0] == label]
            if not members:
                continue
            kept = [end for end in members if end not in changed]
            errors = [ends[end]["slack"] - final[end]["slack"] for end in kept]
            near = [ends[end]["slack"] - final[end]["slack"] for end in kept if final[end]["slack"] < 30]
            if not errors:
                print(f"{label:22s} {stage:8s} {len(members):6d} {len(members):5d}")
                continue
            print(f"{label:22s} {stage:8s} {len(members):6d} {len(members) - len(kept):5d} "
                  f"{statistics.mean(errors):7.2f} {percentile(errors, 0.05):7.2f} "
                  f"{percentile(errors, 0.5):7.2f} {percentile(errors, 0.95):7.2f} "
                  f"{max(0.0, max(errors)):8.2f} {max([0.0] + near):8.2f}")

    # SLACK AT SIGN-OFF
    # Bare slack is the slack less the cell delay of the hold buffers on the worst path (held),
    # with their wires and loads left as they are.
    print(f"{'class':22s} {'ends':>6s} {'<10':>5s} {'<20':>5s} {'<30':>5s} {'held':>5s} "
          f"{'bare p5':>8s} {'bare p50':>8s} {'bare<0':>6s}")
    for label in CLASSES:
        members = [final[end] for end in final if classes[end][0] == label]
        if not members:
            continue
        counts = [sum(data["slack"] < limit for data in members) for limit in (10, 20, 30)]
        bare = [data["slack"] - data["hold_delay"] for data in members if data["hold_delay"] > 0]
        line = f"{label:22s} {len(members):6d} {counts[0]:5d} {counts[1]:5d} {counts[2]:5d} {len(bare):5d}"
        if bare:
            line += f" {percentile(bare, 0.05):8.1f} {percentile(bare, 0.5):8.1f} {sum(s < 0 for s in bare):6d}"
        print(line)

    # SRAM GROUPS
    groups = {}
    for end, (label, detail) in classes.items():
        if label == "SRAM input":
            groups.setdefault(detail, []).append(final[end]["slack"])
    for detail, slacks in sorted(groups.items()):
        print(f"  {detail:40s} {len(slacks):5d} ends, worst {min(slacks):6.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Hold slack by stage against sign-off, by endpoint class")
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--build", type=Path, default=REPO / "build")
    parser.add_argument("--work", type=Path, default=REPO / "build" / "checks" / "hold_error")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read the sessions' earlier results")
    args = parser.parse_args()

    jobs = [(stage, mode) for mode in MODES for stage in STAGES]
    outputs = {}
    if args.reuse:
        outputs = {job: args.work / args.level / f"{job[0]}_{job[1]}" for job in jobs}
    else:
        with concurrent.futures.ThreadPoolExecutor(args.sessions) as pool:
            futures = {job: pool.submit(run_session, args.level, *job, args.build, args.work, args.threads)
                       for job in jobs}
            outputs = {job: future.result() for job, future in futures.items()}

    print("Hold slack at FF in ps: 4_cts on placement estimates, 5_1_grt on estimates from the global "
          "routes kept in the database, 6_final on sign-off's FF SPEF.")
    for mode in MODES:
        sessions = {stage: read_session(outputs[(stage, mode)]) for stage in STAGES}
        report(args.level, mode, sessions, args.build)


if __name__ == "__main__":
    sys.exit(main())
