#!/usr/bin/env python3
"""Resolved SDCs for the hand-off"""

import argparse
import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timer_session  # noqa: E402
from timer_session import pattern, read_sdc  # noqa: E402

NAME = "handoff_sdc"
ROOT = timer_session.ROOT


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def add_arguments(parser):
    """Design inputs, shared with the check."""
    parser.add_argument("--level", action="append", default=[], help="LEVEL=NETLIST, the level's final netlist")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL=SDC, the project's constraints")
    parser.add_argument("--spef", action="append", default=[], help="LEVEL=FILE; {corner} stands for the corner")
    parser.add_argument("--partition", action="append", default=[],
                        help="PARTITION=LIBERTY, the timing view that a parent reads; {view} stands for the view")
    parser.add_argument("--views", nargs="+", default=["SS=slow", "FF=fast"], help="CORNER=VIEW of the partitions")
    parser.add_argument("--partition-lef", action="append", default=[], help="PARTITION=LEF")
    parser.add_argument("--lef", nargs="+", default=[], help="the kit's technology, cell and macro LEF")
    parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    timer_session.add_period(parser)
    parser.add_argument("--levels", nargs="*", help="the levels to take, by default all given")
    parser.add_argument("--work", required=True)
    parser.add_argument("--time", required=True, help="command of the sessions that read the project's SDC, with {script}")
    parser.add_argument("--jobs", type=int, default=3)


class Design:
    """Each level's netlist, constraints, Liberty and parasitics at every corner."""

    def __init__(self, args):
        self.netlists = timer_session.pairs(args.level)
        self.sdcs = timer_session.pairs(args.sdc)
        self.spefs = timer_session.pairs(args.spef)
        self.partitions = timer_session.pairs(args.partition)
        self.views = timer_session.pairs(args.views)
        self.partition_lefs = timer_session.pairs(args.partition_lef)
        self.lefs = args.lef
        self.libraries = {entry[0]: entry[1:] for entry in args.liberty}
        self.corners = list(self.libraries)
        self.modes = args.modes
        self.period = args.period
        self.levels = args.levels or list(self.netlists)
        self.instantiated = {}

    def missing(self):
        """What a session would lack, as lines to report."""
        found = []
        if not self.corners:
            found.append("no Liberty given")
        found += [f"LEF {path}" for path in self.lefs if not os.path.isfile(path)]
        for corner in self.corners:
            if corner not in self.views:
                found.append(f"no partition view named for {corner}")
            found += [f"Liberty {path}" for path in self.libraries[corner] if not os.path.isfile(path)]
        for level in self.levels:
            lacking = [name for name, table in (("netlist", self.netlists), ("SDC", self.sdcs), ("parasitics", self.spefs))
                       if level not in table]
            if lacking:
                found.append(f"no {' or '.join(lacking)} given for {level}")
                continue
            for path in [self.netlists[level], self.sdcs[level]] + self.lefs_of(level):
                if not os.path.isfile(path):
                    found.append(f"{level}: {path}")
            for corner in self.corners:
                for path in [self.spef(level, corner)] + self.views_of(level, corner):
                    if not os.path.isfile(path):
                        found.append(f"{level} at {corner}: {path}")
        return found

    def spef(self, level, corner):
        return self.spefs[level].format(corner=corner)

    def inner(self, level):
        """The partitions that the level's netlist instantiates."""
        if level not in self.instantiated:
            text = open(self.netlists[level]).read() if os.path.isfile(self.netlists[level]) else ""
            self.instantiated[level] = [name for name in self.partitions
                                        if name != level and re.search(rf"^\s*{name}\s+\S+\s*\(", text, re.M)]
        return self.instantiated[level]

    def views_of(self, level, corner):
        return [self.partitions[name].format(view=self.views.get(corner, "")) for name in self.inner(level)]

    def lefs_of(self, level):
        return self.lefs + [self.partition_lefs.get(name, f"no LEF of {name}") for name in self.inner(level)]

    def mend(self, folder):
        """Take the clock gates' conditions out of the Liberty, writing mended copies into the folder."""
        self.mended = {}
        for corner in self.corners:
            self.mended[corner] = [mend_liberty(path, folder) for path in self.libraries[corner]]

    def liberty(self, level, corner):
        """Liberty that a session of the level reads, the partitions' views last."""
        return self.mended[corner] + self.views_of(level, corner)

    def is_mended(self, path):
        return not any(path in paths for paths in self.libraries.values()) and path in sum(self.mended.values(), [])

    def settings(self, level, mode, corner, sdc):
        return timer_session.design_settings(self.liberty(level, corner), [self.netlists[level]], level,
                                             [("", self.spef(level, corner))], mode, self.period, corner, sdc, [])


