#!/usr/bin/env python3
# ==============================================================================
# check_views.py : constraint views against the project's constraints
# ==============================================================================
"""Usage: check_views.py --views DIR --netlist V --spef SPEF --work DIR [--jobs N]

Reads func.sdc and shift.sdc of DIR in plain sta sessions, one corner in each,
and the project's constraints of the same mode as the sign-off command reads
them. The kit's Liberty comes from SLOW_LIBS and FAST_LIBS in the environment.
Fails on any message while a view loads, and where the worst setup or hold
slack of a port group, or the slack at a port pin, differs between the two by
more than the tolerance.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "check_views.tcl"
MODES = ("func", "shift")
CORNERS = (("slow", "SS aged", "SLOW_LIBS"), ("fast", "FF", "FAST_LIBS"))

# Lines of a view that would need the helper, the build or the repository
FORBIDDEN = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/|build/|constraints/|scripts/")
MESSAGE = re.compile(r"^(Warning|Error)\b")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def run_session(read, sdc, libs, role, netlist, spef, work):
    work.mkdir(parents=True, exist_ok=True)
    out = work / "ports.tsv"
    log = work / "sta.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, LIBS=libs, NETLIST=str(netlist), SPEF=str(spef), SDC=str(sdc),
                       READ=read, OUT=str(out))
    environment.pop("SIGNOFF_ROLE", None)
    if role:
        environment["SIGNOFF_ROLE"] = role

    # A view is read from a folder of its own, so that only its own location
    # can find its grade file. The project's constraints need the root.
    folder = work if read == "view" else ROOT
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-exit", str(SESSION)], cwd=folder, env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    return status, log, out


def read_session(status, log, out):
    lines = log.read_text(errors="replace").splitlines()
    if "check_views: loaded" not in lines:
        messages = [line for line in lines if MESSAGE.match(line)]
        last = messages[-1] if messages else "no message"
        raise CheckError(f"{log} stops before the constraints are loaded: {last}")
    loaded = lines.index("check_views: loaded")
    messages = [line for line in lines[:loaded] if MESSAGE.match(line)]
    if status != 0 or "check_views: done" not in lines or not out.exists():
        raise CheckError(f"{log} does not finish (exit status {status})")
    groups = {}
    ports = {}
    for line in out.read_text().splitlines():
        kind, name, third, setup, hold = line.split("\t")
        if kind == "group":
            groups[name] = (int(third), parse_slack(setup), parse_slack(hold))
        else:
            ports[name] = (third, parse_slack(setup), parse_slack(hold))
    if not groups or not ports:
        raise CheckError(f"{out} lists no port")
    return messages, groups, ports


def parse_slack(text):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"slack '{text}' is no number") from None


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def differs(left, right, tolerance):
    if left is None or right is None:
        return left is not right
    return abs(left - right) > tolerance


def text(value):
    return "none" if value is None else f"{value:.2f}"


def compare(mode, label, view, project, tolerance):
    view_groups, view_ports = view
    project_groups, project_ports = project
    faults = []
    if list(view_groups) != list(project_groups) or set(view_ports) != set(project_ports):
        return [], [f"{mode} {label}: the sessions list different groups or ports"]

    rows = []
    for group, (count, setup, hold) in project_groups.items():
        ours = view_groups[group]
        name = group.replace("_", " ")
        if not count:
            faults.append(f"{mode} {label}: no port in group {name}")
        rows.append([name, count, ours[1], setup, ours[2], hold])
        for side, check in ((1, "setup"), (2, "hold")):
            if differs(ours[side], project_groups[group][side], tolerance):
                faults.append(f"{mode} {label}: worst {check} of {name} is {text(ours[side])} ps under the view "
                              f"and {text(project_groups[group][side])} ps under the project's constraints")

    for port, theirs in project_ports.items():
        for side, check in ((1, "setup"), (2, "hold")):
            ours = view_ports[port][side]
            if differs(ours, theirs[side], tolerance):
                group = theirs[0].replace("_", " ")
                faults.append(f"{mode} {label}: {check} slack at {port} ({group}) is {text(ours)} ps under the "
                              f"view and {text(theirs[side])} ps under the project's constraints")
    return rows, faults


def print_table(mode, label, rows):
    print(f"\n{mode}, {label}: worst slack in ps, view against project")
    print(f"  {'Group':<17} {'Ports':>5}  {'Setup view':>10}  {'Setup project':>13}  {'Hold view':>10}  {'Hold project':>12}")
    for group, count, setup_view, setup_project, hold_view, hold_project in rows:
        print(f"  {group:<17} {count:>5}  {text(setup_view):>10}  {text(setup_project):>13}  "
              f"{text(hold_view):>10}  {text(hold_project):>12}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def standalone_faults(view):
    faults = []
    for number, line in enumerate(view.read_text().splitlines(), 1):
        if not line.lstrip().startswith("#") and FORBIDDEN.search(line):
            faults.append(f"{view}:{number} needs the helper or the repository: {line.strip()}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the constraint views against the project's constraints.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--tolerance", type=float, default=0.05)
    arguments = parser.parse_args()

    views = arguments.views.resolve()
    netlist = arguments.netlist.resolve()
    spef = arguments.spef.resolve()
    work = arguments.work.resolve()
    needed = [views / f"{mode}.sdc" for mode in MODES] + [views / "grade.sdc", netlist, spef]
    needed += [ROOT / "constraints" / f"{mode}.sdc" for mode in MODES]
    libs = {}
    for corner, _, variable in CORNERS:
        libs[corner] = os.environ.get(variable, "").split()
        if not libs[corner]:
            raise CheckError(f"{variable} is empty")
        needed += [Path(lib) for lib in libs[corner]]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise CheckError("missing: " + " ".join(missing))

    faults = []
    for mode in MODES:
        faults += standalone_faults(views / f"{mode}.sdc")

    # Every mode and corner, under the view and under the project's constraints
    jobs = []
    for mode in MODES:
        for corner, label, _ in CORNERS:
            role = "fast" if corner == "fast" else ""
            for read, sdc in (("view", views / f"{mode}.sdc"), ("project", Path("constraints") / f"{mode}.sdc")):
                jobs.append((mode, corner, label, read,
                             (read, sdc, " ".join(libs[corner]), role, netlist, spef, work / f"{mode}_{corner}_{read}")))
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda job: run_session(*job[4]), jobs))

    sessions = {}
    for (mode, corner, label, read, _), result in zip(jobs, results):
        try:
            messages, groups, ports = read_session(*result)
        except CheckError as error:
            faults.append(f"{mode} {label} {read}: {error}")
            continue
        if read == "view" and messages:
            faults.append(f"{mode} {label}: {len(messages)} messages while the view loads, first: {messages[0]}")
        sessions[mode, corner, read] = (groups, ports)

    for mode in MODES:
        for corner, label, _ in CORNERS:
            if (mode, corner, "view") not in sessions or (mode, corner, "project") not in sessions:
                continue
            rows, found = compare(mode, label, sessions[mode, corner, "view"], sessions[mode, corner, "project"],
                                  arguments.tolerance)
            print_table(mode, label, rows)
            faults += found

    print()
    for fault in faults[:20]:
        print(f"check_views: {fault}")
    if len(faults) > 20:
        print(f"check_views: and {len(faults) - 20} more")
    if faults:
        print(f"check_views: FAIL, {len(faults)} faults in the views of {arguments.views}")
        return 1
    print(f"check_views: PASS, the views of {arguments.views} match the project's constraints within "
          f"{arguments.tolerance} ps at every port, both modes, SS aged and FF")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_views: FAIL, {error}")
        sys.exit(1)
