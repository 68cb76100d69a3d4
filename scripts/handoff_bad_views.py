#!/usr/bin/env python3
"""Faulty copies of the hand-off views, on which the hand-off check must fail."""

import argparse
import os
import re
import sys

MODEL_VIEWS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
VIEWS = (["irb_top.lef", "irb_top.v", "irb_top_ss.spef", "irb_top_ff.spef", "irb_top_func.sdc", "irb_top_shift.sdc"]
         + [f"irb_top_{view}_{kind}.lib" for view in MODEL_VIEWS for kind in ("late", "early")]
         + [f"irb_top_{view}_clock.rpt" for view in MODEL_VIEWS])


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"handoff_bad_views: {path} is missing")
    with open(path) as handle:
        return handle.read()


def copy_views(source, target, changed, text=None):
    """Link every view but the changed ones into the target folder, and write the changed ones.
    changed is one name with its text, or a dictionary of names and texts."""
    files = changed if isinstance(changed, dict) else {changed: text}
    os.makedirs(target, exist_ok=True)
    for name in VIEWS:
        path = os.path.join(target, name)
        if os.path.lexists(path):
            os.remove(path)
        if name not in files:
            os.symlink(os.path.abspath(os.path.join(source, name)), path)
    for name, content in files.items():
        with open(os.path.join(target, name), "w") as handle:
            handle.write(content)


def shift_arc(text, name, pin, timing_type, added_ps):
    """Add added_ps to every value of one constraint arc of one pin."""
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        sys.exit(f"handoff_bad_views: no time_unit of 1ps or 1ns in {name}")
    added = added_ps if unit.group(1) == "ps" else added_ps / 1000.0
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_bad_views: no pin {pin} in {name}")
    end = text.find("\n    pin(", start + 1)
    arc = re.compile(r"timing_type : %s;.*?\n      \}" % timing_type, re.S).search(text, start, end if end > 0 else len(text))
    if not arc:
        sys.exit(f"handoff_bad_views: no {timing_type} arc on {pin} in {name}")
    late = re.sub(r'values\("([^"]*)"\)',
                  lambda match: 'values("%s")' % ",".join("%.5f" % (float(value) + added) for value in match.group(1).split(",")),
                  arc.group(0))
    return text[:arc.start()] + late + text[arc.end():]


def north_pin(source, target, pin):
    """Move one stream pin from the south edge to the north edge."""
    text = read(os.path.join(source, "irb_top.lef"))
    height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
    block = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S)
    if not block:
        sys.exit(f"handoff_bad_views: no pin {pin} in the LEF")
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    if y0 != 0.0:
        sys.exit(f"handoff_bad_views: {pin} is not on the south edge")
    moved = "RECT  %.3f %.3f %.3f %.3f ;" % (x0, height - (y1 - y0), x1, height)
    text = text[:block.start()] + block.group(0).replace(rect.group(0), moved) + text[block.end():]
    copy_views(source, target, "irb_top.lef", text)
    print(f"handoff_bad_views: {target}/irb_top.lef has {pin} on the north edge ({moved})")


def late_setup(source, target, pin, corner, added_ps):
    """Lengthen one input's setup arc in the functional late model beyond what its budget leaves."""
    name = f"irb_top_func_{corner}_late.lib"
    text = shift_arc(read(os.path.join(source, name)), name, pin, "setup_rising", added_ps)
    copy_views(source, target, name, text)
    print(f"handoff_bad_views: {target}/{name} has {added_ps:.0f} ps more setup on {pin}")


def pessimistic_port(source, target, pin, added_ps):
    """Make the functional SS models pessimistic at one port: more setup time in both the late and the early model."""
    files = {}
    for kind in ("late", "early"):
        name = f"irb_top_func_ss_{kind}.lib"
        files[name] = shift_arc(read(os.path.join(source, name)), name, pin, "setup_rising", added_ps)
    copy_views(source, target, files)
    print(f"handoff_bad_views: {target} has {added_ps:.0f} ps more setup on {pin} in the functional SS models")


def no_variation(source, target, release_views):
    """Put the models of release 1.0, which leave the on-chip variation out, in place of the functional models:
    each corner's one model read as both the late and the early model."""
    files = {}
    for corner in ("ss", "ff"):
        old = read(os.path.join(release_views, f"irb_top_{corner}.lib"))
        for kind in ("late", "early"):
            files[f"irb_top_func_{corner}_{kind}.lib"] = old
    copy_views(source, target, files)
    print(f"handoff_bad_views: {target} has the functional models of {release_views} (no on-chip variation)")


def missing_arcs(source, target, pin):
    """Drop every arc of one port from the functional SS models, so that the block times a path that the models do not."""
    files = {}
    for kind in ("late", "early"):
        name = f"irb_top_func_ss_{kind}.lib"
        text = read(os.path.join(source, name))
        start = text.find(f'    pin("{pin}")')
        end = text.find("\n    }\n", start)
        if start < 0 or end < 0:
            sys.exit(f"handoff_bad_views: no pin {pin} in {name}")
        block = text[start:end]
        arcs = block.find("\n      timing()")
        if arcs < 0:
            sys.exit(f"handoff_bad_views: {pin} has no arcs in {name}")
        files[name] = text[:start] + block[:arcs] + text[end:]
    copy_views(source, target, files)
    print(f"handoff_bad_views: {target} has no arcs on {pin} in the functional SS models")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of good views, build/irb/views")
    parser.add_argument("out", help="folder for the faulty copies")
    parser.add_argument("--release-views", help="folder with the models irb_top_ss.lib and irb_top_ff.lib of release 1.0 "
                        "(git show fdd1109:views/irb_top_ss.lib and the same for ff)")
    args = parser.parse_args()
    north_pin(args.views, os.path.join(args.out, "north_pin"), "res_data[5]")
    late_setup(args.views, os.path.join(args.out, "late_setup"), "ld_data[0]", "ss", 250.0)
    pessimistic_port(args.views, os.path.join(args.out, "pessimistic_port"), "ld_data[5]", 20.0)
    missing_arcs(args.views, os.path.join(args.out, "missing_arcs"), "res_ready")
    if args.release_views:
        no_variation(args.views, os.path.join(args.out, "no_variation"), args.release_views)
    else:
        print("handoff_bad_views: no --release-views, so the fault no_variation was not written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
