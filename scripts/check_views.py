#!/usr/bin/env python3
import bisect
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import tempfile

# Liberty views of the kit for each corner: standard cells and the SRAM copies that the flow writes.
CORNER_VIEWS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MACROS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
CLOCK_PORTS = ("clk", "cfg_clk")

# A model figure may differ from the flat one by 1% of the flat figure or by 10 ps, whichever is larger. Both come
# from the same netlist, SPEF and constraints, so setup and hold agree to the model's five digits, and the only step
# between them is the linear interpolation of clock-to-output between the load points of 1 and 23.4 fF, which stayed
# within 0.6%. A driving cell on the clock port adds 52 ps to every arc at slow, 1.5% of a 3.5 ns clock-to-output,
# and must fail.
RELATIVE_TOLERANCE = 0.01
ABSOLUTE_TOLERANCE = 0.010

TIMING_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "latest"}
# Clock insertion is not a port budget, and the functional mode launches and captures on rising edges only.
IGNORED_TYPES = {"max_clock_tree_path", "min_clock_tree_path"}


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


# LIBERTY READER
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, position):
    """Reads the statements of a group up to its closing brace: a list of (name, arguments, body or value)."""
    statements = []
    while position < len(items):
        word = items[position]
        if word == "}":
            return statements, position + 1
        name = word
        position += 1
        if items[position] == ":":
            value = items[position + 1]
            position += 2
            if items[position] == ";":
                position += 1
            statements.append((name, [], value.strip('"')))
            continue
        if items[position] != "(":
            raise ValueError(f"unexpected '{items[position]}' after {name}")
        arguments = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                arguments.append(items[position].strip('"'))
            position += 1
        position += 1
        if position < len(items) and items[position] == "{":
            body, position = parse_group(items, position + 1)
            statements.append((name, arguments, body))
        else:
            if position < len(items) and items[position] == ";":
                position += 1
            statements.append((name, arguments, None))
    return statements, position


def children(body, name):
    return [statement for statement in body if statement[0] == name]


def attribute(body, name):
    for key, arguments, value in body:
        if key == name and isinstance(value, str):
            return value
    return None


def numbers(body, name):
    for key, arguments, value in body:
        if key == name and value is None:
            return [float(number) for number in ",".join(arguments).split(",")]
    return None


def interpolated(table, load):
    index, values = numbers(table, "index_1"), numbers(table, "values")
    if index is None:
        return values[0]
    right = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    left = right - 1
    share = (load - index[left]) / (index[right] - index[left])
    return values[left] + share * (values[right] - values[left])


def model_figures(path, loads):
    """{(port, clock port, kind, transition): ns} from the model's setup, hold and clock-to-output arcs."""
    statements, _ = parse_group(tokens(path.read_text()), 0)
    libraries = children(statements, "library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    cells = children(libraries[0][2], "cell")
    if len(cells) != 1 or cells[0][1] != ["rac"]:
        fail(f"{path} does not hold the one cell rac")
    pins = children(cells[0][2], "pin")
    for bus in children(cells[0][2], "bus"):
        pins += children(bus[2], "pin")
    figures = {}
    for _, (port,), body in pins:
        # The model states the wire from an output's driver to its pin as the pin's capacitance, and the parent's
        # timer adds it to the load (OpenSTA does: on run 19b's slow model pb_rsp_rdata[21] then reads 4.561 ns
        # against 4.580 flat, and 4.046 at the SDC's load alone).
        own = attribute(body, "capacitance")
        for _, _, timing in children(body, "timing"):
            timing_type = attribute(timing, "timing_type")
            if timing_type in IGNORED_TYPES:
                continue
            if timing_type not in TIMING_TYPES:
                fail(f"{path.name} has a {timing_type} arc on {port}, which this check does not compare")
            kind = TIMING_TYPES[timing_type]
            clock = "-" if kind == "latest" else attribute(timing, "related_pin")
            for transition in ("rise", "fall"):
                if kind == "latest":
                    table = children(timing, f"cell_{transition}")
                    if not table:
                        continue
                    if port not in loads:
                        fail(f"{port} has a clock-to-output arc in {path.name} but no load in the SDC")
                    if own is None:
                        fail(f"{port} has a clock-to-output arc in {path.name} but no capacitance")
                    value = interpolated(table[0][2], loads[port] + float(own))
                else:
                    table = children(timing, f"{transition}_constraint")
                    if not table:
                        continue
                    value = numbers(table[0][2], "values")[0]
                key = (port, clock, kind, transition)
                figures[key] = max(value, figures.get(key, value))
    return figures


# FLAT TIMING
def flat_figures(views, libraries, corner, sdc, work):
    """{condition: {key: ns}} for the SDC's derates (derated) and for none (plain)."""
    cells, sram = CORNER_VIEWS[corner]
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    output = work / f"flat_{corner}.txt"
    env = dict(os.environ, CELL_LIB=str(platform / f"lib/{cells}.lib"),
               MACRO_LIBS=" ".join(str(libraries / f"{macro}_{sram}.lib") for macro in MACROS),
               VIEWS_DIR=str(views), CORNER=corner, FLAT_SDC=str(sdc), FLAT_FIGURES=str(output))
    script = pathlib.Path(__file__).resolve().parent / "flat_ports.tcl"
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=env,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"flat timing at {corner} did not run: {error}")
    log = result.stdout + result.stderr
    (work / f"flat_{corner}.log").write_text(log)
    if result.returncode != 0 or not output.is_file() or re.search(r"^Error", log, re.M):
        fail(f"flat timing at {corner} did not run: {log.strip().splitlines()[-3:]}")
    figures = {"derated": {}, "plain": {}}
    for line in output.read_text().splitlines():
        condition, port, clock, kind, transition, seconds = line.split()
        key = (port, clock, kind, transition)
        value = float(seconds) * 1e9
        worse = min if kind == "earliest" else max
        found = figures[condition]
        found[key] = worse(value, found[key]) if key in found else value
    if not figures["plain"]:
        fail(f"flat timing at {corner} found no port paths")
    return figures


