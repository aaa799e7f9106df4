#!/usr/bin/env python3
"""Flat timing of hsr_top with its eight tiles, from sign-off's final netlists and parasitics."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION = "flow/checks/flat_timing.tcl"
CHECK = {"SS": "setup", "FF": "hold"}
SESSION_SECONDS = 1800


class CannotRun(Exception):
    pass


def level_inputs(out, corner):
    netlist = out / "layout" / "final.v"
    if not netlist.is_file():
        raise CannotRun(f"no netlist {netlist}")
    spef = out / "parasitics" / f"{corner}.spef"
    return netlist, spef if spef.is_file() else None


def run_session(top, tile, mode, corner, clocks, work):
    top_netlist, top_spef = level_inputs(top, corner)
    tile_netlist, tile_spef = level_inputs(tile, corner)
    folder = work / f"{mode}_{corner}"
    log = work / f"{mode}_{corner}.log"
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("BUILD_DIR", str(ROOT / "build"))
    env.update({
        "SIGNOFF_MODE": mode, "FLAT_CORNER": corner, "FLAT_CLOCKS": clocks, "FLAT_WORK": str(folder),
        "FLAT_TOP_NETLIST": str(top_netlist), "FLAT_TILE_NETLIST": str(tile_netlist),
        "FLAT_TOP_SPEF": str(top_spef or ""), "FLAT_TILE_SPEF": str(tile_spef or ""),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SESSION]
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the session took more than {SESSION_SECONDS} s; see {log}") from None
        except FileNotFoundError:
            raise CannotRun("sta is not on the PATH") from None
    result = read_session(log.read_text(errors="replace"), log)
    if code != 0 or not result["ended"]:
        errors = re.findall(r"^Error.*$", log.read_text(errors="replace"), re.M)
        raise CannotRun(f"the session stopped ({errors[-1] if errors else f'exit {code}'}); see {log}")
    result["seconds"] = time.time() - started
    return result


def read_session(text, log):
    result = {"figures": {}, "problems": [], "crossings": [], "ended": False}
    for line in text.splitlines():
        if not line.startswith("flat: "):
            continue
        kind, *words = line[6:].split(" ")
        if kind == "figure" and len(words) == 2:
            result["figures"][words[0]] = words[1]
        elif kind == "problem" and words:
            result["problems"].append(" ".join(words))
        elif kind == "crossing" and len(words) == 5:
            result["crossings"].append(dict(zip(("tile", "direction", "slack", "start", "end"), words)))
        elif kind == "end" and not words:
            result["ended"] = True
        else:
            raise CannotRun(f"unreadable line in {log}: {line}")
    return result


def worst_crossing(result, direction):
    found = [one for one in result["crossings"] if one["direction"] == direction and one["slack"] != "-"]
    if not found:
        return "-"
    one = min(found, key=lambda one: float(one["slack"]))
    return f"{one['slack']} ({one['tile']})"


def flat_timing(top, tile, work, clocks, modes, corners):
    """Runs every session and writes summary.txt. Returns the problems found."""
    work.mkdir(parents=True, exist_ok=True)
    problems = []
    results = {}
    for mode in modes:
        for corner in corners:
            label = f"{mode} {corner}"
            print(f"flat timing: {label} ...", flush=True)
            try:
                results[mode, corner] = run_session(top, tile, mode, corner, clocks, work)
            except CannotRun as error:
                problems.append(f"{label}: cannot run: {error}")
                continue
            problems += [f"{label}: {text}" for text in results[mode, corner]["problems"]]

    lines = [f"Flat timing of hsr_top with hsr_tile in place, clocks {clocks}", ""]
    for name, out in (("hsr_top", top), ("hsr_tile", tile)):
        found = [path.name for path in (out / "parasitics" / f"{corner}.spef" for corner in corners) if path.is_file()]
        lines.append(f"{name:8}  {out}, parasitics {' '.join(found) or 'none'}")
    head = (f"{'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>10} {'failing':>8} {'worst ps':>9}  "
            f"{'into a tile':18} {'out of a tile':18} {'cells':>7} {'s':>4}")
    lines.append("")
    lines += [head, "-" * len(head)]
    for (mode, corner), result in results.items():
        check = CHECK[corner]
        figures = result["figures"]
        lines.append(f"{mode:6} {corner:6} {check:6} {figures.get(f'{check}_wns_ps', '?'):>9} "
                     f"{figures.get(f'{check}_tns_ps', '?'):>10} {figures.get(f'{check}_failing_endpoints', '?'):>8} "
                     f"{figures.get(f'{check}_worst_ps', '?'):>9}  {worst_crossing(result, 'into'):18} "
                     f"{worst_crossing(result, 'out'):18} {figures.get('cells', '?'):>7} {result['seconds']:4.0f}")
    for (mode, corner), result in results.items():
        lines += ["", f"Worst path across each tile boundary, {mode} at {corner} ({CHECK[corner]}, ps)"]
        for one in result["crossings"]:
            lines.append(f"  {one['tile']:8} {one['direction']:5} {one['slack']:>8}  {one['start']} -> {one['end']}")
    lines += ["", "Problems" if problems else "No problems"] + [f"  {text}" for text in problems]
    lines += ["", f"flat timing: {'FAIL' if problems else 'PASS'}"]
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return problems


def selftest(top, tile, work, clocks):
    """Each bad input must fail the check for its own reason."""
    failures = []

    # A tile instance renamed in the top's netlist
    renamed = work / "renamed" / "hsr_top"
    (renamed / "layout").mkdir(parents=True, exist_ok=True)
    netlist, _ = level_inputs(top, "FF")
    text, count = re.subn(r"\bu_tile3(?=\s*\()", "u_tile3_renamed", netlist.read_text())
    if count != 1:
        raise CannotRun(f"{netlist} holds no single instance u_tile3 to rename")
    (renamed / "layout" / "final.v").write_text(text)
    if (top / "parasitics").is_dir():
        link(renamed / "parasitics", (top / "parasitics").resolve())
    failures += expect("renamed tile", renamed, tile, work / "renamed" / "work", clocks, "FF",
                       "the top holds hsr_tile as")

    # Parasitics missing at both levels
    bare_top, bare_tile = work / "no_spef" / "hsr_top", work / "no_spef" / "hsr_tile"
    for source, copy in ((top, bare_top), (tile, bare_tile)):
        (copy / "layout").mkdir(parents=True, exist_ok=True)
        link(copy / "layout" / "final.v", level_inputs(source, "FF")[0].resolve())
    failures += expect("missing SPEF", bare_top, bare_tile, work / "no_spef" / "work", clocks, "FF",
                       "no parasitics for hsr_top at FF")

    # One loaded net dropped from the top's parasitics
    spef = top / "parasitics" / "FF.spef"
    if spef.is_file():
        dropped = work / "dropped_net" / "hsr_top"
        (dropped / "parasitics").mkdir(parents=True, exist_ok=True)
        link(dropped / "layout", (top / "layout").resolve())
        name = drop_net(spef, dropped / "parasitics" / "FF.spef")
        failures += expect(f"net {name} dropped", dropped, tile, work / "dropped_net" / "work", clocks, "FF",
                           "drivers have no or partial parasitics")
    else:
        print(f"flat timing selftest: no net dropped, because {spef} does not exist")

    print(f"flat timing selftest: {'FAIL' if failures else 'PASS'}")
    for text in failures:
        print(f"  {text}")
    return failures


def drop_net(source, copy):
    """Copies a SPEF less its first net with a load, and returns that net's name."""
    text = source.read_text()
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        conn = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", match[0], re.M | re.S)
        if conn and len(re.findall(r"^\*[IP] ", conn[1], re.M)) >= 2:
            copy.write_text(text[:match.start()] + text[match.end():])
            return match[1]
    raise CannotRun(f"{source} holds no net with a load")


