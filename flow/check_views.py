#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off views held to the netlist, the outline and each other
# ==============================================================================
#
# Reads what 'make views' writes (VIEW_DIR): the netlist cpr_slice.v, the
# abstract cpr_slice.lef and the timing models cpr_slice_slow.lib and
# cpr_slice_fast.lib, and the die of flow/config.mk. It checks:
#
#   - the LEF macro has the die's size, and a pin for each bit of each port
#     of the netlist's top module with its direction, and no other signal
#     pin; VDD and VSS are its power and ground pins;
#   - each model has a pin for each port bit with its direction, and no
#     other pin but VDD and VSS, which write_timing_model writes as input
#     pins without timing (a note says so); clk and pclk are clocks; both
#     models hold the same timing arcs;
#   - each clock-to-output delay and each clock tree path of the fast model
#     is below the slow model's at every load. A fast model written in a
#     session with the slow libraries loaded gets the slow delays, which hide
#     hold misses at the top; this catches it.
#
# Usage: check_views.py VIEW_DIR CONFIG_MK. Prints PASS or FAIL for each item
# and exits 1 on any FAIL; a missing file or an unparsed line is a FAIL.

import re
import sys

TOP = "cpr_slice"
CLOCKS = ("clk", "pclk")
failures = []


def report(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        report(False, f"cannot read {path}: {error.strerror}")
        return None


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------

def netlist_ports(text):
    start = re.search(r"^module\s+" + TOP + r"\b", text, re.M)
    if not start:
        report(False, f"netlist has no module {TOP}")
        return {}
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def lef_macro(text):
    macro = re.search(r"^MACRO\s+" + TOP + r"\s*$(.*?)^END\s+" + TOP + r"\s*$", text, re.M | re.S)
    if not macro:
        report(False, f"LEF has no MACRO {TOP}")
        return None, {}
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = (direction.group(1).lower() if direction else None,
                      use.group(1).lower() if use else "signal")
    if size is None:
        report(False, "LEF macro has no SIZE")
        return None, pins
    return (float(size.group(1)), float(size.group(2))), pins


# ------------------------------------------------------------------------------
# Liberty: a small reader for the groups and attributes that write_timing_model
# writes
# ------------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []


LINE_GROUP = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{$')
LINE_SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
LINE_COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def liberty(path):
    text = read(path)
    if text is None:
        return None
    stack = []
    root = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = LINE_GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            if stack:
                stack[-1].groups.append(group)
            else:
                root = group
            stack.append(group)
            continue
        if line == "}":
            if not stack:
                report(False, f"{path}:{number}: unbalanced brace")
                return None
            stack.pop()
            continue
        if not stack:
            report(False, f"{path}:{number}: text outside the library group: {line[:60]}")
            return None
        match = LINE_SIMPLE.match(line)
        if match:
            stack[-1].attrs[match.group(1)] = match.group(2).strip('"')
            continue
        match = LINE_COMPLEX.match(line)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(match.group(2))
            continue
        report(False, f"{path}:{number}: unparsed line: {line[:60]}")
        return None
    if stack or root is None or root.kind != "library":
        report(False, f"{path}: no complete library group")
        return None
    return root


def model_pins(library):
    """Pin groups of the cell, with bus members named by bit."""
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].args != TOP:
        report(False, f"library {library.args} does not hold the one cell {TOP}")
        return {}
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args] = group
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    if "direction" not in member.attrs and "direction" in group.attrs:
                        member.attrs["direction"] = group.attrs["direction"]
                    pins[member.args] = member
    return pins


def values(table):
    numbers = []
    for entry in table.complex.get("values", []):
        for text in re.findall(r'"([^"]*)"', entry):
            numbers.extend(float(value) for value in text.split(","))
    return numbers


