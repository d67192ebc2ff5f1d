#!/usr/bin/env python3
import pathlib
import subprocess
import sys

CASES = pathlib.Path("tests/cases/views")
CHECK = [sys.executable, "scripts/check_views.py"]
CORNER = "slow"


def expectation(path):
    first = path.read_text().splitlines()[0]
    if not first.startswith("# expect: "):
        raise SystemExit(f"run_views_cases: {path} does not begin with '# expect: '")
    return first[len("# expect: "):]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def judged(outcome, expected):
    code, output = outcome
    if code == 0:
        return False, "check passed on a bad input"
    if expected not in output:
        return False, f"check failed without '{expected}': {output.strip().splitlines()[-1:]}"
    return True, expected


def damaged_views(views, work, name, model_text):
    """A views folder that links every file of the good one except the slow model, which is written from model_text."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        link = folder / path.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if path.name != f"rac_{CORNER}.lib":
            link.symlink_to(path)
    if model_text is not None:
        (folder / f"rac_{CORNER}.lib").write_text(model_text)
    return folder


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: run_views_cases.py VIEWS_DIR LIB_DIR WORK_DIR")
    views, libraries, work = (pathlib.Path(arg).resolve() for arg in sys.argv[1:])
    model = views / f"rac_{CORNER}.lib"
    if not model.is_file():
        raise SystemExit(f"run_views_cases: {model} is missing")
    work.mkdir(parents=True, exist_ok=True)

    # A bad input proves something only if the good one passes.
    code, output = run(CHECK + [str(views), str(libraries), CORNER])
    if code != 0:
        raise SystemExit(f"run_views_cases: the check already fails on {views}:\n{output}")
    results = []

    # MODEL FAULTS
    for case in sorted(CASES.glob("*.py")):
        scope = {"text": model.read_text()}
        exec(case.read_text(), scope)
        folder = damaged_views(views, work, case.stem, scope["text"])
        results.append((case,) + judged(run(CHECK + [str(folder), str(libraries), CORNER]), expectation(case)))
    folder = damaged_views(views, work, "missing_model", None)
    results.append((folder / model.name,) + judged(run(CHECK + [str(folder), str(libraries), CORNER]), "is missing"))

    if not results:
        raise SystemExit("run_views_cases: no cases found")
    failed = 0
    for case, ok, note in results:
        print(f"{'caught' if ok else 'MISSED':<8}{case.name:<28}{note}")
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
