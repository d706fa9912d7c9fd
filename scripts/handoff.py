#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ["rrt_slice", "rrt_nack", "rrt_top"]
PARTITIONS = ["rrt_slice", "rrt_nack"]
DEFAULT_CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]
SOURCE_SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE_ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CONFIGURATION
def substitute(text, variables):
    for name, value in variables.items():
        text = text.replace("$" + name, str(value))
    return text


def merge(into, extra):
    for key, value in extra.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                 "PDK_ROOT": os.environ.get("PDK_ROOT", "")}
    variables.update(config.get("vars", {}))
    includes = config.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        merge(config, read_config(substitute(include, variables)))
    config.setdefault("vars", {}).update(variables)
    return config


# One revision of one level, with its files and what its sign-off run saw of them
class LevelSet:
    def __init__(self, level, revision, build_root, signoff_root):
        self.level = level
        self.revision = revision
        self.build_root = build_root
        suffix = "" if revision == "a0" else "_" + revision
        self.config_path = f"signoff/{level}{suffix}.toml"
        self.problems = []
        self.files = []
        self.external = []
        self.config = None
        self.report = None
        if not Path(self.config_path).is_file():
            self.problems.append(f"sign-off configuration {self.config_path} is missing")
            return
        self.config = read_config(self.config_path)
        self.name = substitute(self.config.get("name", Path(self.config_path).stem), self.config["vars"])
        self.run_dir = Path(signoff_root) / self.name
        report_path = self.run_dir / "report.json"
        if not report_path.is_file():
            self.problems.append(f"no sign-off run: {report_path} is missing")
        else:
            with open(report_path) as handle:
                self.report = json.load(handle)
        self.corners = DEFAULT_CORNERS
        if self.config.get("corner"):
            self.corners = [(corner["name"], corner.get("role")) for corner in self.config["corner"]]
            for name, role in self.corners:
                if role is None:
                    self.problems.append(f"corner {name} of {self.config_path} has no role")

    def resolve(self, configured):
        configured = substitute(configured, self.config["vars"])
        if configured.startswith("build/"):
            return Path(self.build_root) / configured[len("build/"):]
        return Path(configured)

    # A file from the configuration must be present and be the one the run hashed.
    def judged(self, configured, report="own"):
        if report == "own":
            report = self.report
        configured = substitute(configured, self.config["vars"])
        path = self.resolve(configured)
        if not path.is_file():
            self.problems.append(f"{path} is missing")
            return None
        if report is None:
            return path
        expected = report["inputs"].get(configured)
        if expected is None:
            self.problems.append(f"{configured} is not among the inputs of sign-off run {report['name']}")
        elif sha256(path) != expected:
            self.problems.append(f"{path} differs from the file that sign-off run {report['name']} judged")
        return path

    def produced(self, relative):
        path = self.run_dir / relative
        if not path.is_file():
            self.problems.append(f"{path} is missing")
            return None
        return path

    def add(self, name, source, note=""):
        if source is not None:
            self.files.append((name, Path(source), note))


def sdc_closure(sdc, level_set, seen):
    if sdc.name in seen:
        return
    seen[sdc.name] = sdc
    try:
        lines = sdc.read_text().splitlines()
    except OSError as error:
        level_set.problems.append(f"cannot read {sdc}: {error}")
        return
    for number, line in enumerate(lines, 1):
        if not line.lstrip().startswith("source"):
            continue
        sibling = SOURCE_SIBLING.match(line)
        absolute = SOURCE_ABSOLUTE.match(line)
        if sibling:
            path = sdc.parent / sibling.group(1)
            if not path.is_file():
                level_set.problems.append(f"{path}, sourced by {sdc}, is missing")
                continue
            sdc_closure(path, level_set, seen)
        elif absolute:
            if not Path(absolute.group(1)).is_file():
                level_set.problems.append(f"{absolute.group(1)}, sourced by {sdc}, is missing")
            elif absolute.group(1) not in level_set.external:
                level_set.external.append(absolute.group(1))
        else:
            level_set.problems.append(f"{sdc}:{number}: source line not understood: {line.strip()}")


