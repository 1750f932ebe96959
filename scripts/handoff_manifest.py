#!/usr/bin/env python3

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

LEVELS = ("tcu_tile", "tcu_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
TILES = 16
BANKS = 2

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size).decode("utf-8", "replace")


# EXPECTED FILES
# (path in the hand-off, level, view, corner or mode, source, made by)
# "final" and "views" files come from the level's build, "handoff" files are written by make handoff
# from the level's final database, "repository" files are copied from the checkout.
def expected(args):
    files = []
    for level in LEVELS:
        build = args.tile if level == "tcu_tile" else args.top
        view = "GDS, tiles merged, banks empty" if level == "tcu_top" else "GDS"
        files.append((f"gds/{level}.gds", level, view, "", f"{build}/6_final.gds", "final"))
        files.append((f"lef/{level}.lef", level, "LEF abstract", "", f"{build}/{level}.lef", "views"))
        for corner in CORNERS:
            files.append((f"lib/{level}_{corner}.lib", level, "Liberty", corner, f"{build}/{level}_{corner}.lib", "views"))
        netlist = f"{build}/6_final.v" if level == "tcu_top" else f"{build}/tcu_tile.v"
        made = "final" if level == "tcu_top" else "views"
        files.append((f"verilog/{level}.v", level, "netlist, no supply pins", "", netlist, made))
        files.append((f"verilog/{level}.pg.v", level, "netlist with supply pins", "", f"{build}/6_final.odb", "handoff"))
        for corner in CORNERS:
            files.append((f"spef/{level}_{corner}.spef", level, "SPEF", corner, f"{build}/6_final.spef", "handoff"))
        for mode in MODES:
            files.append((f"constraints/{level}.{mode}.sdc", level, "SDC", mode, f"constraints/{level}.{mode}.sdc",
                          "repository"))
    return files


