import re
import sys


def main():
    settings_path, *scripts = sys.argv[1:]
    if not scripts:
        sys.exit("usage: stage_settings.py SETTINGS SCRIPT...")
    text = ""
    for script in scripts:
        with open(script) as handle:
            text += handle.read()

    found = 0
    with open(settings_path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            match = re.match(r"set\s+(\w+)\s+(.+)$", stripped)
            if not match:
                sys.exit(f"{settings_path}:{number}: not a plain 'set NAME VALUE' line: {stripped}")
            name = match.group(1)
            if re.search(r"\$(::)?" + name + r"\b|\$\{" + name + r"\}", text):
                print(stripped)
                found += 1
    if not found:
        sys.exit(f"no setting of {settings_path} is read by {' '.join(scripts)}")


main()