def collect(level_set, top_set):
    if level_set.config is None:
        return
    level = level_set.level
    files = level_set.config.get("files", {})
    missing = [key for key in ("odb", "gds") if key not in files]
    if missing:
        level_set.problems.append(f"{level_set.config_path} names no {' or '.join(missing)} under [files]")
        return
    level_set.odb = level_set.judged(files["odb"])
    level_set.add(f"{level}.odb", level_set.odb)
    level_set.add(f"{level}.gds", level_set.judged(files["gds"]))
    level_set.add(f"{level}.v", level_set.produced("layout/final.v"))
    level_set.spef = {}
    for corner, _ in level_set.corners:
        spef = level_set.produced(f"parasitics/{corner}.spef")
        level_set.spef[corner] = spef
        level_set.add(f"{level}_{corner.lower()}.spef", spef)

    # Constraints of each mode, with the project files they source
    modes = level_set.config.get("mode", [])
    if not modes:
        level_set.problems.append(f"{level_set.config_path} names no [[mode]]")
    level_set.sdc = {}
    sourced = {}
    for mode in modes:
        for configured in mode.get("sdc", []):
            path = level_set.judged(configured)
            if path is None:
                continue
            level_set.sdc.setdefault(mode["name"], path)
            level_set.add(f"sdc/{path.name}", path, f"mode {mode['name']}")
            sdc_closure(path, level_set, sourced)
    mode_files = {path.name for name, path, note in level_set.files if name.startswith("sdc/")}
    for name, path in sorted(sourced.items()):
        if name not in mode_files:
            level_set.add(f"sdc/{name}", path, "sourced, not hashed by sign-off")

    for index, (name, path, note) in enumerate(level_set.files):
        if note.startswith("sourced") and subprocess.run(["git", "diff", "--quiet", "HEAD", "--", str(path)]).returncode:
            level_set.files[index] = (name, path, note + ", differs from the commit")

    # Partition views are judged by the top's run, which also holds the
    # partitions' GDS that the top's layout merges.
    if level in PARTITIONS:
        if top_set.config is None:
            level_set.problems.append(f"views of {level} are unknown: {top_set.config_path} is missing")
            return
        if top_set.report is None:
            level_set.problems.append(f"views of {level} are unjudged: no sign-off run of {top_set.config_path}")
        macro = next((entry for entry in top_set.config.get("macro", []) if entry.get("name") == level), None)
        if macro is None or "lef" not in macro or "lib" not in macro:
            level_set.problems.append(f"{top_set.config_path} gives no LEF and Liberty for {level}")
            return
        level_set.add(f"{level}.lef", level_set.judged(macro["lef"], top_set.report))
        for corner, role in level_set.corners:
            configured = macro["lib"].get(role, macro["lib"].get(corner))
            if configured is None:
                level_set.problems.append(f"{top_set.config_path} gives no {role} Liberty for {level}")
                continue
            level_set.add(f"{level}_{corner.lower()}.lib", level_set.judged(configured, top_set.report))
        if macro.get("gds") and macro["gds"] != files["gds"]:
            level_set.problems.append(f"the top merges {macro['gds']}, not {files['gds']}")
    elif level_set.report is not None:
        # Every partition file that the top's run read must still be there unchanged.
        for configured in sorted(level_set.report["inputs"]):
            if configured.startswith("build/") and not configured.startswith(f"build/{level}/") \
                    and not configured.startswith(f"build/{level_set.revision}/{level}/"):
                level_set.judged(configured)