# CONTENT CHECKS
def check_gds(path, level, tile_gds=None):
    try:
        import klayout.db as db
    except ImportError:
        fail(f"{path}: the klayout module is missing, so the GDS cannot be read")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{path}: top cells {tops}, expected {level} alone")
        return
    if level != "tcu_top":
        return
    top = layout.cell(level)
    for child, count in (("tcu_tile", TILES), ("fakeram7_64x256", BANKS)):
        cell = layout.cell(child)
        if cell is None:
            fail(f"{path}: no cell {child}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if placed != count:
            fail(f"{path}: {placed} instances of {child}, {count} expected")

    # the tile's own layout, merged whole
    tile = layout.cell("tcu_tile")
    own = db.Layout()
    own.read(tile_gds)
    own_tile = own.cell("tcu_tile")
    if tile is not None and (own_tile is None or tile.bbox() != own_tile.bbox()
                             or tile.child_instances() != own_tile.child_instances()):
        fail(f"{path}: its tcu_tile is not the layout of {tile_gds}")

    # The kit has no bank layout, so the bank cell stays empty for the memory's own GDS.
    bank = layout.cell("fakeram7_64x256")
    if bank is not None and not bank.is_empty():
        fail(f"{path}: fakeram7_64x256 holds shapes, which no kit layout gives")
    if tile is not None:
        print(f"{path}: {TILES} x tcu_tile of {tile.child_instances()} instances, "
              f"{BANKS} x fakeram7_64x256 empty")


def lef_pins(path, level):
    text = open(path).read()
    if not re.search(rf"^MACRO {level}\s*$", text, re.M):
        fail(f"{path}: no MACRO {level}")
    return set(re.findall(r"^\s*PIN (\S+)", text, re.M))


# A view written on another database shows as a different port list.
def check_liberty(path, level, corner, pins):
    text = open(path).read()
    if not re.match(rf"library \({level}_{corner}\)", text):
        fail(f"{path}: the library is not {level}_{corner}")
    if not re.search(rf'cell \("?{level}"?\)', text):
        fail(f"{path}: no cell {level}")
    liberty = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    if liberty != pins:
        fail(f"{path}: {len(liberty - pins)} pins not in the LEF, {len(pins - liberty)} LEF pins missing")


def check_netlist(path, level, supply):
    text = open(path).read()
    if not re.search(rf"^module {level} ", text, re.M):
        fail(f"{path}: no module {level}")
    has_supply = ".VDD(" in text
    if has_supply != supply:
        fail(f"{path}: supply pins {'missing' if supply else 'present'}")


# Returns the number of names that hold a slash.
def check_spef(path, level):
    text = head(path, 1024)
    if f'*DESIGN "{level}"' not in text:
        fail(f"{path}: *DESIGN is not {level}")
    if "*DIVIDER |" not in text:
        fail(f"{path}: *DIVIDER is not |")
    slashes = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                break
        for line in stream:
            if line.startswith(("*PORTS", "*D_NET")):
                break
            slashes += "/" in line
    return slashes


def check_sdc(path, mode):
    text = open(path).read()
    if "create_clock -name clk" not in text:
        fail(f"{path}: no clk")
    if mode == "shift" and "set_case_analysis 1 [get_ports scan_en]" not in text:
        fail(f"{path}: shift mode does not hold scan_en high")


# SIGN-OFF
# The level's sign-off report must be a pass on exactly this final database.
def signoff_verdict(folder, level, odb_hash):
    path = os.path.join(folder, level, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
        return "none", {}
    with open(path) as stream:
        report = json.load(stream)
    judged = [name for name, digest in report.get("inputs", {}).items()
              if name.endswith("/6_final.odb") and digest == odb_hash]
    if not judged:
        fail(f"{path} did not judge this {level} 6_final.odb")
        return f"{report.get('verdict')} on another database", {}
    if report.get("verdict") != "PASS":
        fail(f"{path}: verdict {report.get('verdict')}")
    return f"{report.get('verdict')} ({path}, on this 6_final.odb)", report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--tile", required=True, help="tile build folder")
    parser.add_argument("--top", required=True, help="top build folder")
    parser.add_argument("--signoff", required=True, help="sign-off folder with tcu_tile/ and tcu_top/")
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-run", required=True)
        parser.add_argument(f"--{level}-commit", required=True)
        parser.add_argument(f"--{level}-views-commit", required=True)
    parser.add_argument("--handoff-commit", required=True)
    parser.add_argument("--output", default="MANIFEST.txt")
    args = parser.parse_args()

    for name in ("tile_run", "top_run", "tile_commit", "top_commit", "tile_views_commit", "top_views_commit",
                 "handoff_commit"):
        if not getattr(args, name).strip():
            fail(f"--{name.replace('_', '-')} is empty")

    files = expected(args)
    present = set()
    for root, _, names in os.walk(args.dir):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), args.dir))
    present.discard(args.output)
    for extra in sorted(present - {entry[0] for entry in files}):
        fail(f"{extra} is not a hand-off file")

    rows = []
    pins = {}
    slashes = {}
    for path, level, view, corner, source, made in files:
        full = os.path.join(args.dir, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            fail(f"{path} is missing or empty")
            continue
        try:
            if view.startswith("GDS"):
                check_gds(full, level, os.path.join(args.dir, "gds/tcu_tile.gds"))
            elif view.startswith("LEF"):
                pins[level] = lef_pins(full, level)
            elif view == "Liberty":
                check_liberty(full, level, corner, pins.get(level, set()))
            elif view.startswith("netlist"):
                check_netlist(full, level, view == "netlist with supply pins")
            elif view == "SPEF":
                slashes[level] = check_spef(full, level)
            elif view == "SDC":
                check_sdc(full, corner)
        except Exception as error:
            fail(f"{path}: cannot be read ({error})")
        run = args.tile_run if level == "tcu_tile" else args.top_run
        commit = {
            "final": args.tile_commit if level == "tcu_tile" else args.top_commit,
            "views": args.tile_views_commit if level == "tcu_tile" else args.top_views_commit,
            "handoff": args.handoff_commit,
            "repository": args.handoff_commit,
        }[made]
        made_by = {"final": run, "views": f"{run} views", "handoff": f"make handoff on {run}",
                   "repository": "checkout"}[made]
        rows.append((path, level, view, corner or "-", made_by, commit, sha256(full), source))

    # every corner of a level carries the same extraction
    for level in LEVELS:
        digests = {row[6] for row in rows if row[1] == level and row[2] == "SPEF"}
        if len(digests) > 1:
            fail(f"{level}: the SPEF differs between corners")

    verdicts = {}
    inputs = {}
    for level, build in (("tcu_tile", args.tile), ("tcu_top", args.top)):
        odb = os.path.join(build, "6_final.odb")
        if not os.path.isfile(odb):
            fail(f"{odb} is missing")
            continue
        verdicts[level], inputs[level] = signoff_verdict(args.signoff, level, sha256(odb))

    # The top's sign-off must have read the tile's views and layout that are handed off.
    handed = {row[0]: row[6] for row in rows}
    for path in ["gds/tcu_tile.gds", "lef/tcu_tile.lef"] + [f"lib/tcu_tile_{corner}.lib" for corner in CORNERS]:
        name = os.path.basename(path).replace("tcu_tile.gds", "6_final.gds")
        read = [digest for input_path, digest in inputs.get("tcu_top", {}).items()
                if "tcu_tile" in input_path and os.path.basename(input_path) == name]
        if path in handed and read != [handed[path]]:
            fail(f"the top's sign-off did not read this {path}")

    if failures:
        print(f"FAIL hand-off in {args.dir}: {len(failures)} problems, no manifest written")
        sys.exit(1)

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "# Cofferdam-TCU hand-off manifest. Generated by scripts/handoff_manifest.py (make handoff);",
        "# do not edit, run make handoff again.",
        f"# Written {now} at commit {args.handoff_commit}.",
        f"# tcu_tile: run {args.tile_run}, final database at {args.tile_commit}, views at "
        f"{args.tile_views_commit}, from {args.tile}; sign-off {verdicts['tcu_tile']}.",
        f"# tcu_top: run {args.top_run}, final database at {args.top_commit}, views at "
        f"{args.top_views_commit}, from {args.top}; sign-off {verdicts['tcu_top']}.",
        "# SPEF: the final stage's extraction with the kit's only rule set (rcx_patterns.rules of",
        "# $FLOW_HOME/platforms/asap7, model 0), so SS, TT and FF of a level are the same file. Its",
        f"# *DIVIDER is set to |, because {slashes.get('tcu_top')} flat names of the top's extraction hold a /.",
        "# GDS: the kit has no layout of the banks (fakeram7_64x256), so the top places two empty",
        "# cells of that name, to be filled from the memory's own GDS.",
        "# SDC: the constraints source /opt/signoff/sdc.tcl for at_mean_arrival (Integration notes, Port budgets).",
        "#",
        "# file | level | view | corner or mode | made by | commit | sha256 | source",
    ]
    for row in rows:
        lines.append(" | ".join(row))
    with open(os.path.join(args.dir, args.output), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"PASS hand-off in {args.dir}: {len(rows)} files, {args.output} written")


if __name__ == "__main__":
    main()
