import argparse
import os
import shutil
import subprocess
import sys

import handoff_sdc

# Liberty corners and the kit's names for them
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

NOTES = [
    "The kit has a single extraction corner (rcx_patterns.rules). Each level's SS, TT and FF "
    "SPEF files are copies of that one extraction.",
    "SS, TT and FF are the kit's slow, typical and fast corners, the corners of the Liberty views.",
    "Each Liberty view was written in a session with only its own corner loaded, and without "
    "the SDC's driving cell on the inputs.",
    "The bank's SDC files are the port budgets against which the top was timed.",
    "The top's min and max_clock_tree_path count the banks' own clock trees.",
    "Each *_resolved.sdc is the level's SDC as read on its routed database and written by write_sdc, "
    "with every port budget at its reference register and no file sourced. It was loaded once in a "
    "plain OpenSTA session with this hand-off's netlist, SPEF and, at the top, the bank's Liberty "
    "views, with the worst slack below.",
]


# Each view as its hand-off name, its source and the log of the stage that wrote it.
def views(level, run, sdc):
    logs = os.path.join(run, "logs")
    rows = [
        (f"{level}.gds", os.path.join(run, "6_final.gds"), os.path.join(logs, "6_gds.log")),
        (f"{level}.v", os.path.join(run, "6_final.v"), os.path.join(logs, "6_final.log")),
        (f"{level}.lef", os.path.join(run, f"{level}.lef"), os.path.join(logs, "view_lef.log")),
    ]
    for corner in CORNERS:
        rows.append((f"{level}_{corner}.lib", os.path.join(run, f"{level}_{corner}.lib"),
                     os.path.join(logs, f"view_{corner}.log")))
    for corner, code in CORNERS.items():
        rows.append((f"{level}_{code}.spef", os.path.join(run, "6_final.spef"),
                     os.path.join(logs, "6_final.log")))
    for mode in ("func", "shift"):
        rows.append((f"{level}_{mode}.sdc", os.path.join("constraints", f"{level}_{mode}.sdc"),
                     "git"))
        rows.append((f"{level}_{mode}_resolved.sdc", os.path.join(sdc, f"{level}_{mode}.sdc"),
                     os.path.join(sdc, f"{level}_{mode}.log")))
    return rows


def git(*command):
    return subprocess.run(["git", *command], check=True, capture_output=True,
                          text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views and write their manifest.")
    parser.add_argument("--top", required=True, help="build folder of cgn_top")
    parser.add_argument("--bank", required=True, help="build folder of cgn_bank")
    parser.add_argument("--sdc", required=True, help="folder of the SDC files written from the routed databases")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's output, for its slack")
    parser.add_argument("--output", required=True, help="hand-off folder, which must not exist")
    parser.add_argument("--top-signoff", default="cgn_top", help="name of the top's sign-off run")
    parser.add_argument("--note", action="append", default=[], help="a further note for the manifest")
    args = parser.parse_args()

    levels = {"cgn_top": args.top, "cgn_bank": args.bank}
    rows = [(level, *row) for level, run in levels.items() for row in views(level, run, args.sdc)]

    # SOURCES
    # A missing or empty view stops the hand-off before anything is copied.
    missing = []
    for level, name, source, log in rows:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            missing.append(f"{level}/{name} from {source}")
        elif log != "git" and not os.path.isfile(log):
            missing.append(f"log {log} of {level}/{name}")
    if missing:
        print("manifest: missing " + ", ".join(missing), file=sys.stderr)
        return 1
    if os.path.exists(args.output):
        print(f"manifest: {args.output} exists already", file=sys.stderr)
        return 1

    # PROVENANCE
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    tree = "clean" if not changes else f"{len(changes)} paths changed or untracked"

    # COPIES
    lines = []
    total = 0
    for level, name, source, log in rows:
        target = os.path.join(args.output, level, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        size = os.path.getsize(target)
        total += size
        lines.append((f"{level}/{name}", str(size), handoff_sdc.sha256(target), source, log))

    # TIMING WITH THE WRITTEN SDC
    failures, timing = handoff_sdc.check(args.output, args.signoff, {"cgn_bank": args.bank, "cgn_top": args.top},
                                         os.path.join(args.sdc, "check"),
                                         {"cgn_bank": "cgn_bank", "cgn_top": args.top_signoff})
    print("\n".join(timing))
    if failures:
        print(f"manifest: {failures} written SDC files failed in a plain session", file=sys.stderr)
        return 1

    header = ("view", "bytes", "sha256", "source", "log")
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(4)]
    with open(os.path.join(args.output, "MANIFEST.txt"), "w") as handle:
        handle.write("Hiunchuli-CGN hand-off views\n\n")
        handle.write(f"commit {commit}\n")
        handle.write(f"tree {tree}\n")
        for change in changes:
            handle.write(f"  {change}\n")
        for level, run in levels.items():
            handle.write(f"run {level} {run} ({os.path.realpath(run)})\n")
        handle.write("\n")
        for line in [header] + lines:
            cells = [cell.ljust(width) for cell, width in zip(line, widths)]
            handle.write("  ".join(cells + [line[4]]).rstrip() + "\n")
        handle.write("\n")
        for note in NOTES + args.note:
            handle.write(note + "\n")
        handle.write("\n")
        for line in timing:
            handle.write(line + "\n")

    print(f"manifest: {len(lines)} views, {total / 1e6:.1f} MB, commit {commit[:12]}, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
