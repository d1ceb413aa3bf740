import hashlib
import json
import os
import re
import sys

# FLOW_BUILD is the grade's flow folder (flow/config.mk).
BUILD = os.environ.get("FLOW_BUILD") or "build/flow"
STAMPS = f"{BUILD}/stamps"
CACHE = f"{STAMPS}/digests.json"
RULES = f"{STAMPS}/rules.mk"

# BACKEND_BUILD and FLOW_BUILD name where the stage runs, not what it computes, so they are not settings of any
# stage.
PLACE_SETTINGS = {"BACKEND_BUILD", "FLOW_BUILD"}

# Exit status of begin when the stage is kept.
KEPT = 3


# STAGES
# Each stage gives its name, its outputs (the first has the make rule), its script, the build files that it
# reads beyond those that its settings name, and the settings that its recipe sets on the command line. The
# files that the script sources, the environment variables that they read and the files that those values name
# are found from the scripts.
def stages():
    backend = os.environ.get("BACKEND_BUILD") or BUILD
    kit_lib_dir = os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM")
    table = []

    def stage(name, script, outputs, reads=(), settings=None, folder=BUILD):
        table.append({"name": name, "script": script, "outputs": outputs, "reads": list(reads),
                      "settings": settings or {}, "folder": folder, "stamps": f"{folder}/stamps"})

    # LIBERTY COPIES
    for macro in os.environ.get("MACROS", "").split():
        stage(f"lib_{macro}", "flow/strip_power.tcl", [f"{BUILD}/lib/{macro}.lib"], [f"{kit_lib_dir}/{macro}.lib"])

    # SYNTHESIS TO PLACEMENT
    stage("1_synth", "flow/synth.tcl", [f"{BUILD}/1_synth.v"])
    stage("2_1_floorplan", "flow/floorplan.tcl", [f"{BUILD}/2_1_floorplan.odb"], [f"{BUILD}/1_synth.v"])
    stage("2_2_pdn", "flow/pdn.tcl", [f"{BUILD}/2_2_pdn.odb"], [f"{BUILD}/2_1_floorplan.odb"])
    stage("2_3_scan", "flow/scan_swap.tcl", [f"{BUILD}/2_3_scan.odb"], [f"{BUILD}/2_2_pdn.odb"])
    stage("3_1_global_place", "flow/global_place.tcl", [f"{BUILD}/3_1_global_place.odb"],
          [f"{BUILD}/2_3_scan.odb"])
    stage("3_2_scan_stitch", "flow/scan_stitch.tcl",
          [f"{BUILD}/3_2_scan_stitch.odb", f"{BUILD}/reports/scan_chains.txt"], [f"{BUILD}/3_1_global_place.odb"])
    stage("3_3_detail_place", "flow/detail_place.tcl", [f"{BUILD}/3_3_detail_place.odb"],
          [f"{BUILD}/3_2_scan_stitch.odb"])
    stage("3_4_repair_timing", "flow/repair_timing.tcl", [f"{BUILD}/3_4_repair_timing.odb"],
          [f"{BUILD}/3_3_detail_place.odb"])
    stage("3_5_report_timing", "flow/report_timing.tcl", [f"{BUILD}/reports/3_place_timing.rpt"],
          [f"{BUILD}/3_4_repair_timing.odb"])

    # CLOCK TREE TO GDS
    def back(name, script, outputs, reads, settings=None):
        stage(name, script, [f"{backend}/{output}" for output in outputs], [f"{backend}/{read}" for read in reads],
              settings, folder=backend)

    back("4_1_cts", "flow/cts.tcl", ["4_1_cts.odb"], ["3_4_repair_timing.odb"])
    back("4_2_shift_hold", "flow/shift_hold.tcl", ["4_2_shift_hold.odb"], ["4_1_cts.odb"])
    back("5_1_global_route", "flow/global_route.tcl", ["5_1_global_route.odb"], ["4_2_shift_hold.odb"])
    back("5_2_detail_route", "flow/detail_route.tcl", ["5_2_detail_route.odb", "5_2_detail_route.spef"],
         ["5_1_global_route.odb"])
    back("5_3_eco", "flow/eco.tcl", ["5_3_eco.odb"], ["5_2_detail_route.odb", "5_2_detail_route.spef"],
         {"ECO_FROM": "5_2_detail_route", "ECO_STAGE": "5_3_eco", "ECO_SPEF": "5_2_detail_route",
          "ECO_ROUTE": "0"})
    back("5_3_eco_shift", "flow/eco.tcl", ["5_3_eco_shift.odb", "5_3_eco_shift.spef"],
         ["5_3_eco.odb", "5_2_detail_route.spef"],
         {"ECO_FROM": "5_3_eco", "ECO_STAGE": "5_3_eco_shift", "ECO_SPEF": "5_2_detail_route", "ECO_ROUTE": "1",
          "FLOW_MODE": "shift"})
    back("5_3_slew", "flow/slew_eco.tcl", ["5_3_slew.odb", "5_3_slew.spef"],
         ["5_3_eco_shift.odb", "5_3_eco_shift.spef"])
    back("5_3_clock", "flow/clock_slew_eco.tcl", ["5_3_clock.odb", "5_3_clock.spef"],
         ["5_3_slew.odb", "5_3_slew.spef"])
    back("5_3_port", "flow/port_clock_eco.tcl", ["5_3_port.odb", "5_3_port.spef"],
         ["5_3_clock.odb", "5_3_clock.spef"])
    back("5_3_vt_swap", "flow/vt_swap.tcl", ["5_3_vt_swap.odb", "5_3_vt_swap.spef"],
         ["5_3_port.odb", "5_3_port.spef"])
    back("5_4_fill", "flow/fill.tcl", ["5_4_fill.odb"], ["5_3_vt_swap.odb"])
    back("6_final", "flow/final.tcl", ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef"], ["5_4_fill.odb"])
    back("6_gds", "flow/gds.py", ["6_final.gds"], ["6_final.def"])
    return table


# SCRIPT SCAN
SOURCE = re.compile(r"^\s*source\s+(\S+)", re.MULTILINE)
ENV_NAME = r"([A-Za-z_][A-Za-z0-9_]*)"
ENV_READS = [
    re.compile(r"env\(" + ENV_NAME + r"\)"),
    re.compile(r"\[setting\s+" + ENV_NAME),
    re.compile(r"env(?:iron)?(?:\.get)?[\[(]\s*[\"']" + ENV_NAME),
    re.compile(r"getenv\(\s*[\"']" + ENV_NAME),
]
COMPUTED_READ = re.compile(r"env\(\$")
ENV_IN_PATH = re.compile(r"\$(?:::)?env\(" + ENV_NAME + r"\)")


def value_of(name, settings):
    return settings[name] if name in settings else os.environ.get(name)


def is_script(path):
    return path.startswith("flow/") and path.endswith((".tcl", ".sdc"))


# DIGESTS
# The extractor writes the time into the SPEF header (*DATE), so that line is left out of a SPEF's digest.
# Databases are compared byte for byte: OpenROAD writes the same inputs to the same bytes at a fixed thread
# count, except that floorplan.tcl lists the fetch fence members in a different order each run.
SPEF_DATE = re.compile(rb"^\*DATE .*\n", re.MULTILINE)


def spef_digest(file):
    digest = hashlib.sha256()
    digest.update(SPEF_DATE.sub(b"", file.read(4096), count=1))
    while chunk := file.read(1 << 20):
        digest.update(chunk)
    return digest.hexdigest()


# File digests are kept by path, size, modification time and inode, so that unchanged databases are not read
# again on every make call. Any change of those reads the file again.
class Digests:
    def __init__(self):
        self.entries = {}
        self.dirty = False
        try:
            with open(CACHE) as file:
                self.entries = json.load(file)
        except (OSError, ValueError):
            pass

    def of(self, path):
        try:
            status = os.stat(path)
        except FileNotFoundError:
            return "missing"
        key = os.path.abspath(path)
        identity = [status.st_size, status.st_mtime_ns, status.st_ino]
        entry = self.entries.get(key)
        if entry and entry[0] == identity:
            return entry[1]
        with open(path, "rb") as file:
            if path.endswith(".spef"):
                digest = spef_digest(file)
            else:
                digest = hashlib.file_digest(file, "sha256").hexdigest()
        self.entries[key] = [identity, digest]
        self.dirty = True
        return digest

    def save(self):
        if not self.dirty:
            return
        os.makedirs(STAMPS, exist_ok=True)
        temporary = f"{CACHE}.{os.getpid()}"
        with open(temporary, "w") as file:
            json.dump(self.entries, file)
        os.replace(temporary, CACHE)


# INPUTS
def inputs(stage, digests, produced):
    """The stage's inputs as sorted lines of kind, name and digest or value, and the files among them."""
    settings = stage["settings"]
    scripts, names, files = [], set(), set(stage["reads"])
    queue = [stage["script"]]
    while queue:
        path = queue.pop(0)
        if path in scripts:
            continue
        if not os.path.isfile(path):
            raise SystemExit(f"stamps: {stage['name']}: script {path} not found")
        scripts.append(path)
        with open(path, errors="replace") as file:
            text = file.read()
        if COMPUTED_READ.search(text) and "proc setting" not in text:
            raise SystemExit(f"stamps: {path} reads an environment variable by a computed name")
        found = set()
        for pattern in ENV_READS:
            found.update(pattern.findall(text))
        for name in found - names - PLACE_SETTINGS:
            names.add(name)
            for word in (value_of(name, settings) or "").split():
                if is_script(word):
                    queue.append(word)
                elif word in produced or os.path.isfile(word):
                    files.add(word)
        for target in SOURCE.findall(text):
            target = ENV_IN_PATH.sub(lambda match: value_of(match.group(1), settings) or "", target)
            if "$" not in target and os.path.isfile(target):
                queue.append(target)

    # A build file is named within the stage's own folder, so that a copied folder keeps its stamps.
    def label(path):
        inside = stage["folder"] + "/"
        return path[len(inside):] if path.startswith(inside) else path

    lines = [f"script {path} {digests.of(path)}" for path in scripts]
    lines += [f"file {label(path)} {digests.of(path)}" for path in files - set(scripts)]
    for name in names:
        value = value_of(name, settings)
        lines.append(f"setting {name} {value if value is not None else '(unset)'}")
    return sorted(lines), files


def recorded(stage):
    try:
        with open(f"{stage['stamps']}/{stage['name']}") as file:
            return file.read().splitlines()
    except FileNotFoundError:
        return None


def why(stage, now):
    """A short reason why the stage must run, or None when it is up to date."""
    missing = [path for path in stage["outputs"] if not os.path.isfile(path)]
    if missing:
        return f"{missing[0]} missing"
    before = recorded(stage)
    if before is None:
        return "no stamp"
    now_items = dict(line.split(" ", 2)[1:] for line in now)
    before_items = dict(line.split(" ", 2)[1:] for line in before)
    changed = sorted(name for name in now_items.keys() | before_items.keys()
                     if now_items.get(name) != before_items.get(name))
    if not changed:
        return None
    more = f" and {len(changed) - 4} more" if len(changed) > 4 else ""
    return "changed: " + " ".join(changed[:4]) + more


def find(table, name):
    for stage in table:
        if stage["name"] == name:
            return stage
    raise SystemExit(f"stamps: no stage {name}")


# COMMANDS
def plan():
    """Make rules for every stage, written at parse time: order-only prerequisites on the stages that it reads,
    and FORCE where it must run or where a stage that it reads will run first."""
    table = stages()
    digests = Digests()
    producer = {output: stage for stage in table for output in stage["outputs"]}
    rules, notes, waiting = [], [], set()
    for stage in table:
        now, named = inputs(stage, digests, producer)
        upstream = sorted({producer[path]["outputs"][0] for path in named if path in producer})
        upstream += sorted(path for path in stage["reads"] if path not in producer)
        target = stage["outputs"][0]
        rules.append(f"{target}: | {' '.join(upstream)}")
        reason = why(stage, now)
        after = sorted({producer[path]["name"] for path in named if path in producer} & waiting)
        if reason:
            notes.append(f"{stage['name']} is out of date ({reason})")
        elif after:
            notes.append(f"{stage['name']} waits on {' '.join(after)}")
        if reason or after:
            rules.append(f"{target}: FORCE")
            waiting.add(stage["name"])
    digests.save()
    os.makedirs(STAMPS, exist_ok=True)
    temporary = f"{RULES}.{os.getpid()}"
    with open(temporary, "w") as file:
        file.write("# Generated by flow/stamps.py at each make call.\n")
        file.write("\n".join(rules) + "\n")
        file.write("ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)\n")
        for note in notes:
            file.write(f"$(info stamps: {note})\n")
        file.write("endif\n")
    os.replace(temporary, RULES)
    print(RULES)


def begin(name):
    """Sets the stage's input digests aside for end, or exits with KEPT when they match its stamp."""
    table = stages()
    stage = find(table, name)
    digests = Digests()
    now, _ = inputs(stage, digests, {output for other in table for output in other["outputs"]})
    digests.save()
    stamp = f"{stage['stamps']}/{name}"
    reason = why(stage, now)
    if os.path.exists(f"{stamp}.started"):
        os.remove(f"{stamp}.started")
    if reason is None:
        print(f"stamps: {name} kept, its inputs are unchanged")
        sys.exit(KEPT)
    print(f"stamps: {name} runs ({reason})")
    os.makedirs(stage["stamps"], exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    with open(f"{stamp}.started", "w") as file:
        file.write("\n".join(now) + "\n")


def end(name):
    """Records the digests that begin set aside, once the stage has written every output."""
    stage = find(stages(), name)
    stamp = f"{stage['stamps']}/{name}"
    if not os.path.exists(f"{stamp}.started"):
        return
    missing = [path for path in stage["outputs"] if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"stamps: {name} finished without {' '.join(missing)}")
    os.replace(f"{stamp}.started", stamp)


def adopt(names):
    """Records the present inputs of stages whose outputs were built by other means, such as a build folder
    from before the stamps. Only for outputs known to match their inputs."""
    table = stages()
    digests = Digests()
    produced = {output for stage in table for output in stage["outputs"]}
    for name in names:
        stage = find(table, name)
        missing = [path for path in stage["outputs"] if not os.path.isfile(path)]
        if missing:
            raise SystemExit(f"stamps: {name} lacks {' '.join(missing)}")
        now, _ = inputs(stage, digests, produced)
        os.makedirs(stage["stamps"], exist_ok=True)
        with open(f"{stage['stamps']}/{name}", "w") as file:
            file.write("\n".join(now) + "\n")
        print(f"stamps: {name} adopted")
    digests.save()


if __name__ == "__main__":
    if "DESIGN_NAME" not in os.environ:
        sys.exit("stamps: the flow settings are not in the environment (run from make 4.4 or later)")
    command, names = sys.argv[1], sys.argv[2:]
    if command == "plan":
        plan()
    elif command == "begin":
        begin(names[0])
    elif command == "end":
        end(names[0])
    elif command == "adopt":
        adopt(names)
    else:
        sys.exit(f"stamps: unknown command {command}")