def flat_constraints(sdc_path, work):
    """The functional SDC without the clock ports' driving cell, as the models were written, and the output loads."""
    if not sdc_path.is_file():
        fail(f"{sdc_path} is missing")
    kept, removed, loads = [], 0, {}
    for line in sdc_path.read_text().splitlines():
        if line.startswith("set_driving_cell") and any(line.endswith(f"[get_ports {{{clock}}}]") for clock in CLOCK_PORTS):
            removed += 1
            continue
        load = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line)
        if load:
            loads[load.group(2)] = float(load.group(1))
        kept.append(line)
    if removed != len(CLOCK_PORTS):
        fail(f"{sdc_path} sets a driving cell on {removed} of the {len(CLOCK_PORTS)} clock ports")
    copy = work / "flat_func.sdc"
    copy.write_text("\n".join(kept) + "\n")
    return copy, loads


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: check_views.py VIEWS_DIR LIB_DIR CORNER...")
    views, libraries = pathlib.Path(sys.argv[1]).resolve(), pathlib.Path(sys.argv[2]).resolve()
    corners = sys.argv[3:]
    for corner in corners:
        if corner not in CORNER_VIEWS:
            fail(f"unknown corner {corner}")
        for path in (views / f"rac_{corner}.lib", views / f"rac_{corner}.spef", views / "rac_physical.v"):
            if not path.is_file():
                fail(f"{path} is missing")

    misses = 0
    with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
        work = pathlib.Path(folder)
        sdc, loads = flat_constraints(views / "rac_func.sdc", work)
        models = {corner: model_figures(views / f"rac_{corner}.lib", loads) for corner in corners}
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners)) as pool:
            runs = {corner: pool.submit(flat_figures, views, libraries, corner, sdc, work) for corner in corners}
            flats = {corner: run.result() for corner, run in runs.items()}
        for corner in corners:
            model, plain, derated = models[corner], flats[corner]["plain"], flats[corner]["derated"]

            # MODEL AGAINST FLAT TIMING
            compared, worst = 0, (0.0, None)
            for key in sorted(set(model) | {key for key in plain if key[2] != "earliest"}):
                if key not in model or key not in plain:
                    print(f"MISS {corner} {' '.join(key)}: not in {'the model' if key not in model else 'flat timing'}")
                    misses += 1
                    continue
                difference = model[key] - plain[key]
                compared += 1
                if abs(difference) > abs(worst[0]):
                    worst = (difference, key)
                if abs(difference) > max(RELATIVE_TOLERANCE * abs(plain[key]), ABSOLUTE_TOLERANCE):
                    print(f"MISS {corner} {' '.join(key)}: model {model[key]:.4f} ns, flat {plain[key]:.4f} ns")
                    misses += 1
            worst_text = f"{worst[0] * 1000:+.1f} ps at {' '.join(worst[1])}" if worst[1] else "none"
            print(f"{corner}: {compared} arcs compared, largest difference {worst_text}")

            # WHAT THE MODEL LEAVES OUT
            # The model holds no derate, and one clock-to-output table serves both setup and hold at the parent.
            for kind in ("setup", "hold"):
                gap, key = max(((derated[key] - model[key], key) for key in derated if key[2] == kind and key in model),
                               default=(0.0, None))
                print(f"{corner}: derates add up to {gap * 1000:.0f} ps to the {kind} arcs"
                      + (f" ({' '.join(key)})" if key else ""))
            gap, key = max(((model[key[:2] + ("latest",) + key[3:]] - value, key) for key, value in plain.items()
                            if key[2] == "earliest" and key[:2] + ("latest",) + key[3:] in model), default=(0.0, None))
            print(f"{corner}: the earliest output arrives up to {gap * 1000:.0f} ps before the model's clock-to-output"
                  + (f" ({' '.join(key)})" if key else ""))
    if misses:
        fail(f"{misses} arcs differ from flat timing beyond the tolerance")
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