# The kit's clock gates carry a condition on their first CLK to GCLK fall arc. With scan_en at 1 that condition
# holds, and OpenSTA then leaves every gated register without a rising clock, so shift mode loses the gated
# registers and the mean-arrival procedure measures the tree without them. Sign-off's timing reads the gates without that
# condition, and so do these sessions.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def mend_liberty(path, folder):
    """The Liberty file itself, or a copy in the folder without the clock gates' condition."""
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    if not GATE_CONDITION.search(text):
        return path
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
    with open(copy, "w") as out:
        out.write(GATE_CONDITION.sub(r"\1", text))
    return copy


def session(command, work, settings, lefs, script):
    """Run a timer session that reads the LEF, loads the design as the checks do and runs the script."""
    os.makedirs(work, exist_ok=True)
    run_script = os.path.join(work, "run.tcl")
    with open(run_script, "w") as out:
        out.write("# Generated by scripts/handoff_sdc.py\n")
        for name, value in settings.items():
            out.write(f"set {name} {{{value}}}\n")
        out.write(f"foreach lef {{{timer_session.tcl_list(lefs)}}} {{\n  read_lef $lef\n}}\n")
        out.write(f"source {{{os.path.join(timer_session.SCRIPTS, 'load_design.tcl')}}}\n")
        out.write(f"source {{{os.path.join(timer_session.SCRIPTS, script)}}}\n")
    log = os.path.join(work, "timer.log")
    with open(log, "w") as out:
        status = subprocess.run(command.format(script=run_script), shell=True, stdout=out,
                                stderr=subprocess.STDOUT, cwd=ROOT).returncode
    return status, log


def project_name(path):
    """A path as the project names it, never an absolute one."""
    full = os.path.abspath(path)
    if full.startswith(ROOT + os.sep):
        return os.path.relpath(full, ROOT)
    return os.path.basename(full)


def resolved_name(level, period, mode, corner=None):
    return f"{level}_{period}_{mode}{'_' + corner if corner else ''}.sdc"


def resolved_files(folder, level, period, mode, corners):
    """The resolved SDC of each corner at the period, one file for all of them or one each; None where absent."""
    shared = os.path.join(folder, level, resolved_name(level, period, mode))
    own = {corner: os.path.join(folder, level, resolved_name(level, period, mode, corner)) for corner in corners}
    present = [path for path in own.values() if os.path.isfile(path)]
    if os.path.isfile(shared) and present:
        raise ValueError(f"both {project_name(shared)} and per-corner files of {level} {mode} at {period} ps")
    if os.path.isfile(shared):
        return {corner: shared for corner in corners}
    return {corner: path if os.path.isfile(path) else None for corner, path in own.items()}


def commands(path):
    """The SDC's command lines, continuations joined."""
    lines = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    if pending:
        lines.append(pending)
    return lines


OBJECTS = re.compile(r"\[get_(ports|pins|clocks|lib_cells) \{([^}]*)\}\]")


class Written:
    """What write_sdc wrote, by kind of constraint."""

    def __init__(self, path):
        self.lines = commands(path)
        self.clocks = {}
        self.uncertainty = {}
        self.derates = []
        self.cases = {}
        self.delays = {}
        self.references = {}
        self.drivers = set()
        self.loads = set()
        self.exceptions = []
        for line in self.lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            objects = OBJECTS.findall(line)
            names = [name for kind, name in objects]
            command = words[0]
            if command == "create_clock":
                self.clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
            elif command == "set_clock_uncertainty":
                self.uncertainty[words[1][1:]] = float(words[2])
            elif command == "set_timing_derate":
                kind = "cell_delay" if "-cell_delay" in words else "net_delay" if "-net_delay" in words else "all"
                side = "early" if "-early" in words else "late"
                value = float(next(word for word in words[1:] if not word.startswith("-")))
                self.derates.append((side, kind, value, names))
            elif command == "set_case_analysis":
                for name in names:
                    self.cases[name] = words[1]
            elif command in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in words else "min"
                direction = command.split("_")[1]
                port = [name for kind, name in objects if kind == "ports"]
                reference = [name for kind, name in objects if kind == "pins"]
                for name in port:
                    self.delays[(direction, side, name)] = float(words[1])
                    self.references[(direction, side, name)] = reference[0] if reference else None
            elif command == "set_driving_cell":
                self.drivers.update(names)
            elif command == "set_load":
                self.loads.update(names)
            elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
                self.exceptions.append(command)


