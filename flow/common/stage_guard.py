#!/usr/bin/env python3
# Flow stage guard

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

STAGES = ["1_synth", "2_floorplan", "3_place", "4_cts", "5_route", "6_final"]

# Stage names used in the flow's variable table
TABLE_STAGES = {
    "synth": "1_synth",
    "floorplan": "2_floorplan",
    "place": "3_place",
    "cts": "4_cts",
    "grt": "5_route",
    "route": "5_route",
    "final": "6_final",
}

# Results without a stage prefix
UNPREFIXED_RESULTS = {
    "1_synth": ["clock_period.txt", "mem.json", "mem_hierarchical.json"],
    "5_route": ["route.guide", "output_guide.mod", "updated_clks.sdc"],
}

# The flow rebuilds clock_period.txt from the SDC before synthesis, so it
# must be the oldest result.
FIRST_RESULTS = ["clock_period.txt"]

# Hook variables that must name existing files
REQUIRED_FILE_VARIABLES = {"IO_CONSTRAINTS", "SDC_FILE", "VERILOG_FILES"}
QUERIED_VARIABLES = REQUIRED_FILE_VARIABLES | {"VERILOG_INCLUDE_DIRS"}

STAMP_PREVIOUS = "previous"
STAMP_SETTINGS = "settings"
MISSING = "missing"
MAKE_TIMEOUT = 300


class GuardError(Exception):
    pass


def say(text):
    print(f"stage_guard: {text}", flush=True)


def working_folder():
    # Prefer the shell's path, which keeps symbolic links as the user typed them
    logical = os.environ.get("PWD")
    if logical and os.path.isabs(logical) and os.path.samefile(logical, os.getcwd()):
        return logical
    return os.getcwd()


