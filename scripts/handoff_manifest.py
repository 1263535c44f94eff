#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : sources and manifest of the hand-off views
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def head_hash(path):
    """sha256 of the file as HEAD holds it, or None if HEAD does not track it."""
    result = subprocess.run(["git", "show", f"HEAD:{path}"], capture_output=True)
    return hashlib.sha256(result.stdout).hexdigest() if result.returncode == 0 else None


# ----------------------------------------------------------------------------
# Layout stamps against the tree
# ----------------------------------------------------------------------------
# Every stage stamp holds the hashes of its inputs. A build file must still
# have the hash that the next stage read, and a committed file the hash that
# HEAD gives it.
def check_stamps(level_dir, stamps):
    broken, changed, missing = [], [], []
    for stamp in stamps:
        path = os.path.join(level_dir, stamp)
        if not os.path.exists(path):
            missing.append(path)
            continue
        for line in open(path):
            match = STAMP_LINE.match(line.rstrip("\n"))
            if not match:
                continue
            recorded, input_path = match.groups()
            if input_path.startswith("build/") or input_path.startswith("/"):
                if not os.path.exists(input_path) or sha256(input_path) != recorded:
                    broken.append(f"{stamp}: {input_path}")
            elif head_hash(input_path) != recorded:
                changed.append(f"{stamp}: {input_path}")
    return {"missing": missing, "broken": broken, "changed": sorted(set(changed))}


def source(args):
    record = {"partition": {}, "top": {}}
    status = 0

    # Partition views from the final database that the GDS came from
    stamp = open(args.corr_views_stamp).readline().split()
    views_db = stamp[0] if len(stamp) == 2 else ""
    database = sha256(args.corr_db)
    record["partition"]["views_database"] = {"stamp": views_db, "database": database, "equal": views_db == database}
    if views_db != database:
        print(f"FAIL  partition views were written from another database than {args.corr_db}")
        status = 1

    # Partition GDS against its sign-off record
    gds = sha256(args.corr_gds)
    layout = sha256(args.corr_def)
    if os.path.exists(args.corr_signoff):
        report = json.load(open(args.corr_signoff))
        inputs = report.get("inputs", {})
        equal = inputs.get(args.corr_gds) == gds and inputs.get(args.corr_def) == layout
        record["partition"]["signoff"] = {"record": args.corr_signoff, "verdict": report.get("verdict"),
                                          "gds": gds, "def": layout, "equal": equal}
        if not equal:
            print(f"FAIL  partition GDS or DEF differs from the one that {args.corr_signoff} judged")
            status = 1
        elif report.get("verdict") != "PASS":
            print(f"FAIL  partition sign-off record gives {report.get('verdict')}, not PASS")
            status = 1
        else:
            print(f"PASS  partition GDS {gds[:12]} and DEF {layout[:12]} are the ones that passed sign-off")
    else:
        record["partition"]["signoff"] = {"record": None, "gds": gds, "def": layout}
        print(f"NOTE  no partition sign-off record ({args.corr_signoff}); the views rest on the final "
              f"database alone")

    # Top against its sign-off record, for the manifest only
    if os.path.exists(args.top_signoff):
        report = json.load(open(args.top_signoff))
        inputs = report.get("inputs", {})
        judged = {path: inputs.get(path) == sha256(path) for path in args.top_judged if os.path.exists(path)}
        record["top"]["signoff"] = {"record": args.top_signoff, "verdict": report.get("verdict"), "equal": judged}
        print(f"NOTE  top sign-off record gives {report.get('verdict')}; same files: "
              + ", ".join(f"{os.path.basename(path)} {'yes' if same else 'no'}" for path, same in judged.items()))
    else:
        record["top"]["signoff"] = {"record": None}
        print(f"NOTE  no top sign-off record ({args.top_signoff})")

    record["partition"]["stamps"] = check_stamps(os.path.dirname(args.corr_db), args.corr_stamps)
    record["top"]["stamps"] = check_stamps(os.path.dirname(args.top_db), args.top_stamps)
    record["top"]["layout"] = args.top_layout
    levels = [("partition", record["partition"]["stamps"]), ("top", record["top"]["stamps"])]
    # A top layout that is an ECO of another names its start, whose stamps
    # must hold as well.
    if args.top_base_db:
        base = {"database": sha256(args.top_base_db),
                "stamps": check_stamps(os.path.dirname(args.top_base_db), args.top_base_stamps)}
        record["top"]["base"] = base
        levels.append(("top start", base["stamps"]))
    for level, stamps in levels:
        if stamps["missing"] or stamps["broken"]:
            print(f"FAIL  {level} stage stamps: missing {stamps['missing']}, out of step {stamps['broken']}")
            status = 1

    json.dump(record, open(args.out, "w"), indent=1)
    return status


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def stamp_text(stamps):
    if not stamps["changed"]:
        return "scripts, constraints and RTL of every stage equal to HEAD"
    return "stage inputs differ from HEAD: " + ", ".join(stamps["changed"])


