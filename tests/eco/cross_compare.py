"""Cross runs of the two releases' benches: the mixed design files and the comparison of their failures."""

import glob
import importlib.util
import json
import os
import re
import sys

# A failed check as both benches report it
CHECK = r"(?:^|\s){run}: (.*) \(at [0-9.]+ ps, cycle [0-9]+\)\s*$"
OTHER_ERROR = re.compile(r"\berror\b|\bfatal\b|assertion", re.IGNORECASE)


def load(path):
    with open(path) as handle:
        return json.load(handle)


def block_id(design):
    """ID of the RTL, from the BLOCK_ID parameter of its ring node."""
    for path in design["files"]:
        with open(path) as handle:
            found = re.search(r"BLOCK_ID\s*=\s*32'h([0-9a-fA-F_]+)", handle.read())
        if found:
            return f"{int(found.group(1).replace('_', ''), 16):08x}"
    raise SystemExit("no BLOCK_ID in the RTL files of the design")


def model_marks(design, folder):
    """MARK_ERRORS that the design's own model gives for the case in folder."""
    path = design["model"]
    spec = importlib.util.spec_from_file_location(re.sub(r"\W", "_", path), path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    beats, samples, images = model.load_case(folder)
    return model.run(beats, samples, images).counters["mark_errors"]


def meta_marks(folder):
    with open(os.path.join(folder, "meta.txt")) as handle:
        meta = dict(line.split() for line in handle if line.strip())
    return int(meta["mark_errors"])


def runs_of(design):
    return [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]


def prepare(release_path, eco_path, work):
    """Writes a design file for each side and the checks that each side must fail."""
    release = load(release_path)
    eco = load(eco_path)
    sides = {}
    for name, rtl_side, bench_side, eco_bench, title in (
        ("eco_bench", release, eco, True, f"the bench of {eco_path} on the RTL of {release_path}"),
        ("release_bench", eco, release, False, f"the bench of {release_path} on the RTL of {eco_path}"),
    ):
        design = dict(rtl_side)
        design["bench"] = bench_side["bench"]
        path = os.path.join(work, f"{name}.json")
        with open(path, "w") as handle:
            json.dump(design, handle, indent=2)

        cases = bench_side["bench"]["data"][0]
        rtl_id = block_id(rtl_side)
        rtl_marks = model_marks(rtl_side, os.path.join(cases, "marks"))
        bench_marks = meta_marks(os.path.join(cases, "marks"))
        problems = []
        if rtl_id == block_id(bench_side):
            problems.append(f"both releases have ID {rtl_id}")
        if rtl_marks == bench_marks:
            problems.append(f"the marks case gives {rtl_marks} mark errors under both rules")

        # The release 1.1 bench also reads ID in its marks run.
        expected = {
            "marks": [f"counter MARK_ERRORS is {rtl_marks}, expected {bench_marks}"],
            "ring": [f"ID reads {rtl_id}", "back-to-back ID read wrong"],
            "reset_ring": ["ID read in the first ring cycle after the ring reset within a word failed",
                           "ID read in the first ring cycle after the ring reset between two words failed"],
        }
        if eco_bench:
            expected["marks"].append(f"ID reads {rtl_id}")
        sides[name] = {
            "design": path,
            "title": title,
            "runs": runs_of(bench_side),
            "expected": expected,
            "problems": problems,
        }
    with open(os.path.join(work, "expected.json"), "w") as handle:
        json.dump(sides, handle, indent=2)
    for name, side in sides.items():
        print(f"{name} {side['design']} {' '.join(side['runs'])}")


def read_run(folder, run):
    """Failed checks of one run's log, and whatever else in it is wrong."""
    name = re.compile(r"[^_]+_" + re.escape(run) + r"\.log")
    logs = [path for path in glob.glob(os.path.join(folder, "*.log")) if name.fullmatch(os.path.basename(path))]
    if len(logs) != 1:
        return [], [f"{len(logs)} logs of run {run} in {folder}"], None
    pattern = re.compile(CHECK.format(run=re.escape(run)))
    checks = []
    faults = []
    verdict = None
    reached_end = False
    with open(logs[0]) as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = pattern.search(line)
            if found:
                checks.append(found.group(1))
            elif OTHER_ERROR.search(line):
                faults.append(f"not a check of the bench: {line.strip()[:160]}")
            if line.startswith(f"RUN {run} cycles"):
                reached_end = True
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
    if not reached_end:
        faults.append("the run did not reach its end")
    if verdict is None:
        faults.append("no BENCH PASS or BENCH FAIL line")
    return checks, faults, verdict


def compare(work):
    sides = load(os.path.join(work, "expected.json"))
    good = True
    for name, side in sides.items():
        folder = os.path.join(work, name)
        print(f"{name}: {side['title']}")
        problems = list(side["problems"])
        failing = 0
        for run in side["runs"]:
            checks, faults, verdict = read_run(folder, run)
            expected = side["expected"].get(run, [])
            for check in checks:
                print(f"  {run:<11} {check}")
            failing += bool(checks)
            for fault in faults:
                problems.append(f"{run}: {fault}")
            for check in sorted(set(checks) | set(expected)):
                got = checks.count(check)
                want = expected.count(check)
                if got > want:
                    problems.append(f"{run}: unexpected failure: {check}")
                elif got < want:
                    problems.append(f"{run}: expected failure missing: {check}")
            if verdict != ("BENCH FAIL" if expected else "BENCH PASS"):
                problems.append(f"{run}: verdict {verdict}, expected {'BENCH FAIL' if expected else 'BENCH PASS'}")
        if not failing:
            problems.append("no run failed")
        if problems:
            good = False
            for problem in problems:
                print(f"  FAIL {problem}")
        else:
            print(f"  as expected: {failing} runs fail on exactly these checks, the other "
                  f"{len(side['runs']) - failing} pass")
    print("CROSS CHECK PASS" if good else "CROSS CHECK FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 3 and sys.argv[1] == "compare":
        sys.exit(compare(sys.argv[2]))
    else:
        sys.exit("usage: cross_compare.py prepare RELEASE_DESIGN ECO_DESIGN WORK | compare WORK")
