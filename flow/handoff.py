#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SOURCED = re.compile(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+?)\]")


class Refused(Exception):
    pass


# signal pins of a DEF in order along each edge
# North and south pins run west to east, east and west pins south to north.
def pin_table(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    rows = []
    for match in re.finditer(r"- (\S+) \+ NET .*?;", section, re.S):
        block = match[0]
        if re.search(r"USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"LAYER (\S+)", block)[1]
        x, y = (int(value) / units for value in re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups())
        edge = ("north" if y >= die[3] - 0.5 else "south" if y <= die[1] + 0.5
                else "east" if x >= die[2] - 0.5 else "west" if x <= die[0] + 0.5 else "inside")
        rows.append((edge, x if edge in ("north", "south") else y, match[1].replace("\\", ""), layer, x, y))
    if not rows:
        raise Refused(f"{path} has no signal pins")
    lines = ["edge\tname\tlayer\tx_um\ty_um"]
    lines += [f"{edge}\t{name}\t{layer}\t{x:.3f}\t{y:.3f}" for edge, _, name, layer, x, y in sorted(rows)]
    return "\n".join(lines) + "\n"


# pin shapes of a LEF abstract, by pin: each port's layers and rectangles
def lef_pins(path):
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", Path(path).read_text(), re.S | re.M):
        shapes = []
        layer = None
        for line in match[2].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[match[1]] = sorted(shapes)
    if not pins:
        raise Refused(f"{path} has no pins")
    return pins


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    done = subprocess.run(["git", *words], capture_output=True, text=True)
    if done.returncode:
        raise Refused(f"git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout.strip()


# constraint files of each mode
# A mode's SDC may source its siblings by their folder, so those go with it.
def mode_constraints(config):
    try:
        modes = tomllib.loads(Path(config).read_text()).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Refused(f"{config}: {error}")
    if not modes:
        raise Refused(f"{config} names no mode")
    files = {}
    for mode in modes:
        waiting = [Path(name) for name in mode.get("sdc", [])]
        if not waiting:
            raise Refused(f"mode {mode.get('name')} of {config} names no SDC")
        while waiting:
            path = waiting.pop()
            if path in files:
                continue
            if not path.is_file():
                raise Refused(f"{path}, a constraint file of {config}, is missing")
            files[path] = mode["name"]
            waiting += [path.parent / name for name in SOURCED.findall(path.read_text())]
    return files, [mode["name"] for mode in modes]


# The sign-off run must have judged exactly the files that make the views:
# every input that its report lists still has the hash that it had then. A
# testbench or test case changed since the run does not change a view, so it
# is listed in the manifest and does not stop the hand-off.
BENCH = ("tb/", "tests/")


def judged(run):
    try:
        report = json.loads((Path(run) / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Refused(f"no readable sign-off report in {run}: {error}")
    if not report.get("inputs"):
        raise Refused(f"the sign-off report in {run} lists no inputs")
    stale = [name for name, sha in report["inputs"].items() if not Path(name).is_file() or digest(name) != sha]
    views = [name for name in stale if not name.startswith(BENCH)]
    if views:
        raise Refused(f"the sign-off run in {run} judged other versions of {', '.join(views[:5])}"
                      + (f" and {len(views) - 5} more" if len(views) > 5 else ""))
    return report, stale


# files of the hand-off against an earlier release's hand-off of the same
# revision and level, by the checksums that it lists
def against(previous, out):
    sums = Path(previous) / "SHA256SUMS"
    if not sums.is_file():
        raise Refused(f"{sums} is missing, so the views cannot be compared with the earlier release")
    before = {}
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            raise Refused(f"{sums} line {number} is not a checksum line: {line!r}")
        before[fields[1]] = fields[0]
    rows = []
    for path in sorted(out.rglob("*")):
        name = str(path.relative_to(out))
        if not path.is_file() or name in ("MANIFEST", "SHA256SUMS"):
            continue
        state = ("new" if name not in before else "same" if before[name] == digest(path) else "changed")
        rows.append((state, name))
    rows += [("dropped", name) for name in sorted(before) if name not in ("MANIFEST",)
             and not (out / name).is_file()]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="the level's flow folder")
    parser.add_argument("--views", required=True, help="folder of LEVEL.lef and LEVEL_CORNER.lib")
    parser.add_argument("--resolved", required=True, help="folder of LEVEL.MODE.sdc written back from the layout")
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True, help="release name, such as 1.1")
    parser.add_argument("--previous", help="the earlier release's hand-off folder of this revision and level")
    parser.add_argument("--same-pins", action="store_true",
                        help="the abstract's pin shapes and the pin table must equal the earlier release's")
    args = parser.parse_args()
    flow, views, run, out, level = Path(args.flow), Path(args.views), Path(args.run), Path(args.out), args.level

    try:
        if git("status", "--porcelain", "--untracked-files=no"):
            raise Refused("the checkout has uncommitted changes, and a hand-off comes from one commit")
        commit = git("rev-parse", "HEAD")
        report, stale = judged(run)
        constraints, modes = mode_constraints(args.config)
        views_of = [
            ("layout", flow / "final.gds", f"{level}.gds"),
            ("layout", flow / "final.def", f"{level}.def"),
            ("netlist", flow / "final.v", f"{level}.v"),
            ("abstract", views / f"{level}.lef", f"{level}.lef"),
            *[("timing", views / f"{level}_{corner}.lib", f"lib/{level}_{corner}.lib") for corner in CORNERS],
            *[("parasitics", run / "parasitics" / f"{corner}.spef", f"spef/{level}_{corner}.spef") for corner in CORNERS],
            *[("constraints", path, f"sdc/{path.name}") for path in constraints],
            *[("constraints", Path(args.resolved) / f"{level}.{mode}.sdc", f"sdc/layout/{level}.{mode}.sdc")
              for mode in modes],
        ]
        missing = [str(source) for _, source, _ in views_of if not source.is_file()]
        if missing:
            raise Refused(f"missing: {', '.join(missing)}")
        pins = pin_table(flow / "final.def")
    except Refused as error:
        print(f"FAIL  handoff/{args.release}/{args.revision}/{level}: {error}")
        return 1

    if out.exists():
        shutil.rmtree(out)
    for _, source, name in views_of:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / name)

    (out / "pins.tsv").write_text(pins)
    rows = [f"{kind:12s} {name:36s} {source}" for kind, source, name in views_of]
    rows.append(f"{'pins':12s} {'pins.tsv':36s} signal pins of {level}.def in order along each edge")
    manifest = [
        f"release      {args.release}",
        f"revision     {args.revision}",
        f"level        {level}",
        f"commit       {commit}",
        f"sign-off     {run} ({report.get('name')}): {report.get('verdict')}"
        + (", with the release bars" if report.get("release") else ""),
        *[f"changed      {name} differs from the version that the sign-off run judged" for name in stale],
        "",
        *rows,
    ]
    compared = []
    if args.previous:
        try:
            compared = against(args.previous, out)
        except Refused as error:
            print(f"FAIL  handoff/{args.release}/{args.revision}/{level}: {error}")
            return 1
        manifest += ["", f"against      {args.previous}"]
        manifest += [f"{state:12s} {name}" for state, name in compared]
        if args.same_pins:
            try:
                earlier, now = lef_pins(Path(args.previous) / f"{level}.lef"), lef_pins(out / f"{level}.lef")
                moved = sorted(name for name in set(earlier) | set(now) if earlier.get(name) != now.get(name))
                table_state = dict((name, state) for state, name in compared).get("pins.tsv")
            except (Refused, OSError) as error:
                print(f"FAIL  handoff/{args.release}/{args.revision}/{level}: pins not compared: {error}")
                return 1
            if moved or table_state != "same":
                print(f"FAIL  handoff/{args.release}/{args.revision}/{level}: pins differ from {args.previous}: "
                      f"{len(moved)} pins with other shapes in {level}.lef ({', '.join(moved[:5])}), pin table {table_state}")
                return 1
            manifest += [f"{'pins':12s} {level}.lef has the same shapes as the earlier release for all {len(now)} pins, "
                         "and pins.tsv is the same"]
    (out / "MANIFEST").write_text("\n".join(manifest) + "\n")
    sums = [f"{digest(path)}  {path.relative_to(out)}" for path in sorted(out.rglob("*")) if path.is_file()]
    (out / "SHA256SUMS").write_text("\n".join(sums) + "\n")
    for name in stale:
        print(f"INFO  handoff/{args.release}/{args.revision}/{level}: {name} differs from the version that the sign-off run judged")
    if compared:
        counts = {state: sum(1 for kind, _ in compared if kind == state) for state in ("same", "changed", "new", "dropped")}
        print(f"INFO  handoff/{args.release}/{args.revision}/{level} against {args.previous}: "
              + ", ".join(f"{count} {state}" for state, count in counts.items()))
    print(f"PASS  handoff/{args.release}/{args.revision}/{level}: {len(views_of)} files from commit {commit[:12]}, "
          f"sign-off run {run} {report.get('verdict')}" + (" (release)" if report.get("release") else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
