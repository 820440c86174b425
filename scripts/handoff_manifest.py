#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

LEVELS = ("csr_slice", "csr_indexer")
CORNERS = ("SS", "TT", "FF")


def say(text):
    print(f"handoff: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


# Source and run of each view, by file name
def origin(name, layouts, runs, slice_views):
    level = next(level for level in LEVELS if name == level or name.startswith(level + ".") or name.startswith(level + "_"))
    stem, suffix = os.path.splitext(name)
    tag = stem[len(level) + 1:]
    layout = layouts[level]
    run = runs[level]
    if suffix == ".gds" and level == "csr_slice":
        return level, f"{layout}/6_final.gds", "final layout with the kit's cells merged"
    if suffix == ".gds":
        return level, f"{layout}/6_final.gds", "final layout with the kit's cells and the four slices merged"
    if suffix == ".lef" and level == "csr_slice":
        return level, f"{slice_views}/csr_slice.lef", "copy of the slice abstract that the top was built and signed off with"
    if suffix == ".lef":
        return level, f"{layout}/6_final.odb", "abstract written by the layout tool, every used layer blocked"
    if suffix == ".v":
        return level, f"{layout}/6_final.odb", "netlist written by the layout tool without fill, decap and tap cells"
    if suffix == ".spef":
        return level, f"{run}/parasitics/SS.spef", "the sign-off run's extraction, which serves SS, TT and FF"
    if suffix == ".lib" and level == "csr_slice":
        return level, f"{slice_views}/csr_slice_{tag}.lib", f"copy of the slice timing view at {tag} that the top was signed off with"
    if suffix == ".lib":
        return level, f"{layout}/6_final.odb", \
            f"timing model at {tag}, functional mode, the slice as its {tag} view, sign-off parasitics"
    if suffix == ".sdc":
        mode, corner = tag.split("_")
        return level, f"{run}/timing/{mode}/{corner}/effective.sdc", \
            f"constraints of the {mode} mode as the sign-off run read them at {corner}, rewritten in ps"
    raise ValueError(f"no origin known for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--run-build", help="folder that the runs' build/ stands for, if not --build")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--top-layout", help="folder of the top's final database, if not the build's csr_indexer")
    parser.add_argument("--top-run", default="csr_indexer", help="folder of the top's sign-off run in --runs")
    arguments = parser.parse_args()
    failed = 0
    layouts = {level: os.path.join(arguments.build, level) for level in LEVELS}
    layouts["csr_indexer"] = arguments.top_layout or layouts["csr_indexer"]
    folders = {level: os.path.join(arguments.runs, level) for level in LEVELS}
    folders["csr_indexer"] = os.path.join(arguments.runs, arguments.top_run)

    # Read the sign-off runs
    runs = {}
    for level in LEVELS:
        path = os.path.join(folders[level], "report.json")
        with open(path) as handle:
            report = json.load(handle)
        written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        runs[level] = {"path": path, "report": report, "written": written.strftime("%Y-%m-%d %H:%M UTC"),
                       "sha256": sha256(path)}
        say(f"{level} sign-off run {path}: verdict {report.get('verdict')}, written {runs[level]['written']}")

    # Check that the databases are the ones the runs signed off
    # The runs list their inputs relative to the project with the build
    # folder as build/, which stands for the folder given here.
    run_build = arguments.run_build or arguments.build
    for level in LEVELS:
        for listed, digest in runs[level]["report"].get("inputs", {}).items():
            if not listed.startswith("build/"):
                continue
            path = os.path.join(run_build, listed[len("build/"):])
            if not os.path.exists(path):
                say(f"FAIL {path}, an input of the {level} sign-off run, is missing")
                failed += 1
            elif sha256(path) != digest:
                say(f"FAIL {path} has changed since the {level} sign-off run")
                failed += 1
            else:
                say(f"{path} is the one the {level} sign-off run read")

    # Describe each view
    head = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    rows = []
    for name in arguments.views:
        path = os.path.join(arguments.handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            say(f"FAIL {name} was not written")
            failed += 1
            continue
        level, source, note = origin(name, layouts, folders, arguments.slice_views)
        rows.append((name, os.path.getsize(path), sha256(path)[:16], source, note, level))
    if failed:
        say(f"{failed} problems, no manifest written")
        return 1

    lines = [
        "Cheraw-CSR hand-off views",
        "=========================",
        "",
        "This file is generated by scripts/handoff_manifest.py in ``make handoff``.",
        "",
        f"The views were built from commit ``{head}``"
        + (", with local changes to tracked files." if changed else ", with a clean work tree."),
        "Every database named by a sign-off run below was checked against that run's own hash of it.",
        "",
        "Sign-off runs",
        "-------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Report",
        "     - Verdict",
        "     - Written",
        "     - sha256",
    ]
    for level in LEVELS:
        run = runs[level]
        lines += [
            f"   * - {level}",
            f"     - ``{run['path']}``",
            f"     - {run['report'].get('verdict')}",
            f"     - {run['written']}",
            f"     - ``{run['sha256'][:16]}``",
        ]
    lines += [
        "",
        "The reports carry no run number or time of their own, so the time is that of the file.",
        "",
        "Views",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Bytes",
        "     - sha256",
        "     - From",
        "     - Contents",
    ]
    for name, size, digest, source, note, level in rows:
        lines += [
            f"   * - ``{name}``",
            f"     - {size}",
            f"     - ``{digest}``",
            f"     - ``{source}``",
            f"     - {note}",
        ]
    lines += [
        "",
        "The SPEF of each level serves every corner, because the ASAP7 kit gives one set of extraction",
        "rules. The sign-off runs extracted each corner with those rules, and the three files were equal.",
        "The constraints are resolved: port delays name the reference register that the sign-off run",
        "chose at that corner, and they source no other file.",
        "",
        "Timing models",
        "-------------",
        "",
        "Both models are written in the functional mode, from constraints without port drivers, one corner",
        "to a session. The slice model keeps its scan arcs. The top model holds the AXI divider inside, so its",
        "AXI ports are timed against ``clk``. Time the top model with the 5% early and late cell derates of",
        "the top's own constraints, because its clock-to-output arcs are written without them. Its checks at",
        "the ports are written with them.",
        "",
        "The top model leaves out the exceptions that end at or pass through pins inside the top. These are",
        "the AXI output gate's multicycle paths, the path from ``axi_rst_n`` to its synchronizer, and the",
        "setup false paths at the slices' scan pins. At the AXI handshake outputs, ``axi_rst_n``, and the",
        "setup of ``scan_in`` and ``scan_out``, the model therefore differs from flat timing, and its hold at",
        "the AXI handshake outputs is optimistic. ``make handoff-check`` reports these ports apart from the",
        "others, which agree with flat timing within its tolerance.",
        "",
    ]
    manifest = os.path.join(arguments.handoff, "manifest.rst")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {manifest} with {len(rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
