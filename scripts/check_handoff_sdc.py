#!/usr/bin/env python3
"""Resolved SDCs timed alone, against the project's own"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_sdc  # noqa: E402
import timer_session  # noqa: E402

NAME = "check_handoff_sdc"
SCRIPTS = timer_session.SCRIPTS
FIGURES = [("max", "all", "setup"), ("min", "all", "hold"), ("max", "input", "input setup"),
           ("min", "input", "input hold"), ("max", "output", "output setup"), ("min", "output", "output hold")]
SYSTEM = ("/usr/", "/lib/", "/lib64/", "/etc/", "/proc/", "/sys/", "/dev/")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def package(design, level, mode, corner, sdc, folder):
    """A folder with the netlist, Liberty, parasitics and resolved SDC, and a bare session script on them."""
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(os.path.join(folder, "liberty"))
    names = []
    for path in design.liberty(level, corner):
        name = os.path.join("liberty", os.path.basename(path))
        os.symlink(os.path.abspath(path), os.path.join(folder, name))
        names.append(name)
    netlist = f"{level}.v"
    spef = f"{level}_{corner}.spef"
    os.symlink(os.path.abspath(design.netlists[level]), os.path.join(folder, netlist))
    os.symlink(os.path.abspath(design.spef(level, corner)), os.path.join(folder, spef))
    shutil.copy(sdc, folder)
    lines = [f"# {level} in {mode} mode at {corner} and {design.period} ps, from the hand-off alone"]
    lines += [f"read_liberty {name}" for name in names]
    lines += [f"read_verilog {netlist}", f"link_design {level}", f"read_spef {spef}", f"read_sdc {os.path.basename(sdc)}",
              'puts "handoff: environment [lsort [array names ::env]]"', ""]
    lines += open(os.path.join(SCRIPTS, "handoff_slack.tcl")).read().splitlines()
    with open(os.path.join(folder, "session.tcl"), "w") as out:
        out.write("\n".join(lines) + "\n")


def plain(command, folder, trace):
    """Run the bare session in the package with no environment but PATH and HOME, tracing the files it opens."""
    log = os.path.join(os.path.dirname(folder), "plain.log")
    environment = f"PATH={shlex.quote(os.environ.get('PATH', ''))} HOME={shlex.quote(os.environ.get('HOME', '/'))}"
    tracer = f"strace -f -qq --seccomp-bpf -e trace=open,openat,openat2 -o {shlex.quote(trace)}"
    line = f"env -i {environment} {tracer} {command.format(script='session.tcl')}"
    with open(log, "w") as out:
        status = subprocess.run(line, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=folder).returncode
    return status, log


def opened(trace, folder):
    """Files that the traced session opened: in the package, in the system's folders, elsewhere."""
    if not os.path.isfile(trace):
        return None
    inside, system, found = set(), set(), set()
    pending = {}
    for line in open(trace):
        process = line.split(" ", 1)[0]
        match = re.search(r'open(?:at2?)?\((?:AT_FDCWD, |\d+, )?"([^"]+)"', line)
        if match and "<unfinished" in line:
            pending[process] = match.group(1)
            continue
        if "resumed>" in line:
            path = pending.pop(process, None)
        else:
            path = match.group(1) if match else None
        result = re.search(r"= (-?\d+)", line)
        if path is None or result is None or int(result.group(1)) < 0:
            continue
        full = os.path.normpath(os.path.join(folder, path))
        if full == folder or full.startswith(folder + os.sep):
            inside.add(full)
        elif full.startswith(SYSTEM):
            system.add(full)
        else:
            found.add(full)
    return inside, system, sorted(found)


