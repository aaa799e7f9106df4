#!/usr/bin/env python3
"""Four-state Icarus run of the RTL: no control output unknown after reset."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "flow/checks/four_state_tb.sv"

# Self-test cases: the RTL with its reset cut where each level takes it in.
# Each is a copy of one RTL file with one line replaced.
BAD_CASES = {
    "tile": ("rtl/hsr_tile.v", "rst_n <= core_rst_n;", "rst_n <= 1'b1;"),
    "top": ("rtl/hsr_reset_sync.v", "assign rst_n = scan_mode ? reset_pin_n : stage2;", "assign rst_n = 1'b1;"),
}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MISS = re.compile(r"^four_state miss (tile|top) (\d+) (in_reset|after_reset) (\w+)=(\S+)$")
VERDICT = re.compile(r"^four_state (pass|fail) (tile|top) (\d+)(?: of (\d+))? checks(?: missed)?$")

# The kit's cell models use a specify form that Icarus skips with a notice.
# Timing is not simulated here, so the notice is harmless.
KNOWN_NOTICE = re.compile(r"^\S+asap7sc7p5t_SEQ_RVT_\w+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$")


def kit_models():
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    found = sorted(folder.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(found) != 1:
        raise RuntimeError(f"expected one SEQ cell model in {folder}, found {len(found)}")
    return found


def sources(replacements):
    """RTL, memory models and the kit's sequential cells, with some modules swapped."""
    replaced = {}
    for path in replacements:
        names = MODULE.findall(path.read_text())
        if not names:
            raise RuntimeError(f"{path} defines no module")
        for name in names:
            replaced[name] = path
    files = []
    for path in sorted((ROOT / "rtl").glob("*.v")) + sorted((ROOT / "tb/models").glob("*.v")):
        if not set(MODULE.findall(path.read_text())) & set(replaced):
            files.append(path)
    return files + list(replacements) + kit_models()


def run(level, replacements, work):
    """Builds and runs one bench. Returns (passed, lines of explanation)."""
    top = f"four_state_{level}_tb"
    image = work / f"{level}.vvp"
    build = ["iverilog", "-g2012", "-o", str(image), "-s", top, str(BENCH)] + [str(p) for p in sources(replacements)]
    result = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    (work / f"{level}_build.log").write_text(result.stdout)
    strange = [line for line in result.stdout.splitlines() if line.strip() and not KNOWN_NOTICE.match(line)]
    if result.returncode:
        return False, [f"iverilog stopped with code {result.returncode}"] + strange[-10:]
    if strange:
        return False, ["iverilog printed lines that are not known notices:"] + strange[:10]

    result = subprocess.run(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=600)
    (work / f"{level}_run.log").write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    notes = []
    verdicts = []
    for line in lines:
        if MISS.match(line):
            notes.append(line)
        elif VERDICT.match(line):
            verdicts.append(VERDICT.match(line))
        elif re.match(r"^\S+four_state_tb\.sv:\d+: \$finish called at \d+ \(1ps\)$", line):
            continue
        else:
            return False, [f"unexpected line from vvp: {line}"]
    if result.returncode:
        return False, notes + [f"vvp stopped with code {result.returncode}"]
    if len(verdicts) != 1 or verdicts[0].group(2) != level:
        return False, notes + ["the bench printed no verdict of its own"]
    verdict = verdicts[0]
    if verdict.group(1) != "pass" or notes:
        return False, notes + [line for line in lines if VERDICT.match(line)]
    return True, [f"{verdict.group(3)} samples of control outputs known"]


def judge(level, replacements, work):
    try:
        passed, lines = run(level, replacements, work)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        passed, lines = False, [str(error)]
    for line in lines:
        print(f"  {line}")
    print(f"{'PASS' if passed else 'FAIL'} four_state {level}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", help="tile, top or both (default)")
    parser.add_argument("--replace", action="append", default=[], type=pathlib.Path,
                        help="a file whose modules stand in for the RTL's modules of the same name")
    parser.add_argument("--work", type=pathlib.Path, help="folder for the logs (default: a temporary one)")
    parser.add_argument("--selftest", action="store_true",
                        help="each level with its reset cut must fail")
    args = parser.parse_args()
    args.levels = args.levels or ["tile", "top"]
    unknown = set(args.levels) - {"tile", "top"}
    if unknown:
        parser.error(f"unknown level {' '.join(sorted(unknown))}")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL four_state: {tool} is not on PATH")
            return 1

    with tempfile.TemporaryDirectory(prefix="four_state.") as scratch:
        work = args.work or pathlib.Path(scratch)
        work.mkdir(parents=True, exist_ok=True)

        # Self-test: every level must fail on its bad case
        if args.selftest:
            caught = 0
            for level in args.levels:
                source, line, replacement = BAD_CASES[level]
                text = (ROOT / source).read_text()
                if text.count(line) != 1:
                    print(f"FAIL four_state self-test: {source} no longer holds the line {line!r} exactly once")
                    return 1
                bad = work / f"bad_{level}" / pathlib.Path(source).name
                bad.parent.mkdir(exist_ok=True)
                bad.write_text(text.replace(line, replacement))
                print(f"self-test {level}: {source} with {line!r} as {replacement!r} must fail")
                if not judge(level, [bad], work):
                    caught += 1
            verdict = caught == len(args.levels)
            print(f"{'PASS' if verdict else 'FAIL'} four_state self-test: {caught} of {len(args.levels)} bad cases caught")
            return 0 if verdict else 1

        passed = [judge(level, args.replace, work) for level in args.levels]
        return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