def arcs(pins):
    """(pin, related pin, timing type, table) -> values."""
    result = {}
    for name, pin in pins.items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (name, timing.attrs.get("related_pin", ""), timing.attrs.get("timing_type", ""))
            for table in timing.groups:
                result[key + (table.kind,)] = values(table)
    return result


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print("usage: check_views.py VIEW_DIR CONFIG_MK")
        return 2
    view_dir, config = sys.argv[1:]

    config_text = read(config)
    die = None
    if config_text is not None:
        match = re.search(r"^export\s+DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", config_text, re.M)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            die = (x1 - x0, y1 - y0)
        else:
            report(False, f"{config} pins no DIE_AREA")

    netlist = read(f"{view_dir}/{TOP}.v")
    ports = netlist_ports(netlist) if netlist is not None else {}
    if netlist is not None:
        report(len(ports) > 0, f"netlist top module {TOP}: {len(ports)} port bits")

    lef = read(f"{view_dir}/{TOP}.lef")
    if lef is not None:
        size, lef_pins = lef_macro(lef)
        if size is not None and die is not None:
            report(abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
                   f"LEF size {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
        signal = {name: direction for name, (direction, use) in lef_pins.items()
                  if use not in ("power", "ground")}
        supplies = sorted(name for name, (_, use) in lef_pins.items() if use in ("power", "ground"))
        report(supplies == ["VDD", "VSS"], f"LEF supply pins {', '.join(supplies) or 'none'}")
        missing = sorted(set(ports) - set(signal))
        extra = sorted(set(signal) - set(ports))
        wrong = sorted(name for name in set(ports) & set(signal) if signal[name] != ports[name])
        report(not missing and not extra and not wrong and ports,
               f"LEF signal pins {len(signal)} for {len(ports)} port bits; missing {len(missing)}"
               f"{' (' + ', '.join(missing[:4]) + ')' if missing else ''}, extra {len(extra)}"
               f"{' (' + ', '.join(extra[:4]) + ')' if extra else ''}, direction differs on {len(wrong)}"
               f"{' (' + ', '.join(wrong[:4]) + ')' if wrong else ''}")

    models = {}
    for corner in ("slow", "fast"):
        library = liberty(f"{view_dir}/{TOP}_{corner}.lib")
        if library is None:
            continue
        pins = model_pins(library)
        supplies = sorted(name for name in ("VDD", "VSS") if name in pins)
        if supplies:
            # write_timing_model writes the supplies as plain input pins
            # without timing, not as pg_pin groups.
            print(f"NOTE  {corner} model: {', '.join(supplies)} written as input pins without timing, not as pg_pin")
            for name in supplies:
                if any(group.kind == "timing" for group in pins[name].groups):
                    report(False, f"{corner} model: supply pin {name} has timing")
                del pins[name]
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        wrong = sorted(name for name in set(ports) & set(pins)
                       if pins[name].attrs.get("direction") != ports[name])
        report(not missing and not extra and not wrong and ports,
               f"{corner} model: {len(pins)} pins for {len(ports)} port bits; missing {len(missing)}"
               f"{' (' + ', '.join(missing[:4]) + ')' if missing else ''}, extra {len(extra)}, direction differs on {len(wrong)}"
               f"{' (' + ', '.join(wrong[:4]) + ')' if wrong else ''}")
        for clock in CLOCKS:
            report(clock in pins and pins[clock].attrs.get("clock") == "true",
                   f"{corner} model: {clock} is a clock pin")
        models[corner] = arcs(pins)

    if len(models) == 2:
        slow, fast = models["slow"], models["fast"]
        report(set(slow) == set(fast) and slow,
               f"timing arc tables: {len(slow)} slow, {len(fast)} fast, "
               f"{len(set(slow) ^ set(fast))} in one model only")
        compared = 0
        not_faster = []
        for key in sorted(set(slow) & set(fast)):
            pin, related, kind, table = key
            if kind not in ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            if table not in ("cell_rise", "cell_fall"):
                continue
            compared += 1
            if len(slow[key]) != len(fast[key]) or not slow[key] or \
                    any(f >= s for f, s in zip(fast[key], slow[key])):
                not_faster.append(f"{pin} {table} from {related or 'its clock'}")
        report(compared > 0 and not not_faster,
               f"fast delays below slow on {compared - len(not_faster)} of {compared} clock-to-output "
               f"and clock tree tables{': not on ' + ', '.join(not_faster[:4]) if not_faster else ''}")
        ratios = [f / s for key in set(slow) & set(fast)
                  if key[2] == "rising_edge" and key[3] == "cell_rise"
                  for f, s in zip(fast[key][:1], slow[key][:1]) if s > 0]
        if ratios:
            ratios.sort()
            print(f"NOTE  fast/slow clock-to-output at the smallest load: median {ratios[len(ratios) // 2]:.3f}, "
                  f"range {ratios[0]:.3f} to {ratios[-1]:.3f} over {len(ratios)} outputs")

    if failures:
        print(f"{len(failures)} failed")
        return 1
    print("all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