def absolute(path):
    return Path(os.path.normpath(os.path.join(working_folder(), path)))


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def sha256_text(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Guard:
    def __init__(self, options):
        self.level = options.level
        self.root = absolute(options.root)
        self.config = absolute(options.config or self.root / "flow" / self.level / "config.mk")
        self.work = absolute(options.work or self.root / "build" / self.level)
        self.variant = options.variant
        self.overrides = options.overrides
        self.verbose = options.verbose
        flow_home = options.flow_home or os.environ.get("FLOW_HOME")
        if not flow_home:
            raise GuardError("FLOW_HOME is not set and --flow-home is not given")
        self.flow_home = absolute(flow_home)
        self.file_digests = {}
        self.input_times = []

        for override in self.overrides:
            if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*=", override):
                raise GuardError(f"'{override}' is not a VAR=VALUE override")
        for path in (self.root, self.flow_home / "Makefile", self.config):
            if not path.exists():
                raise GuardError(f"{path} does not exist")
        if not self.config.is_relative_to(self.root):
            raise GuardError(f"{self.config} lies outside the root {self.root}")

    # Ask the flow for variable values
    def query(self, names):
        names = sorted(set(names))
        command = [
            "make", "--no-print-directory",
            "-f", str(self.flow_home / "Makefile"),
            f"DESIGN_CONFIG={self.config}",
            f"WORK_HOME={self.work}",
            f"FLOW_VARIANT={self.variant}",
            *self.overrides,
            f"--eval=stage-guard-print: ; @: $(foreach name,{' '.join(names)},$(info $(name): $($(name))))",
            "stage-guard-print",
        ]
        try:
            result = subprocess.run(command, cwd=self.root, capture_output=True, text=True,
                                    env=dict(os.environ, FLOW_HOME=str(self.flow_home)),
                                    timeout=MAKE_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise GuardError(f"make did not answer within {MAKE_TIMEOUT} s")
        except OSError as error:
            raise GuardError(f"cannot run make: {error}")
        if result.returncode != 0:
            tail = "\n".join(result.stderr.splitlines()[-10:])
            raise GuardError(f"make exited with {result.returncode} on the variable query:\n{tail}")

        values = {}
        for line in result.stdout.splitlines():
            name, separator, value = line.partition(":")
            if not separator or name not in names or name in values:
                raise GuardError(f"unparsed line from make: {line!r}")
            values[name] = value.strip()
        absent = [name for name in names if name not in values]
        if absent:
            raise GuardError(f"make printed no value for {', '.join(absent)}")
        return values

    # Read the stage of every variable from the flow's own table
    def read_variable_table(self):
        table_file = self.flow_home / "scripts" / "variables.yaml"
        if not table_file.is_file():
            raise GuardError(f"{table_file} does not exist")
        table = {}
        name = None
        in_stages = False
        for line in table_file.read_text().splitlines():
            key = re.match(r"^([A-Za-z0-9_]+):\s*$", line)
            if key:
                name = key.group(1)
                in_stages = False
                continue
            if re.match(r"^  stages:\s*$", line):
                in_stages = True
                continue
            item = re.match(r"^    - (.+?)\s*$", line)
            if in_stages and item:
                if item.group(1) == "All stages":
                    table.setdefault(name, set()).update(STAGES)
                elif item.group(1) in TABLE_STAGES:
                    table.setdefault(name, set()).add(TABLE_STAGES[item.group(1)])
                else:
                    table.setdefault(name, set())
                continue
            if not line.startswith("    "):
                in_stages = False
        if len(table) < 100 or "POST_CTS_TCL" not in table or "SDC_FILE" not in table:
            raise GuardError(f"{table_file} did not parse into a stage table")
        return table

    def label(self, path):
        if path.is_relative_to(self.root):
            return str(path.relative_to(self.root))
        return str(path)

    @staticmethod
    def shown(path):
        here = absolute(".")
        return str(path.relative_to(here)) if path.is_relative_to(here) else str(path)

    def normalize(self, text):
        for path, token in ((self.work, "{work}"), (self.root, "{root}"), (self.flow_home, "{flow}")):
            text = text.replace(str(path), token)
        return text

    def digest_file(self, path):
        if path not in self.file_digests:
            if path.is_file():
                digest = hashlib.sha256()
                with open(path, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
                self.file_digests[path] = digest.hexdigest()
                self.input_times.append(path.stat().st_mtime_ns)
            else:
                self.file_digests[path] = MISSING
        return self.file_digests[path]

    # Split a variable value into the files it names
    def named_files(self, name, value, required):
        files = []
        for word in value.split():
            if not word.startswith("/"):
                if required:
                    raise GuardError(f"{name} names {word}, which is not an absolute path")
                continue
            path = absolute(word)
            if path.is_dir():
                continue
            if path.is_file() and path.is_relative_to(self.flow_home):
                self.input_times.append(path.stat().st_mtime_ns)
                continue
            if path.is_relative_to(self.work):
                continue
            if required and not path.is_file():
                raise GuardError(f"{name} names {word}, which does not exist")
            files.append(path)
        return files

    # Collect the inputs of every stage
    def collect(self):
        first = self.query([".VARIABLES", "MAKEFILE_LIST", "RESULTS_DIR", "LOG_DIR",
                            "REPORTS_DIR", "GDS_FINAL_FILE", "DESIGN_NICKNAME"])
        self.results_dir = Path(first["RESULTS_DIR"])
        self.log_dir = Path(first["LOG_DIR"])
        self.reports_dir = Path(first["REPORTS_DIR"])
        self.final_stream = Path(first["GDS_FINAL_FILE"]).name
        self.design = first["DESIGN_NICKNAME"]
        if not self.results_dir.is_relative_to(self.work):
            raise GuardError(f"results folder {self.results_dir} lies outside {self.work}")

        # Project make files
        make_files = []
        for word in first["MAKEFILE_LIST"].split():
            path = absolute(word)
            if path.is_relative_to(self.root) and path not in make_files:
                make_files.append(path)
        if self.config not in make_files:
            raise GuardError(f"make did not read {self.config}")
        caller = self.root / "flow" / "common" / "orfs.mk"
        if not caller.is_file():
            raise GuardError(f"{caller} does not exist")

        project_names = set()
        for path in make_files:
            for line in path.read_text().splitlines():
                assignment = re.match(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?|:|::|\+)?=", line)
                if assignment:
                    project_names.add(assignment.group(1))

        table = self.read_variable_table()
        hook_names = {name for name in first[".VARIABLES"].split() if name.endswith("_TCL")}
        staged_names = {name for name, stages in table.items() if stages}
        values = self.query(project_names | hook_names | staged_names | QUERIED_VARIABLES)

        inputs = {stage: {} for stage in STAGES}
        notes = []

        # Make files and resolved settings
        for path in make_files + [caller]:
            inputs["1_synth"][self.label(path)] = self.digest_file(path)
        settings = "\n".join(f"{name}={self.normalize(values[name])}" for name in sorted(project_names))
        inputs["1_synth"][STAMP_SETTINGS] = sha256_text(settings)

        # Files named by variables
        scripts = []
        for name in sorted(values):
            required = name.endswith("_TCL") or name in REQUIRED_FILE_VARIABLES
            files = self.named_files(name, values[name], required)
            if not files:
                continue
            stages = table.get(name, set())
            if not stages:
                stage = "1_synth"
                if name.endswith("_TCL"):
                    notes.append(f"{name} has no stage in the flow's variable table, so it counts from 1_synth")
            else:
                stage = min(stages, key=STAGES.index)
            for path in files:
                inputs[stage][self.label(path)] = self.digest_file(path)
                if path.suffix in (".tcl", ".sdc"):
                    scripts.append((path, stage))

        # Files that the hook scripts source or read through the environment
        scanned = set()
        while scripts:
            path, stage = scripts.pop()
            if (path, stage) in scanned:
                continue
            scanned.add((path, stage))
            for found in self.script_references(path, values):
                inputs[stage][self.label(found)] = self.digest_file(found)
                if found.suffix in (".tcl", ".sdc"):
                    scripts.append((found, stage))

        # Verilog include files
        sources = [absolute(word) for word in values["VERILOG_FILES"].split()]
        if not sources:
            raise GuardError("VERILOG_FILES names no source file")
        include_folders = [absolute(word) for word in values.get("VERILOG_INCLUDE_DIRS", "").split()]
        for path in sources:
            for found in self.verilog_includes(path, include_folders):
                inputs["1_synth"][self.label(found)] = self.digest_file(found)
        for note in notes:
            say(f"note: {note}")
        return inputs

    def verilog_includes(self, path, include_folders):
        found = []
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            include = re.match(r'^\s*`include\s+"([^"]+)"', line)
            if not include:
                continue
            candidates = [path.parent / include.group(1)] + [folder / include.group(1) for folder in include_folders]
            existing = [candidate for candidate in candidates if candidate.is_file()]
            if not existing:
                raise GuardError(f"{self.label(path)}:{number}: included file {include.group(1)} not found")
            found.append(absolute(existing[0]))
            found += self.verilog_includes(absolute(existing[0]), include_folders)
        return found

    def script_references(self, path, values):
        text = path.read_text(errors="replace")
        names = set(re.findall(r"(?:::env|\benv)\((\w+)\)", text))
        unknown = names - values.keys()
        if unknown:
            values.update(self.query(unknown))

        found = []
        for name in sorted(names):
            found += [item for item in self.named_files(name, values[name], False) if item.is_file()]

        # Count files the script names by absolute path
        for word in sorted(set(re.findall(r"(?<![\w$)}\]])/[\w./+-]+", text))):
            found += [item for item in self.named_files("", word, False) if item.is_file()]

        # Resolve every source command
        for number, line in enumerate(text.splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            for argument in re.findall(r"(?:^|[;{\[])\s*source\s+(?:-encoding\s+\S+\s+)?(\S+)", line):
                resolved = re.sub(r"\$\{?(?:::)?env\((\w+)\)\}?", lambda match: values[match.group(1)], argument)
                resolved = resolved.replace("[file dirname [info script]]", str(path.parent))
                resolved = resolved.strip("\"{}")
                if "$" in resolved or "[" in resolved or not resolved.startswith("/"):
                    raise GuardError(f"{self.label(path)}:{number}: cannot resolve 'source {argument}'")
                target = absolute(resolved)
                if target.is_relative_to(self.flow_home):
                    continue
                if not target.is_file():
                    raise GuardError(f"{self.label(path)}:{number}: sourced file {resolved} does not exist")
                found.append(target)
        return found

    # Map result, log and report files to their stage
    def owner(self, name, folder):
        prefix = re.match(r"^([1-6])_", name)
        if prefix:
            return STAGES[int(prefix.group(1)) - 1]
        if folder == "results":
            for stage, names in UNPREFIXED_RESULTS.items():
                if name in names:
                    return stage
        if folder == "logs":
            run_log = re.search(r"_([1-6])_(synth|floorplan|place|cts|route|final)\.log$", name)
            if run_log:
                return STAGES[int(run_log.group(1)) - 1]
        if folder == "reports" and name.startswith("synth_"):
            return "1_synth"
        return None

    def stage_files(self):
        files = {stage: [] for stage in STAGES}
        for folder, directory in (("results", self.results_dir), ("logs", self.log_dir),
                                  ("reports", self.reports_dir)):
            if not directory.is_dir():
                continue
            for path in sorted(directory.iterdir()):
                if path.is_file():
                    stage = self.owner(path.name, folder)
                    if stage:
                        files[stage].append((folder, path))
        return files

    def completion_files(self, stage):
        if stage == "6_final":
            names = ["6_final.odb", "6_final.sdc", self.final_stream]
        else:
            names = [f"{stage}.odb", f"{stage}.sdc"]
        return [self.results_dir / name for name in names]

    # Hash each stage, chained to the result of the stage before
    def stage_entries(self, inputs):
        entries_by_stage = {}
        previous = None
        for stage in STAGES:
            entries = dict(inputs[stage])
            if previous:
                result = []
                for path in self.completion_files(previous):
                    result.append(f"{path.name} {self.digest_file(path) if path.is_file() else MISSING}")
                entries[f"{STAMP_PREVIOUS} {previous}"] = sha256_text("\n".join(result))
            entries_by_stage[stage] = entries
            previous = stage
        return entries_by_stage

    def stamp_folder(self):
        return self.work / "stamps" / self.variant

    def read_stamp(self, stage):
        path = self.stamp_folder() / f"{stage}.sha256"
        if not path.is_file():
            return None
        entries = {}
        for line in path.read_text().splitlines():
            digest, separator, label = line.partition("  ")
            if not separator or not re.fullmatch(r"[0-9a-f]{64}|missing", digest):
                raise GuardError(f"unparsed line in {path}: {line!r}")
            entries[label] = digest
        return entries

    def write_lines(self, path, entries):
        path.parent.mkdir(parents=True, exist_ok=True)
        temporary = path.with_suffix(".tmp")
        temporary.write_text("".join(f"{digest}  {label}\n" for label, digest in sorted(entries.items())))
        temporary.replace(path)

    @staticmethod
    def total(entries):
        return sha256_text("".join(f"{digest}  {label}\n" for label, digest in sorted(entries.items())))

    def describe_change(self, old, new):
        changed = sorted(label for label in old.keys() | new.keys() if old.get(label) != new.get(label))
        shown = ", ".join(changed[:4])
        if len(changed) > 4:
            shown += f" and {len(changed) - 4} more"
        return shown

    def list_inputs(self, entries):
        if self.verbose:
            for label, digest in sorted(entries.items()):
                print(f"    {digest[:12]:<12}  {label}", flush=True)

    def header(self, mode):
        say(f"{self.level} {self.design} variant {self.variant}, {mode}, results in {self.shown(self.results_dir)}")

    # Decide which stages to keep, then remove or touch their files
    def check(self, dry_run):
        inputs = self.collect()
        entries_by_stage = self.stage_entries(inputs)
        files = self.stage_files()
        self.header("dry run" if dry_run else "check")

        first_stale = None
        for stage in STAGES:
            entries = entries_by_stage[stage]
            stamp = self.read_stamp(stage)
            results = [path for folder, path in files[stage] if folder == "results"]
            complete = all(path.is_file() for path in self.completion_files(stage))
            if first_stale:
                decision = f"after {first_stale}, {'remove' if files[stage] else 'nothing to remove'}"
            elif stamp is None and not results:
                decision = "not built"
                first_stale = stage
            elif stamp is None:
                decision = "results without a stamp, remove"
                first_stale = stage
            elif stamp != entries:
                decision = f"changed ({self.describe_change(stamp, entries)}), remove"
                first_stale = stage
            elif not complete:
                decision = "incomplete, remove"
                first_stale = stage
            else:
                decision = "current, keep"
            say(f"  {stage:<12} {self.total(entries)[:12]}  {decision}")
            self.list_inputs(entries)

        keep = STAGES[:STAGES.index(first_stale)] if first_stale else STAGES
        remove = [path for stage in STAGES if stage not in keep for folder, path in files[stage]]
        touch = [path for stage in keep for path in self.touch_order(files[stage])]
        stamps = [self.stamp_folder() / f"{stage}.sha256" for stage in STAGES if stage not in keep]
        stamps = [path for path in stamps if path.is_file()]

        if dry_run:
            say(f"would remove {count(len(remove), 'file')} and {count(len(stamps), 'stamp')}, "
                f"would touch {count(len(touch), 'file')}")
            for path in remove + stamps:
                print(f"    remove {self.shown(path)}", flush=True)
            return

        for path in remove + stamps:
            path.unlink()
        self.touch(touch)
        pending = {}
        for stage in STAGES:
            for label, digest in inputs[stage].items():
                pending[f"{stage} {label}"] = digest
        self.write_lines(self.stamp_folder() / "pending.sha256", pending)
        say(f"removed {count(len(remove), 'file')} and {count(len(stamps), 'stamp')}, "
            f"touched {count(len(touch), 'file')}")

    # Order a stage's files as the flow's make rules chain them
    def touch_order(self, stage_files):
        def rank(item):
            folder, path = item
            name = path.name
            if name in FIRST_RESULTS:
                group = 0
            elif folder == "reports":
                group = 5
            elif folder == "logs":
                group = 2
            elif path.suffix in (".gds", ".oas"):
                group = 4
            elif re.match(r"^[1-6]_[0-9]_", name):
                group = 1
            else:
                group = 3
            return (group, name)
        return [path for folder, path in sorted(stage_files, key=rank) if folder != "reports"]

    def touch(self, paths):
        start = max([time.time_ns()] + [moment + 1_000_000 for moment in self.input_times])
        for index, path in enumerate(paths):
            moment = start + index * 1_000_000
            os.utime(path, ns=(moment, moment))

    # Stamp every finished stage after a flow run
    def record(self):
        inputs = self.collect()
        entries_by_stage = self.stage_entries(inputs)
        self.header("record")
        pending_path = self.stamp_folder() / "pending.sha256"
        pending = self.read_pending(pending_path)

        stopped = None
        for stage in STAGES:
            entries = entries_by_stage[stage]
            stamp_path = self.stamp_folder() / f"{stage}.sha256"
            if stopped:
                decision = f"after {stopped}, no stamp"
                if stamp_path.is_file():
                    stamp_path.unlink()
                    decision = f"after {stopped}, stamp removed"
            elif not all(path.is_file() for path in self.completion_files(stage)):
                decision = "not finished, no stamp"
                stopped = stage
                if stamp_path.is_file():
                    stamp_path.unlink()
                    decision = "not finished, stamp removed"
            elif pending is not None and pending.get(stage, {}) != inputs[stage]:
                changed = self.describe_change(pending.get(stage, {}), inputs[stage])
                decision = f"inputs changed while the flow ran ({changed}), no stamp"
                stopped = stage
                if stamp_path.is_file():
                    stamp_path.unlink()
            else:
                self.write_lines(stamp_path, entries)
                decision = "stamped"
            say(f"  {stage:<12} {self.total(entries)[:12]}  {decision}")
            self.list_inputs(entries)

    def read_pending(self, path):
        if not path.is_file():
            return None
        pending = {}
        for line in path.read_text().splitlines():
            digest, separator, key = line.partition("  ")
            stage, space, label = key.partition(" ")
            if not separator or not space or stage not in STAGES:
                raise GuardError(f"unparsed line in {path}: {line!r}")
            pending.setdefault(stage, {})[label] = digest
        return pending


def main():
    parser = argparse.ArgumentParser(
        description="Redo OpenROAD-flow-scripts stages when the content of their inputs changes.")
    parser.add_argument("--level", required=True, help="flow level, such as tile or top")
    parser.add_argument("--root", default=absolute(__file__).parents[2],
                        help="repository root (default: the checkout holding this script)")
    parser.add_argument("--config", help="design configuration (default: ROOT/flow/LEVEL/config.mk)")
    parser.add_argument("--work", help="flow work folder (default: ROOT/build/LEVEL)")
    parser.add_argument("--variant", default="base", help="flow variant (default: base)")
    parser.add_argument("--flow-home", help="OpenROAD-flow-scripts flow folder (default: $FLOW_HOME)")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--record", action="store_true", help="stamp the finished stages after a flow run")
    mode.add_argument("--dry-run", action="store_true", help="print the decisions and change nothing")
    parser.add_argument("--verbose", action="store_true", help="list every input of every stage")
    parser.add_argument("overrides", nargs="*", metavar="VAR=VALUE",
                        help="variables passed to the flow on its command line")
    options = parser.parse_args()

    try:
        guard = Guard(options)
        if options.record:
            guard.record()
        else:
            guard.check(options.dry_run)
    except (GuardError, OSError) as error:
        say(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
