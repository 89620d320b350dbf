#!/usr/bin/env python3
"""The two speed grades' constraints, sign-off configurations and design files against each other.

usage: scripts/sdc_grades.py [ROOT]
"""
import json
import sys
import tomllib
from pathlib import Path

DESIGN = "oatmeal_vqa"
SHIFT_SDC = f"constraints/{DESIGN}.shift.sdc"
CLOCK_LINE = "create_clock -name clk -period $core_period [get_ports clk]"
BASE = {
    "config": f"signoff/{DESIGN}.toml",
    "limits": f"signoff/{DESIGN}.limits.toml",
    "design": "design.json",
    "sdc": f"constraints/{DESIGN}.func.sdc",
    "period_ps": "673.4",
    "period_ns": 0.6734,
}
FAST = {
    "config": f"signoff/{DESIGN}_1600.toml",
    "limits": f"signoff/{DESIGN}_1600.limits.toml",
    "design": "design_1600.json",
    "sdc": f"constraints/{DESIGN}_1600.func.sdc",
    "period_ps": "625.0",
    "period_ns": 0.625,
}

problems = []


def fail(message):
    problems.append(message)
    print(f"sdc grades: {message}")


def read(root, name):
    try:
        return (root / name).read_text()
    except OSError as error:
        fail(f"{name} not read: {error.strerror}")
        return None


def parse(root, name, parser, error_kind):
    text = read(root, name)
    if text is None:
        return None
    try:
        return parser(text)
    except error_kind as error:
        fail(f"{name} not understood: {error}")
        return None


def differences(first, second, path=""):
    """Paths at which two parsed JSON values differ."""
    if isinstance(first, dict) and isinstance(second, dict):
        found = []
        for key in sorted(set(first) | set(second)):
            where = f"{path}.{key}" if path else key
            if key not in first or key not in second:
                found.append(where)
            else:
                found += differences(first[key], second[key], where)
        return found
    if isinstance(first, list) and isinstance(second, list) and len(first) == len(second):
        found = []
        for index, (one, other) in enumerate(zip(first, second)):
            found += differences(one, other, f"{path}[{index}]")
        return found
    return [] if first == second else [path]


def check_config(root, grade):
    name = grade["config"]
    config = parse(root, name, tomllib.loads, tomllib.TOMLDecodeError)
    if config is None:
        return None
    if config.get("include") != grade["limits"]:
        fail(f"{name} includes {config.get('include')}, not {grade['limits']}")
    if config.get("design") != grade["design"]:
        fail(f"{name} names {config.get('design')}, not {grade['design']}")
    modes = {mode.get("name"): mode.get("sdc") for mode in config.get("mode", [])}
    if sorted(modes) != ["func", "shift"]:
        fail(f"{name} has the modes {sorted(modes)}, not func and shift")
    if modes.get("func") != [grade["sdc"]]:
        fail(f"{name}: the func mode reads {modes.get('func')}, not {grade['sdc']}")
    if modes.get("shift") != [SHIFT_SDC]:
        fail(f"{name}: the shift mode reads {modes.get('shift')}, not {SHIFT_SDC}")

    # the period of the grade's locked limits
    limits = parse(root, grade["limits"], tomllib.loads, tomllib.TOMLDecodeError)
    if limits is not None:
        periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
                   if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
        if periods != [grade["period_ns"]]:
            fail(f"{grade['limits']} gives clk in func {periods} ns, not {grade['period_ns']}")
    return config


def check_constraints(root):
    texts = [read(root, grade["sdc"]) for grade in (BASE, FAST)]
    if None in texts:
        return
    base_lines, fast_lines = (text.splitlines() for text in texts)
    if len(base_lines) != len(fast_lines):
        fail(f"{BASE['sdc']} has {len(base_lines)} lines and {FAST['sdc']} {len(fast_lines)}")
        return
    for number, (one, other) in enumerate(zip(base_lines, fast_lines), 1):
        if one != other and not (one.startswith("set core_period ") and other.startswith("set core_period ")):
            fail(f"line {number} differs: '{one}' in {BASE['sdc']}, '{other}' in {FAST['sdc']}")
    for grade, lines in ((BASE, base_lines), (FAST, fast_lines)):
        period_line = f"set core_period {grade['period_ps']}"
        if lines.count(period_line) != 1:
            fail(f"{grade['sdc']} has {lines.count(period_line)} lines '{period_line}', not one")
        if lines.count(CLOCK_LINE) != 1:
            fail(f"{grade['sdc']} does not create clk from core_period")


def check_designs(root):
    designs = [parse(root, grade["design"], json.loads, json.JSONDecodeError) for grade in (BASE, FAST)]
    if None in designs:
        return
    for grade, design in zip((BASE, FAST), designs):
        clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
        if len(clocks) != 1 or clocks[0].get("period_ns") != grade["period_ns"] or \
                clocks[0].get("target_ns") != grade["period_ns"]:
            fail(f"{grade['design']}: clk is {clocks}, not period_ns and target_ns {grade['period_ns']}")
        flow = design.get("flow", {})
        if flow.get("sdc") != [grade["sdc"]]:
            fail(f"{grade['design']}: the flow's sdc is {flow.get('sdc')}, not {grade['sdc']}")

        # compared without the entries that differ by grade
        for clock in clocks:
            clock.pop("period_ns", None)
            clock.pop("target_ns", None)
        flow.pop("sdc", None)
    for where in differences(*designs):
        fail(f"{FAST['design']} differs from {BASE['design']} at {where or 'the top'}")


def main():
    if len(sys.argv) > 2:
        sys.exit(__doc__)
    root = Path(sys.argv[1] if len(sys.argv) > 1 else ".")

    configs = [check_config(root, grade) for grade in (BASE, FAST)]
    if None not in configs and (not configs[0].get("files") or configs[0].get("files") != configs[1].get("files")):
        fail(f"{BASE['config']} and {FAST['config']} judge different files")
    check_constraints(root)
    check_designs(root)

    if problems:
        print("sdc grades: FAIL")
        sys.exit(1)
    print(f"sdc grades: PASS, {BASE['sdc']} and {FAST['sdc']} differ only in the core period "
          f"({BASE['period_ps']} and {FAST['period_ps']} ps), the design files only in the clk period and the flow's "
          f"sdc, and each configuration names its own with the same files")


if __name__ == "__main__":
    main()