def write(args):
    record = json.load(open(args.source))
    describe = git("describe", "--always", "--dirty", "--abbrev=12")
    head = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    made = [item.split("=", 1) for item in args.made]
    estimates = [item.split("=", 1) for item in args.estimate]

    files = []
    for folder, _, names in sorted(os.walk(args.root)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.root)
            if relative in ("MANIFEST", "SHA256SUMS") or relative.startswith("work/"):
                continue
            maker = next((text for pattern, text in made if fnmatch.fnmatch(relative, pattern)), "")
            if not maker:
                sys.exit(f"handoff_manifest: no maker given for {relative}")
            estimate = next((text for pattern, text in estimates if fnmatch.fnmatch(relative, pattern)), "")
            files.append((relative, os.path.getsize(path), sha256(path), maker, estimate))

    partition = record["partition"]
    signoff = partition["signoff"]
    if signoff.get("record"):
        check = (f"GDS {signoff['gds'][:12]} and DEF {signoff['def'][:12]} equal to the sign-off record "
                 f"{signoff['record']} (verdict {signoff['verdict']}), checked by hash")
    else:
        check = "no sign-off record was available, so only the database check below holds"
    top = record["top"]["signoff"]
    if top.get("record"):
        same = ", ".join(f"{os.path.basename(path)} {'equal' if equal else 'differs'}" for path, equal in top["equal"].items())
        top_text = f"sign-off record {top['record']} gives {top['verdict']}; {same}"
    else:
        top_text = "no sign-off record was available"

    lines = [
        "Schwerinka-CSR hand-off views",
        "",
        f"commit     {describe} (HEAD {head}), tree {'dirty' if dirty else 'clean'}",
        f"run        {args.run or 'not given (make handoff HANDOFF_RUN=NN)'}",
        "",
        "csr_corr   " + check,
        "           views written from the final database "
        + f"{partition['views_database']['database'][:12]}, as the views stamp records",
        "           " + stamp_text(partition["stamps"]),
        "csr_top    layout: " + record["top"].get("layout", "not given"),
        "           " + top_text,
        "           " + stamp_text(record["top"]["stamps"]),
    ]
    if "base" in record["top"]:
        base = record["top"]["base"]
        lines += [f"           start: routed top database {base['database'][:12]}; " + stamp_text(base["stamps"])]
    lines += [
        "",
        "Files marked 'estimate' give figures that rest on an abstract or a typical-only SRAM model.",
        "",
    ]
    width = max(len(entry[0]) for entry in files)
    for relative, size, digest, maker, estimate in files:
        lines.append(f"{relative:<{width}}  {size:>11}  {digest}  {maker}"
                     + (f"  [estimate: {estimate}]" if estimate else ""))
    with open(os.path.join(args.root, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.root, "SHA256SUMS"), "w") as handle:
        for relative, _, digest, _, _ in files:
            handle.write(f"{digest}  {relative}\n")
    print(f"{len(files)} files, {sum(entry[1] for entry in files)} bytes, commit {describe}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sources and manifest of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("source", help="check where the inputs come from")
    check.add_argument("--corr-db", required=True)
    check.add_argument("--corr-def", required=True)
    check.add_argument("--corr-gds", required=True)
    check.add_argument("--corr-views-stamp", required=True)
    check.add_argument("--corr-signoff", required=True)
    check.add_argument("--corr-stamps", nargs="+", required=True)
    check.add_argument("--top-db", required=True)
    check.add_argument("--top-signoff", required=True)
    check.add_argument("--top-judged", nargs="+", default=[])
    check.add_argument("--top-stamps", nargs="+", required=True)
    check.add_argument("--top-layout", default="not given", help="what the top's layout is")
    check.add_argument("--top-base-db", default="", help="start database of an ECO layout")
    check.add_argument("--top-base-stamps", nargs="+", default=[])
    check.add_argument("--out", required=True)

    manifest = commands.add_parser("write", help="write MANIFEST and SHA256SUMS")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--source", required=True)
    manifest.add_argument("--run", default="")
    manifest.add_argument("--made", action="append", default=[], help="PATTERN=TEXT")
    manifest.add_argument("--estimate", action="append", default=[], help="PATTERN=REASON")

    args = parser.parse_args()
    return source(args) if args.command == "source" else write(args)


if __name__ == "__main__":
    sys.exit(main())