def link(path, target):
    if path.is_symlink() or path.exists():
        path.unlink()
    path.symlink_to(target)


def expect(name, top, tile, work, clocks, corner, reason):
    print(f"flat timing selftest: {name}, expecting '{reason}'", flush=True)
    problems = flat_timing(top, tile, work, clocks, ["func"], [corner])
    if not problems:
        return [f"{name}: the check passed"]
    if not any(reason in text for text in problems):
        return [f"{name}: the check failed for another reason: {problems[0]}"]
    print(f"flat timing selftest: {name} failed as it should")
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/hsr_top", help="the top's sign-off run folder")
    parser.add_argument("--tile", type=Path, default=ROOT / "build/signoff/hsr_tile", help="the tile's sign-off run folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated",
                        help="ideal only for netlists without a clock tree, and then the check fails")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=("func", "shift"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=tuple(CHECK))
    parser.add_argument("--selftest", action="store_true", help="run the check on bad inputs made from the given ones")
    args = parser.parse_args()
    top, tile, work = (path.resolve() for path in (args.top, args.tile, args.work))
    try:
        if args.selftest:
            return 1 if selftest(top, tile, work, args.clocks) else 0
        problems = flat_timing(top, tile, work, args.clocks, args.modes, args.corners)
    except CannotRun as error:
        print(f"flat timing: cannot run: {error}\nflat timing: FAIL")
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
