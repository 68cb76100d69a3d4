#!/usr/bin/env python3
"""Faulty copies of the hand-off views, on which the hand-off check must fail."""

import argparse
import os
import re
import sys

VIEWS = ["irb_top.lef", "irb_top_ss.lib", "irb_top_ff.lib", "irb_top.v", "irb_top_ss.spef", "irb_top_ff.spef",
         "irb_top_func.sdc", "irb_top_shift.sdc", "irb_top_ss_clock.rpt", "irb_top_ff_clock.rpt"]


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"handoff_bad_views: {path} is missing")
    with open(path) as handle:
        return handle.read()


def copy_views(source, target, changed, text):
    """Link every view but the changed one into the target folder, and write the changed one."""
    os.makedirs(target, exist_ok=True)
    for name in VIEWS:
        path = os.path.join(target, name)
        if os.path.lexists(path):
            os.remove(path)
        if name != changed:
            os.symlink(os.path.abspath(os.path.join(source, name)), path)
    with open(os.path.join(target, changed), "w") as handle:
        handle.write(text)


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
    """Lengthen one input's setup arc beyond what its budget leaves."""
    name = f"irb_top_{corner}.lib"
    text = read(os.path.join(source, name))
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        sys.exit(f"handoff_bad_views: no time_unit of 1ps or 1ns in {name}")
    added = added_ps if unit.group(1) == "ps" else added_ps / 1000.0
    start = text.find(f'pin("{pin}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0:
        sys.exit(f"handoff_bad_views: no pin {pin} in {name}")
    arc = re.compile(r"timing_type : setup_rising;.*?\n      \}", re.S).search(text, start, end if end > 0 else len(text))
    if not arc:
        sys.exit(f"handoff_bad_views: no setup arc on {pin} in {name}")
    late = re.sub(r'values\("([^"]*)"\)',
                  lambda match: 'values("%s")' % ",".join("%.5f" % (float(value) + added) for value in match.group(1).split(",")),
                  arc.group(0))
    copy_views(source, target, name, text[:arc.start()] + late + text[arc.end():])
    print(f"handoff_bad_views: {target}/{name} has {added_ps:.0f} ps more setup on {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of good views, build/irb/views")
    parser.add_argument("out", help="folder for the faulty copies")
    args = parser.parse_args()
    north_pin(args.views, os.path.join(args.out, "north_pin"), "res_data[5]")
    late_setup(args.views, os.path.join(args.out, "late_setup"), "ld_data[0]", "ss", 250.0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