def read_log(log):
    """Slack figures, check_setup's findings, the environment and the warnings and errors of a session's log."""
    figures, unchecked, notices, environment = {}, {}, [], None
    category = None
    inside = False
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line == "handoff: check_setup begin":
            inside = True
            continue
        if line == "handoff: check_setup end":
            inside = False
            continue
        if inside:
            count = re.search(r"There (?:are|is) (\d+) (.+?)\.?$", line)
            if count:
                category = count.group(2)
                unchecked[category] = {"count": int(count.group(1)), "items": set()}
            elif line.startswith(" ") and category:
                unchecked[category]["items"].add(line.strip())
            continue
        match = re.match(r"handoff: slack (max|min) (all|input|output) (\S+)$", line)
        if match:
            try:
                figures[(match.group(1), match.group(2))] = float(match.group(3))
            except ValueError:
                figures[(match.group(1), match.group(2))] = None
            continue
        if line.startswith("handoff: environment "):
            environment = line.split()[2:]
            continue
        # The kit's own Liberty warnings, which name the file and line they are about, are left out.
        if re.match(r"\[?(WARNING|Warning|ERROR|Error)", line) and not re.search(r"\.lib(\.gz)? line \d+", line):
            notices.append(line.strip())
    return figures, unchecked, notices, environment


def signoff_figures(pattern, level, mode, corner):
    """Sign-off's own worst setup and hold slack in ps, where its report is at hand."""
    path = pattern.format(level=level) if pattern else ""
    if not os.path.isfile(path):
        return None
    figures = json.load(open(path)).get("figures", {})
    found = [figures.get(f"{side}_slack_{mode}_{corner}_ns") for side in ("setup", "hold")]
    return None if None in found else [value * 1000 for value in found]