# TOP VIEWS
# Written with the partition views that the top's run read, one corner per
# session, through the flow's stage wrapper so an unchanged input set is kept.
def top_views(top_set, work_root, threads):
    work = Path(work_root) / top_set.revision / "rrt_top"
    view_dir = work / "abstract"
    func_sdc = top_set.sdc.get("func")
    if func_sdc is None:
        top_set.problems.append(f"{top_set.config_path} has no func mode for the timing views")
        return
    openroad = shlex.split(os.environ.get("OPENROAD", "openroad -no_init -exit"))
    macros = [entry for entry in top_set.config.get("macro", []) if entry.get("name") in PARTITIONS]
    lefs = [str(top_set.resolve(entry["lef"])) for entry in macros]
    sdc_inputs = [str(path) for name, path, _ in top_set.files if name.startswith("sdc/")]
    for corner, role in top_set.corners:
        tag = corner.lower()
        libs = [str(top_set.resolve(entry["lib"].get(role, entry["lib"].get(corner, "")))) for entry in macros]
        spef = top_set.spef[corner]
        inputs = [str(top_set.odb), str(spef), *sdc_inputs, *lefs, *libs,
                  "scripts/handoff.tcl", "flow/view_arcs.tcl", "flow/common.tcl", "flow/config_top.tcl"]
        command = ["env", "LEVEL=top", f"BUILD_DIR={work}", f"BUILD_ROOT={top_set.build_root}",
                   f"CORNER={corner}", f"ODB={top_set.odb}", f"SPEF={spef}", f"SDC_FILE={func_sdc}",
                   f"PARTITION_LEFS={' '.join(lefs)}", f"PARTITION_LIBS={' '.join(libs)}",
                   f"VIEW_DIR={view_dir}", f"THREADS={threads}", *openroad, "scripts/handoff.tcl"]
        work.mkdir(parents=True, exist_ok=True)
        result = subprocess.run(["flow/stage.sh", str(work), f"views_{tag}", str(view_dir / f"rrt_top_{tag}.lib"),
                                 *inputs, "--", *command])
        if result.returncode != 0:
            top_set.problems.append(f"the top's {corner} view failed, log in {work}/logs/views_{tag}.log")
            return
        top_set.add(f"rrt_top_{tag}.lib", view_dir / f"rrt_top_{tag}.lib", f"from {top_set.odb}")
    lef = view_dir / "rrt_top.lef"
    if not lef.is_file():
        top_set.problems.append(f"{lef} was not written")
    top_set.add("rrt_top.lef", lef, f"from {top_set.odb}")


# HAND-OFF SET
def write_set(level_set, handoff_root):
    target = Path(handoff_root) / level_set.revision / level_set.level
    partial = target.with_name(target.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    (partial / "sdc").mkdir(parents=True)
    rows = []
    for name, source, note in level_set.files:
        before = sha256(source)
        shutil.copyfile(source, partial / name)
        digest = sha256(partial / name)
        if digest != before:
            level_set.problems.append(f"{source} changed while it was copied")
        rows.append(f"{digest}  {name}  {source}" + (f"  ({note})" if note else ""))
    with open(partial / "MANIFEST.txt", "w") as handle:
        handle.write(f"level {level_set.level}\nrevision {level_set.revision}\n")
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        handle.write(f"configuration {level_set.config_path} at commit {commit or 'unknown'}\n")
        handle.write(f"signoff_run {level_set.run_dir}\nverdict {level_set.report['verdict']}\n")
        for path in level_set.external:
            handle.write(f"sourced_outside {path}\n")
        handle.write("\n" + "\n".join(rows) + "\n")
    if level_set.problems:
        shutil.rmtree(partial)
        return None
    shutil.rmtree(target, ignore_errors=True)
    partial.rename(target)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision", choices=["a0", "b0"])
    parser.add_argument("--build-root", default="build")
    parser.add_argument("--signoff-root")
    parser.add_argument("--handoff-root")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    build_root = arguments.build_root
    signoff_root = arguments.signoff_root or f"{build_root}/signoff"
    handoff_root = arguments.handoff_root or f"{build_root}/handoff"

    sets = {level: LevelSet(level, arguments.revision, build_root, signoff_root) for level in LEVELS}
    for level in LEVELS:
        collect(sets[level], sets["rrt_top"])
    top = sets["rrt_top"]
    if not top.problems:
        top_views(top, f"{handoff_root}/work", arguments.threads)

    failed = 0
    for level in LEVELS:
        level_set = sets[level]
        target = None if level_set.problems else write_set(level_set, handoff_root)
        if target is None:
            failed += 1
            stale = Path(handoff_root) / arguments.revision / level
            if stale.exists():
                shutil.rmtree(stale)
            print(f"handoff {arguments.revision} {level}: FAILED")
            for problem in level_set.problems:
                print(f"    {problem}")
        else:
            verdict = level_set.report["verdict"]
            signed = "signed off" if verdict == "PASS" else "not signed off"
            print(f"handoff {arguments.revision} {level}: {len(level_set.files)} files in {target}, "
                  f"sign-off verdict {verdict} ({signed})")
    print(f"handoff {arguments.revision}: {len(LEVELS) - failed} of {len(LEVELS)} sets written")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
