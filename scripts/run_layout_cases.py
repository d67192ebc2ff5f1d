#!/usr/bin/env python3
import os
import pathlib
import subprocess
import sys

import klayout.db as db

CASES = pathlib.Path("tests/cases")
OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash"]
GDS_CHECK = [sys.executable, "scripts/check_gds_layers.py"]
PIN_CHECK = ["openroad", "-python", "-no_splash", "-exit", "scripts/pin_order.py", "check"]
PIN_ORDER = "doc/pin_order.csv"
LOAD_CHECK = OPENROAD + ["scripts/check_sram_loads.tcl"]
LOAD_CORNERS = ("slow", "typ", "fast")


def expectation(path):
    first = path.read_text().splitlines()[0]
    if not first.startswith("# expect: "):
        raise SystemExit(f"run_layout_cases: {path} does not begin with '# expect: '")
    return first[len("# expect: "):]


def run(command, env=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    return result.returncode, result.stdout + result.stderr


def load_check(out_dir):
    env = dict(os.environ, FLOW_DIR=str(pathlib.Path("flow").resolve()), OUT_DIR=str(out_dir), TMPDIR="/tmp")
    return run(LOAD_CHECK, env)


def load_case_dir(work, name, database, spefs):
    case_dir = work / name
    for folder in ("final", "reports"):
        (case_dir / folder).mkdir(parents=True, exist_ok=True)
        for link in (case_dir / folder).iterdir():
            link.unlink()
    if database:
        (case_dir / "final" / "rac.odb").symlink_to(database)
    for spef in spefs:
        (case_dir / "reports" / spef.name).symlink_to(spef)
    return case_dir


def judged(outcome, expected):
    code, output = outcome
    if code == 0:
        return False, "check passed on a bad input"
    if expected not in output:
        return False, f"check failed without '{expected}': {output.strip().splitlines()[-1:]}"
    return True, expected


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: run_layout_cases.py FINAL.odb FINAL.gds WORK_DIR")
    final_odb, final_gds, work = (pathlib.Path(arg).resolve() for arg in sys.argv[1:])
    for path in (final_odb, final_gds):
        if not path.is_file():
            raise SystemExit(f"run_layout_cases: {path} is missing")
    work.mkdir(parents=True, exist_ok=True)

    # A bad input proves something only if the good one passes.
    for command in (GDS_CHECK + [str(final_gds)], PIN_CHECK + [str(final_odb), PIN_ORDER]):
        code, output = run(command)
        if code != 0:
            raise SystemExit(f"run_layout_cases: the check already fails on the final layout:\n{output}")
    results = []

    # GDS FAULTS
    for case in sorted((CASES / "gds").glob("*.py")):
        layout = db.Layout()
        layout.read(str(final_gds))
        exec(case.read_text(), {"db": db, "layout": layout, "top": layout.top_cell()})
        damaged = work / f"{case.stem}.gds"
        layout.write(str(damaged))
        results.append((case,) + judged(run(GDS_CHECK + [str(damaged)]), expectation(case)))
    missing = work / "missing.gds"
    results.append((missing,) + judged(run(GDS_CHECK + [str(missing)]), "is missing"))

    # PIN FAULTS
    for case in sorted((CASES / "pins").glob("*.tcl")):
        damaged = work / f"{case.stem}.odb"
        driver = work / f"{case.stem}_apply.tcl"
        driver.write_text(f"read_db {final_odb}\nset block [ord::get_db_block]\nsource {case.resolve()}\nwrite_db {damaged}\n")
        code, output = run(OPENROAD + [str(driver)])
        if code != 0:
            results.append((case, False, f"fault did not apply: {output.strip().splitlines()[-1:]}"))
            continue
        results.append((case,) + judged(run(PIN_CHECK + [str(damaged), PIN_ORDER]), expectation(case)))
    missing = work / "missing.csv"
    results.append((missing,) + judged(run(PIN_CHECK + [str(final_odb), str(missing)]), "is missing"))

    # LOAD FAULTS
    # Each case edits the slow extraction, and the other corners keep the final layout's own.
    reports = final_odb.parent.parent / "reports"
    spefs = {corner: reports / f"final_{corner}.spef" for corner in LOAD_CORNERS}
    for case in sorted((CASES / "loads").glob("*.py")):
        case_dir = load_case_dir(work, f"loads_{case.stem}", final_odb, [spefs["typ"], spefs["fast"]])
        lines = spefs["slow"].read_text().splitlines()
        exec(case.read_text(), {"lines": lines})
        (case_dir / "reports" / "final_slow.spef").write_text("\n".join(lines) + "\n")
        results.append((case,) + judged(load_check(case_dir), expectation(case)))
    case_dir = load_case_dir(work, "loads_missing_spef", final_odb, [spefs["slow"], spefs["typ"]])
    results.append((pathlib.Path("missing_spef"),) + judged(load_check(case_dir), "final_fast.spef is missing"))
    case_dir = load_case_dir(work, "loads_missing_db", None, spefs.values())
    results.append((pathlib.Path("missing_db"),) + judged(load_check(case_dir), "rac.odb is missing"))

    failed = 0
    for case, ok, note in results:
        print(f"{'caught' if ok else 'MISSED':<8}{case.name:<28}{note}")
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