def expected_ports(records, inputs, outputs):
    """Port delays that the project's SDC sets in the mode: {(direction, side, port): value}."""
    ports = {"input": inputs, "output": outputs}
    found = {}
    for record in records:
        if record[0] != "delay":
            continue
        direction, side, value, name = record[1:5]
        excluded = record[5].strip("{}").split() if len(record) > 5 else []
        if name in ("*input*", "*output*"):
            matched = [port for port in ports[direction] if port not in excluded]
        else:
            match = pattern(name)
            matched = [port for port in ports[direction] if match.fullmatch(port)]
        for port in matched:
            found[(direction, side, port)] = float(value)
    return found


def audit(written, records, inputs, outputs):
    """Differences between the written SDC and the project's SDC in the same mode, as lines."""
    misses = []
    for record in records:
        kind = record[0]
        if kind == "clock" and written.clocks.get(record[1]) != float(record[2]):
            misses.append(f"clock {record[1]} of {record[2]} ps is not written as such")
        elif kind == "uncertainty" and written.uncertainty.get(record[1]) != float(record[2]):
            misses.append(f"{record[1]} uncertainty {record[2]} is not written")
        elif kind == "derate":
            side, derate, value, objects = record[1], record[2], float(record[3]), record[4:]
            same = [names for side_, kind_, value_, names in written.derates
                    if (side_, kind_, value_) == (side, derate, value)]
            if not objects and [] not in same:
                misses.append(f"{side} {derate} derate {record[3]} is not written")
            for name in objects:
                if not any(pattern(name).fullmatch(cell) for names in same for cell in names):
                    misses.append(f"{side} {derate} derate {record[3]} of {name} is not written")
        elif kind == "case":
            for name in record[2:]:
                held = [port for port in inputs if pattern(name).fullmatch(port)]
                if not held or any(written.cases.get(port) != record[1] for port in held):
                    misses.append(f"case analysis {record[1]} on {name} is not written")
        elif kind in ("max_delay", "false_path", "multicycle_path"):
            if not written.exceptions:
                misses.append(f"a {kind} is not written")
    expected = expected_ports(records, inputs, outputs)
    for key, value in sorted(expected.items()):
        if key not in written.delays:
            misses.append(f"{key[0]} delay -{key[1]} of {key[2]} is not written")
        elif abs(written.delays[key] - value) > 1e-3:
            misses.append(f"{key[0]} delay -{key[1]} of {key[2]} is {written.delays[key]}, not {value}")
        elif written.references[key] is None:
            misses.append(f"{key[0]} delay -{key[1]} of {key[2]} has no reference pin")
    misses += [f"{key[0]} delay -{key[1]} of {key[2]} is not the project's"
               for key in written.delays if key not in expected]
    misses += [f"input {port} has no driving cell" for port in inputs if port not in written.drivers]
    misses += [f"output {port} has no load" for port in outputs if port not in written.loads]
    exceptions = [record for record in records if record[0] in ("max_delay", "false_path", "multicycle_path")]
    if len(written.exceptions) < len(exceptions):
        misses.append("fewer exceptions written than the project's SDC sets")
    return misses


def mend(lines):
    """write_sdc's lines made to read at any corner: no library named on a driving cell."""
    mended = []
    dropped = 0
    for line in lines:
        if line.startswith("set_driving_cell") and " -library " in line:
            line = re.sub(r" -library \S+", "", line)
            dropped += 1
        mended.append(line)
    return mended, dropped


FORBIDDEN = [
    (re.compile(r"(^|[;\[]\s*)(source|include|read_\w+|open|exec|file)\b"), "reads a file"),
    (re.compile(r"\$(::)?env\b|\benv\(|getenv|SIGNOFF_"), "reads the environment"),
    (re.compile(r"/opt/"), "names /opt"),
    (re.compile(r"(^|[\s{\"'\[=])/\w"), "names an absolute path"),
]


