#!/usr/bin/env python3
import json
import os
import pathlib
import subprocess
import sys

CASES = pathlib.Path("tests/cases")
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash"]


def expectation(path):
    text = path.read_text()
    if path.suffix == ".json":
        return json.loads(text)["expect"]
    first = text.splitlines()[0]
    if not first.startswith("# expect: "):
        raise SystemExit(f"run_fault_cases: {path} does not begin with '# expect: '")
    return first[len("# expect: "):]


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: run_fault_cases.py PLACED.odb WORK_DIR")
    placed, work = pathlib.Path(sys.argv[1]).resolve(), pathlib.Path(sys.argv[2]).resolve()
    if not placed.is_file():
        raise SystemExit(f"run_fault_cases: {placed} is missing")
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, FLOW_DIR=str(pathlib.Path("flow").resolve()), OUT_DIR=str(placed.parent),
               STAGE_DB=placed.name, TMPDIR="/tmp")
    check_floorplan = ["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py"]
    results = []

    # A bad input proves something only if the good one passes.
    code, output = run(check_floorplan + [str(placed), "flow/settings.tcl"], env)
    if code != 0:
        raise SystemExit(f"run_fault_cases: the check already fails on {placed}:\n{output}")

    # FLOORPLAN FAULTS
    for case in sorted((CASES / "floorplan").glob("*.tcl")):
        damaged = work / f"{case.stem}.odb"
        driver = work / f"{case.stem}_apply.tcl"
        driver.write_text(f"read_db {placed}\nset block [ord::get_db_block]\nsource {case.resolve()}\nwrite_db {damaged}\n")
        code, output = run(OPENROAD + [str(driver)], env)
        if code != 0:
            results.append((case, False, f"fault did not apply: {output.strip().splitlines()[-1:]}"))
            continue
        results.append((case,) + judged(run(check_floorplan + [str(damaged), "flow/settings.tcl"], env), expectation(case)))

    # SUPPLY CONNECTIONS
    for case in sorted((CASES / "grid").glob("*.tcl")):
        driver = work / f"{case.stem}_grid.tcl"
        driver.write_text(f"read_db {placed}\nset block [ord::get_db_block]\nsource {case.resolve()}\n"
                          "check_power_grid -net VDD\ncheck_power_grid -net VSS\n")
        results.append((case,) + judged(run(OPENROAD + [str(driver)], env), expectation(case)))

    # SETTINGS
    for case in sorted((CASES / "settings").glob("*.tcl")):
        results.append((case,) + judged(run(check_floorplan + [str(placed), str(case), "--final"], env), expectation(case)))
    missing = work / "missing.odb"
    results.append((missing,) + judged(run(check_floorplan + [str(missing), "flow/settings.tcl"], env), "is missing"))

    # CONSTRAINTS
    for case in sorted((CASES / "sdc").glob("*.sdc")):
        case_env = dict(env, SDC_FILE=str(case.resolve()))
        results.append((case,) + judged(run(OPENROAD + ["flow/check_constraints.tcl"], case_env), expectation(case)))

    # CELL REPORT
    for case in sorted((CASES / "cells").glob("*.json")):
        results.append((case,) + judged(run([sys.executable, "scripts/cell_report.py", str(case)]), expectation(case)))

    if not results:
        raise SystemExit("run_fault_cases: no cases found")
    failed = 0
    for case, ok, note in results:
        print(f"{'caught' if ok else 'MISSED':<8}{case.name:<28}{note}")
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def judged(outcome, expected):
    code, output = outcome
    if code == 0:
        return False, "check passed on a bad input"
    if expected not in output:
        return False, f"check failed without '{expected}': {output.strip().splitlines()[-1:]}"
    return True, expected


if __name__ == "__main__":
    main()