def text(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    handoff_sdc.add_arguments(parser)
    parser.add_argument("--handoff", required=True, help="folder with LEVEL/LEVEL_PERIOD_MODE[_CORNER].sdc")
    parser.add_argument("--plain", required=True, help="command of the bare session, with {script}")
    parser.add_argument("--table", required=True, help="file that gets the table of slacks")
    parser.add_argument("--signoff-report", help="sign-off's report of a level, with {level}, for a column of its figures")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    design = handoff_sdc.Design(args)

    absent = design.missing()
    if not shutil.which("strace"):
        absent.append("strace, which traces the files that a session opens (apt-get install strace)")
    if absent:
        finish(False, f"missing {'; '.join(absent)}")
    design.mend(os.path.join(args.work, "liberty"))

    # Find each resolved SDC and refuse one that names a file or the environment
    failures = []
    cases = []
    for level in design.levels:
        for mode in design.modes:
            try:
                files = handoff_sdc.resolved_files(args.handoff, level, design.period, mode, design.corners)
            except ValueError as error:
                failures.append(str(error))
                continue
            for corner in design.corners:
                if files[corner] is None:
                    failures.append(f"{level} {mode} {corner}: no resolved SDC in {args.handoff}/{level}, "
                                    "which make handoff-sdc writes")
                    continue
                failures += [f"{level} {mode} {corner}: {line}" for line in handoff_sdc.outside(files[corner])]
                cases.append((level, mode, corner, files[corner]))

    # Time each case twice: the resolved SDC in a bare sta on the package, the project's SDC as sign-off reads it
    def plain_job(level, mode, corner, sdc):
        work = os.path.join(args.work, f"{level}_{mode}_{corner}")
        folder = os.path.join(work, "package")
        package(design, level, mode, corner, sdc, folder)
        start = time.time()
        status, log = plain(args.plain, folder, os.path.join(work, "files.trace"))
        return status, log, time.time() - start

    def project_job(level, mode, corner):
        work = os.path.join(args.work, f"{level}_{mode}_{corner}", "project")
        start = time.time()
        status, log = handoff_sdc.session(args.time, work, design.settings(level, mode, corner, design.sdcs[level]),
                                          design.lefs_of(level), "handoff_slack.tcl")
        return status, log, time.time() - start

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = []
        for level, mode, corner, sdc in cases:
            say(f"timing {level} {mode} at {corner} with {os.path.basename(sdc)} and with {design.sdcs[level]}, "
                f"logs in {args.work}/{level}_{mode}_{corner}")
            runs.append((pool.submit(plain_job, level, mode, corner, sdc), pool.submit(project_job, level, mode, corner)))
        outcomes = [(resolved.result(), project.result()) for resolved, project in runs]

    # Compare the figures, the unchecked endpoints and what each session read
    rows = []
    for (level, mode, corner, sdc), ((status, log, seconds), (project_status, project_log, project_seconds)) in \
            zip(cases, outcomes):
        label = f"{level} {mode} {corner}"
        folder = os.path.join(args.work, f"{level}_{mode}_{corner}", "package")
        say(f"{label}: bare session {seconds:.0f} s, project's session {project_seconds:.0f} s")
        if status != 0 or project_status != 0:
            failures.append(f"{label}: a session stopped (exit {status} and {project_status}) "
                            f"{timer_session.tail(log) if status else timer_session.tail(project_log)}")
            continue
        figures, unchecked, notices, environment = read_log(log)
        theirs, their_unchecked, their_notices, _ = read_log(project_log)
        failures += [f"{label}: the bare session printed: {line}" for line in notices]
        failures += [f"{label}: the project's session printed: {line}" for line in their_notices]
        if environment is None or sorted(environment) != ["HOME", "PATH"]:
            failures.append(f"{label}: the bare session saw the environment {environment}")
        files = opened(os.path.join(os.path.dirname(folder), "files.trace"), folder)
        if not files or not files[0]:
            failures.append(f"{label}: no trace of the files the bare session opened")
        else:
            inside, system, outside = files
            say(f"{label}: the bare session saw {' '.join(environment or ['no'])} in its environment and opened "
                f"{len(inside)} files of the package, {len(system)} of the system and {len(outside)} others")
            failures += [f"{label}: the bare session opened {path}, outside the package" for path in outside]
        for category, found in unchecked.items():
            known = their_unchecked.get(category, {"count": 0, "items": set()})
            extra = found["items"] - known["items"] if found["items"] else set()
            if extra or found["count"] > known["count"]:
                failures.append(f"{label}: with the resolved SDC there are {found['count']} {category}, with the "
                                f"project's {known['count']}{': ' + ', '.join(sorted(extra)[:5]) if extra else ''}")
        row = [level, mode, corner, os.path.basename(sdc)]
        largest = 0.0
        for side, group, name in FIGURES:
            mine, project = figures.get((side, group)), theirs.get((side, group))
            if mine is None or project is None:
                failures.append(f"{label}: no {name} slack read ({text(project)} with the project's SDC, "
                                f"{text(mine)} with the resolved one)")
                if group == "all":
                    row += [project, mine, None]
                continue
            difference = mine - project
            if abs(difference) > args.tolerance:
                failures.append(f"{label}: {name} slack {project:.3f} ps with the project's SDC and {mine:.3f} ps with "
                                f"the resolved one differ by more than {args.tolerance:g} ps ({difference:+.3f})")
            if group == "all":
                row += [project, mine, difference]
            else:
                largest = max(largest, abs(difference))
        row.append(largest)
        row += signoff_figures(args.signoff_report, level, mode, corner) or [None, None]
        rows.append(row)

    # Write the table, to the log and to its file
    header = ["level", "mode", "corner", "resolved SDC", "setup project", "setup resolved", "difference",
              "hold project", "hold resolved", "difference", "ports largest difference", "setup sign-off", "hold sign-off"]
    cells = [header] + [[*row[:4], *[text(value) for value in row[4:]]] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(header))]
    table = [" | ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells]
    table.insert(1, "-+-".join("-" * width for width in widths))
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as out:
        out.write(f"Worst slack in ps at a functional period of {design.period} ps, with the project's SDC and with the\n")
        out.write("resolved one; port paths are those from inputs and to outputs, setup and hold\n\n")
        out.write("\n".join(table) + "\n")
    for line in table:
        say(line)
    say(f"table in {args.table}")

    if failures:
        for failure in failures:
            say(f"miss: {failure}")
        finish(False, f"{len(failures)} misses")
    finish(True, f"{len(rows)} resolved SDCs at {design.period} ps read alone and timed within {args.tolerance:g} ps "
                 f"of the project's SDC")


if __name__ == "__main__":
    main()
