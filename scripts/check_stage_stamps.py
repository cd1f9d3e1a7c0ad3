#!/usr/bin/env python3
# =============================================================================
# check_stage_stamps.py    Layout stages rerun on content alone
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REMAKE = re.compile(r"Must remake target '([^']+)'")
CHANGED = re.compile(r"^inputs of (\S+) changed")
LEVEL = []


def fail(message):
    print(f"FAIL  stage_stamps: {message}")
    sys.exit(1)


def run_make(project, arguments, log):
    command = ["make", "--no-print-directory", "-C", str(project)] + LEVEL + arguments
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={key: value for key, value in os.environ.items()
                                 if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")})
    Path(log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"make {' '.join(arguments)} stopped ({log})")
    return result.stdout


def dry_run(project, goals, layout, log):
    """Stamps that changed and layout files that make would remake."""
    text = run_make(project, ["-n", "--debug=b"] + goals, log)
    stamps = [match.group(1) for line in text.splitlines() if (match := CHANGED.match(line))]
    files = sorted({match.group(1) for match in REMAKE.finditer(text)
                    if match.group(1).startswith(layout + "/") and "/stamps" not in match.group(1)})
    return stamps, files


def show(label, stamps, files):
    print(f"{label:9s} stages rerun: {' '.join(stamps) if stamps else 'none'}")
    print(f"{label:9s} files remade: {len(files)}" + (f" ({' '.join(files[:6])}{' ...' if len(files) > 6 else ''})"
                                                      if files else ""))


def main():
    parser = argparse.ArgumentParser(description="Dry runs of the layout stages in a scratch copy")
    parser.add_argument("--source", required=True, help="project folder to copy")
    parser.add_argument("--layout", required=True, help="folder of a routed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of that layout")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--goals", required=True)
    parser.add_argument("--change", required=True, help="flow script that gets a comment")
    parser.add_argument("--expect", required=True, help="stamps that must rerun after the change")
    parser.add_argument("--edit", default="", help="sed script applied to the copy of flow/flow.mk")
    parser.add_argument("--level", default="", help="level that make builds in the copy")
    parser.add_argument("--layout-folder", default="build/flow", help="the level's layout folder in the copy")
    parser.add_argument("--synth-folder", default="build/synth", help="the level's synthesis folder in the copy")
    arguments = parser.parse_args()
    if arguments.level:
        LEVEL.append(f"LEVEL={arguments.level}")
    flow_folder = arguments.layout_folder.rstrip("/")
    for folder in (flow_folder, arguments.synth_folder):
        if Path(folder).is_absolute() or ".." in Path(folder).parts:
            fail(f"{folder} is not a folder inside the copy")
    goals = arguments.goals.split()
    expected = arguments.expect.split()

    # scratch copy of the project
    layout = Path(arguments.layout)
    for needed in (layout / "6_final.odb", Path(arguments.netlist)):
        if not needed.is_file():
            fail(f"{needed} does not exist, so there is no routed layout to copy")
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    project = out / "project"
    listing = subprocess.run(["git", "-C", arguments.source, "ls-files", "-co", "--exclude-standard", "-z"],
                             stdout=subprocess.PIPE, check=True).stdout.decode().split("\0")
    for name in filter(None, listing):
        source = Path(arguments.source) / name
        if name == "build" or name.startswith("build/") or not source.is_file():
            continue
        (project / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, project / name)
    if arguments.edit:
        makefile = project / "flow/flow.mk"
        before = makefile.read_text()
        subprocess.run(["sed", "-i", "-e", arguments.edit, str(makefile)], check=True)
        if makefile.read_text() == before:
            fail(f"the edit {arguments.edit} left flow/flow.mk as it was")

    # scratch build holding the layout
    shutil.copytree(layout, project / flow_folder, symlinks=True)
    (project / arguments.synth_folder).mkdir(parents=True)
    shutil.copy2(arguments.netlist, project / arguments.synth_folder / Path(arguments.netlist).name)
    for folder in ("logs", "reports", "views", "view_constraints", "pictures"):
        (project / flow_folder / folder).mkdir(parents=True, exist_ok=True)
    log_dir = out / "logs"
    log_dir.mkdir()

    # Touch mode runs the stamp recipes alone, so the copied layout is taken as
    # built from these sources, and results it lacks are left as empty files.
    run_make(project, ["-t"] + goals, log_dir / "adopt.log")
    failed = False

    stamps, files = dry_run(project, goals, flow_folder, log_dir / "settled.log")
    show("settled", stamps, files)
    if stamps or files:
        print("FAIL  stage_stamps: a second pass over the adopted layout would still rerun stages")
        failed = True

    # dates alone
    for pattern in ("flow/*", "constraints/*", "tools/pnr_*.tcl"):
        for path in project.glob(pattern):
            path.touch()
    stamps, files = dry_run(project, goals, flow_folder, log_dir / "touched.log")
    show("touched", stamps, files)
    if stamps or files:
        print(f"FAIL  stage_stamps: touching the flow scripts reruns {' '.join(stamps + files)}")
        failed = True

    # one script changed
    with open(project / arguments.change, "a") as script:
        script.write("# changed for the stamp check\n")
    stamps, files = dry_run(project, goals, flow_folder, log_dir / "changed.log")
    show("changed", stamps, files)
    if sorted(stamps) != sorted(expected) or len(stamps) != len(set(stamps)):
        missing = sorted(set(expected) - set(stamps))
        extra = sorted(set(stamps) - set(expected))
        print(f"FAIL  stage_stamps: a comment in {arguments.change} reruns "
              f"{len(stamps)} stages, not the {len(expected)} from its own on "
              f"(not rerun: {' '.join(missing) or 'none'}; rerun as well: {' '.join(extra) or 'none'})")
        failed = True
    if failed:
        return 1
    print(f"pass  stage_stamps: touching reruns nothing, a comment in {arguments.change} reruns its "
          f"{len(expected)} stages from {expected[0]} on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