def outside(path):
    """Lines of the file that name a file, the environment or an absolute path."""
    found = []
    for number, line in enumerate(open(path), 1):
        for rule, what in FORBIDDEN:
            if rule.search(line):
                found.append(f"{os.path.basename(path)} line {number} {what}: {line.strip()[:100]}")
    return found


def header(level, mode, corners, design, references, split):
    lines = [f"# {level} constraints in {mode} mode at a functional period of {design.period} ps, resolved",
             f"# Generated by scripts/handoff_sdc.py: openroad read {project_name(design.sdcs[level])} in {mode} mode",
             f"# with SGE_PERIOD at {design.period} on the built clock tree, as sign-off's timing does, and wrote it",
             "# back with write_sdc.",
             "# Change that SDC, not this file.",
             "# Every port delay counts from the register clock pin nearest the mean clock arrival."]
    if len(set(references.values())) > 1:
        lines.append("# That register differs between the corners, so each corner has its own file.")
    elif split:
        lines.append("# The constraints differ between the corners, so each corner has its own file.")
    else:
        lines.append(f"# That register is the same at {' and '.join(design.corners)}, so this file serves every corner.")
    lines += ["# Liberty files marked (gates) are the kit's without the condition on the clock gates' first CLK to GCLK",
              "# fall arc, with which OpenSTA leaves gated registers unclocked while scan_en is 1."]
    for corner in corners:
        lines += ["#",
                  f"# Corner {corner}, reference pin {references[corner]}",
                  f"#   netlist: {level}.v in the package, from {project_name(design.netlists[level])}",
                  f"#   parasitics: {level}_{corner}.spef in the package, from {project_name(design.spef(level, corner))}",
                  "#   Liberty, in this order:"]
        lines += [f"#     {os.path.basename(path)}{' (gates)' if design.is_mended(path) else ''}"
                  for path in design.liberty(level, corner)]
    lines += ["#", "# Times in ps and capacitance in fF, as in the Liberty"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_arguments(parser)
    parser.add_argument("--out", required=True, help="folder that gets LEVEL/LEVEL_PERIOD_MODE[_CORNER].sdc")
    parser.add_argument("--signoff-sdc",
                        help="constraints as sign-off's timing read them; {level}, {mode} and {corner} in the path")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    design = Design(args)

    absent = design.missing()
    if absent:
        finish(False, f"missing {'; '.join(absent)}")
    design.mend(os.path.join(args.work, "liberty"))
    for corner in design.corners:
        copies = [path for path in design.mended[corner] if path not in design.libraries[corner]]
        say(f"{corner}: {len(copies)} Liberty files read without the clock gates' condition, copies in {args.work}/liberty")

    # Write the constraints of every level, mode and corner, one session each
    jobs = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for level in design.levels:
            for mode in design.modes:
                for corner in design.corners:
                    work = os.path.join(args.work, level, f"{mode}_{corner}")
                    settings = design.settings(level, mode, corner, design.sdcs[level])
                    settings["handoff_written"] = os.path.join(work, "written.sdc")
                    settings["handoff_ports"] = os.path.join(work, "ports.tsv")
                    for stale in (settings["handoff_written"], settings["handoff_ports"]):
                        if os.path.exists(stale):
                            os.remove(stale)
                    say(f"writing {level} {mode} at {corner} and {design.period} ps, log in {work}/timer.log")
                    jobs.append((level, mode, corner, settings,
                                 pool.submit(session, args.time, work, settings, design.lefs_of(level), "handoff_sdc.tcl")))
    written = {}
    failures = []
    for level, mode, corner, settings, future in jobs:
        status, log = future.result()
        path = settings["handoff_written"]
        units = re.findall(r"^handoff_sdc: units time (\S+) capacitance (\S+)", open(log).read(), re.M)
        if status != 0 or not os.path.isfile(path) or not os.path.isfile(settings["handoff_ports"]) or not units:
            failures.append(f"{level} {mode} {corner}: the timer stopped (exit {status}) {timer_session.tail(log)}")
            continue
        if any(abs(float(value) / scale - 1) > 1e-6 for value, scale in zip(units[0], (1e-12, 1e-15))):
            failures.append(f"{level} {mode} {corner}: the Liberty's units are {units[0]}, not ps and fF")
            continue
        written[(level, mode, corner)] = (path, settings["handoff_ports"])
    resolved = {}

    # Hold what was written to the project's SDC, read again by the project's own SDC reader
    for (level, mode, corner), (path, ports) in sorted(written.items()):
        try:
            records = read_sdc(design.sdcs[level], mode, design.period)
        except ValueError as error:
            failures.append(f"cannot read {design.sdcs[level]} in {mode}: {error}")
            continue
        sdc = Written(path)
        listed = [line.rstrip("\n").split("\t") for line in open(ports) if line.strip()]
        inputs = [name for direction, name in listed if direction == "input"]
        outputs = [name for direction, name in listed if direction == "output"]
        misses = audit(sdc, records, inputs, outputs)
        pins = sorted({pin for pin in sdc.references.values() if pin})
        say(f"{level} {mode} {corner}: {len(sdc.delays)} port delays from {', '.join(pins) or 'no reference pin'}, "
            f"{len(sdc.derates)} derates, {len(sdc.cases)} case values, {len(sdc.drivers)} driving cells, "
            f"{len(sdc.loads)} loads, {len(sdc.exceptions)} exceptions")
        if len(pins) != 1:
            misses.append(f"{len(pins)} reference pins, where the mean-arrival procedure gives one")

        # Hold the reference pin to the one that sign-off's timing read, where its constraints are at hand
        theirs = args.signoff_sdc.format(level=level, mode=mode, corner=corner) if args.signoff_sdc else ""
        if pins and os.path.isfile(theirs):
            read = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}", open(theirs).read())))
            say(f"{level} {mode} {corner}: sign-off's timing read {', '.join(read) or 'no reference pin'}"
                f"{', the same' if read == pins else ''}")
            if read != pins:
                misses.append(f"the reference pin is {pins[0]}, where sign-off's timing read {', '.join(read) or 'none'}")
        failures += [f"{level} {mode} {corner}: {miss}" for miss in misses]
        resolved[(level, mode, corner)] = (sdc, pins[0] if pins else None)
    if failures:
        for failure in failures:
            say(f"miss: {failure}")
        finish(False, f"{len(failures)} misses")

    # Keep one file for a mode whose corners resolve alike, else one a corner
    made = []
    for level in design.levels:
        os.makedirs(os.path.join(args.out, level), exist_ok=True)
        for mode in design.modes:
            bodies = {}
            references = {}
            for corner in design.corners:
                sdc, references[corner] = resolved[(level, mode, corner)]
                lines, dropped = mend(sdc.lines)
                if dropped:
                    say(f"{level} {mode} {corner}: dropped the library name of {dropped} driving cells")
                body = lines[3:] if lines[1:2] == ["# Created by write_sdc"] else lines
                body.insert(next(index for index, line in enumerate(body) if line.startswith("current_design")) + 1,
                            "set_units -time ps -capacitance fF")
                bodies[corner] = body
            split = len({tuple(body) for body in bodies.values()}) > 1
            say(f"{level} {mode}: reference pin {' / '.join(f'{references[c]} at {c}' for c in design.corners)}"
                f"{', one file a corner' if split else ', one file'}")
            for stale in [resolved_name(level, design.period, mode)] + \
                    [resolved_name(level, design.period, mode, corner) for corner in design.corners]:
                if os.path.exists(os.path.join(args.out, level, stale)):
                    os.remove(os.path.join(args.out, level, stale))
            groups = [[corner] for corner in design.corners] if split else [design.corners]
            for corners in groups:
                name = resolved_name(level, design.period, mode, corners[0] if split else None)
                path = os.path.join(args.out, level, name)
                with open(path, "w") as out:
                    lines = header(level, mode, corners, design, references, split) + bodies[corners[0]]
                    out.write("\n".join(lines) + "\n")
                made.append(path)

    # Refuse a file that names anything outside the package
    for path in made:
        failures += outside(path)
        say(f"wrote {path}")
    if failures:
        for failure in failures:
            say(f"miss: {failure}")
        finish(False, f"{len(failures)} misses")
    finish(True, f"{len(made)} resolved SDCs at {design.period} ps in {args.out}")


if __name__ == "__main__":
    main()
