#!/usr/bin/env python3
"""Keep the flow's saved stages by the content of their inputs.

ORFS decides what to rebuild from file dates. A new checkout dates every
file now, which would make a kept build folder redo every stage, and a
restored build folder can be older than inputs that did not change. This
script stamps each stage with a hash of its inputs' content (chained through
the stages before it):

    stage_stamps.py check RESULTS_DIR    before the flow: stages whose stamp
                                         matches are dated now, in order;
                                         the first that differs is removed
                                         with every later stage
    stage_stamps.py record RESULTS_DIR STAGE
                                         after a stage has been built
    stage_stamps.py current RESULTS_DIR STAGE
                                         exits 0 if the stage's stamp
                                         matches and its outputs exist

The ECO stage branches off after routing into the results of its own flow
variant, so it is stamped there and asked for with 'current'; the
flow's own stages are not removed when it changes.

Run from the project's root.

The constraints are read again after the clock tree (flow/cts_post.tcl), so
a change in them redoes the flow from the tree on. Placement keeps the
constraints it was made with until the build folder is emptied.
"""

import glob
import hashlib
import os
import sys
import time

# Stage, input files (globs from the project's root), outputs in RESULTS_DIR.
STAGES = [
    ("synth",
     ["rtl/*.sv", "flow/config.mk#Design", "flow/config.mk#Libraries and corners",
      "flow/config.mk#Synthesis", "flow/synth.tcl", "flow/abc_*.script",
      "flow/dont_use.mk"],
     ["1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
      "1_synth.odb", "1_synth.sdc", "clock_period.txt", "mem.json"]),
    ("floorplan",
     ["flow/config.mk#Floorplan", "flow/outline.tcl", "flow/floorplan.tcl",
      "flow/scan_swap.tcl", "flow/pdn.tcl"],
     ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
      "2_2_floorplan_macro.tcl", "2_3_floorplan_tapcell.odb",
      "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("place",
     ["flow/config.mk#Placement", "flow/scan_stitch.tcl",
      "flow/repair_placed.tcl", "flow/report_timing.tcl"],
     ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl",
      "3_3_place_gp.odb", "3_4_place_resized.odb", "3_5_place_dp.odb",
      "3_place.odb", "3_place.sdc"]),
    ("cts",
     ["flow/config.mk#Clock tree", "flow/cts_pre.tcl", "flow/cts_post.tcl",
      "flow/clock_tree.tcl", "constraints/*.sdc"],
     ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("route",
     ["flow/config.mk#Routing and finishing", "flow/grt_pre.tcl",
      "flow/grt_post.tcl"],
     ["5_1_grt.odb", "5_1_grt.sdc", "route.guide", "5_2_route.odb",
      "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("finish",
     ["flow/final_pre.tcl"],
     ["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc",
      "6_final.def", "6_final.v", "6_final.gds", "6_final.spef"]),
]

# Stage, the stage it starts from, input files, outputs in its own folder.
BRANCHES = [
    ("eco", "route",
     ["Makefile#Timing ECO on the routed database", "flow/eco.tcl",
      "flow/final_pre.tcl"],
     ["5_4_eco.odb", "5_route.odb", "6_1_fill.odb", "6_final.odb",
      "6_final.sdc", "6_final.def", "6_final.v", "6_final.gds",
      "6_final.spef"]),
]


def section(path, title):
    """The lines of a make file under one ruled section title."""
    lines = open(path).read().splitlines()
    rule = "# " + "-" * 78
    found = []
    inside = False
    for index, line in enumerate(lines):
        if line == rule and index + 2 < len(lines) and lines[index + 2] == rule:
            inside = lines[index + 1] == "# " + title
            continue
        if inside:
            found.append(line)
    if not found:
        sys.exit(f"stage_stamps: no section '{title}' in {path}")
    return "\n".join(found).encode()


def content_hash(previous, patterns):
    """The hash of a stage's inputs, chained to the stage before it."""
    digest = hashlib.sha1(previous)
    for pattern in patterns:
        if "#" in pattern:
            path, title = pattern.split("#")
            digest.update(pattern.encode())
            digest.update(section(path, title))
            continue
        files = sorted(glob.glob(pattern))
        if not files:
            sys.exit(f"stage_stamps: no file matches {pattern}")
        for path in files:
            digest.update(path.encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())
    return digest.hexdigest()


def stage_hashes():
    """The chained content hash of each stage and branch."""
    hashes = {}
    previous = ""
    for name, patterns, _ in STAGES:
        previous = content_hash(previous.encode(), patterns)
        hashes[name] = previous
    for name, start, patterns, _ in BRANCHES:
        hashes[name] = content_hash(hashes[start].encode(), patterns)
    return hashes


def stamp_path(results, name):
    return os.path.join(results, "stamps", name + ".sha1")


def check(results):
    hashes = stage_hashes()
    now = time.time()
    valid = True
    for index, (name, _, outputs) in enumerate(STAGES):
        path = stamp_path(results, name)
        stored = open(path).read().strip() if os.path.exists(path) else ""
        if valid and stored == hashes[name]:
            # Dated in stage order, a second apart and after every input,
            # so that ORFS finds each stage newer than what it was made from.
            for output in outputs:
                target = os.path.join(results, output)
                if os.path.exists(target):
                    stamp = now + index
                    os.utime(target, (stamp, stamp))
            print(f"stage_stamps: {name} kept")
            continue
        valid = False
        removed = 0
        for output in outputs:
            target = os.path.join(results, output)
            if os.path.exists(target):
                os.remove(target)
                removed += 1
        if os.path.exists(path):
            os.remove(path)
        if removed:
            print(f"stage_stamps: {name} removed ({removed} files)")
    # The kept stages are dated up to a few seconds ahead; waiting that out
    # keeps make from reading them as made in the future.
    time.sleep(len(STAGES))


def outputs_of(name):
    for stage in STAGES + BRANCHES:
        if stage[0] == name:
            return stage[-1]
    sys.exit(f"stage_stamps: unknown stage {name}")


def current(results, name):
    outputs = outputs_of(name)
    path = stamp_path(results, name)
    stored = open(path).read().strip() if os.path.exists(path) else ""
    missing = [o for o in outputs if not os.path.exists(os.path.join(results, o))]
    if stored != stage_hashes()[name] or missing:
        print(f"stage_stamps: {name} is not current")
        return 1
    print(f"stage_stamps: {name} kept")
    return 0


def record(results, name):
    outputs_of(name)
    os.makedirs(os.path.join(results, "stamps"), exist_ok=True)
    with open(stamp_path(results, name), "w") as handle:
        handle.write(stage_hashes()[name] + "\n")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        check(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "record":
        record(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "current":
        sys.exit(current(sys.argv[2], sys.argv[3]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
