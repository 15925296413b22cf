#!/usr/bin/env python3
"""Writes the MANIFEST of a hand-off folder: its views, the scripts that built the layout
and the read-back results."""
import argparse
import hashlib
import pathlib
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CAPACITANCE = {"slow": "1.12", "typ": "1", "fast": "0.88"}

VIEWS = {
    "{level}.odb": "routed database (6_final.odb)",
    "{level}.def": "placed and routed design (6_final.def), for tools that cannot read the database",
    "{level}.gds": "final layout with the SRAM macros merged in, and at the top the partitions",
    "trk_part.lef": "abstract of the partition, with antenna areas and the VDD and VSS pins",
    "trk_top.lef": "abstract of the top, with antenna areas and the VDD and VSS pins, the notch open",
    "trk_part_{corner}.lib": "timing model of the partition at {corner_name}",
    "trk_top_{corner}.lib": "timing model of the top at {corner_name}, functional mode",
    "{level}.v": "netlist without filler cells",
    "{level}_pwr.v": "netlist with every cell and the VDD and VSS connections",
    "{level}_{corner}.spef": "parasitics at {corner_name}, capacitance x {scale} of IHP_rcx_patterns.rules",
    "{level}_{mode}.sdc": "constraints of the {mode} mode, as read on the final layout",
}

SCRIPTS = [
    ("settings", ["flow/common.mk", "flow/trk_part/config.mk", "flow/trk_top/config.mk"]),
    ("floorplan", ["flow/trk_part/floorplan.tcl", "flow/trk_top/floorplan.tcl", "flow/tracks.tcl",
                   "flow/tapcell.tcl", "flow/keep_flags.tcl"]),
    ("power grid", ["flow/trk_part/pdn.tcl", "flow/trk_top/pdn.tcl", "flow/trk_top/pdn_taps.tcl"]),
    ("scan", ["flow/scan_swap.tcl", "flow/scan_stitch.tcl"]),
    ("clock tree", ["flow/post_cts.tcl", "flow/trk_top/pre_cts.tcl", "flow/trk_top/post_cts.tcl",
                    "flow/trk_top/shift_trees.tcl", "flow/clock_latency.tcl"]),
    ("routing", ["flow/fastroute.tcl", "flow/eco_setup.tcl", "flow/trk_top/post_route.tcl",
                 "flow/extract_wires.tcl", "flow/trk_part/pin_diodes.tcl"]),
    ("views", ["flow/write_views.tcl", "flow/clock_view.tcl", "flow/handoff_views.tcl",
               "flow/handoff_sdc.tcl", "flow/handoff_model.tcl"]),
    ("constraints", ["constraints/trk_part.sdc", "constraints/trk_part_func.sdc",
                     "constraints/trk_part_shift.sdc", "constraints/trk_top.sdc",
                     "constraints/trk_top_func.sdc", "constraints/trk_top_shift.sdc"]),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return commit + (" with local changes" if changed else "")


def views():
    for pattern, text in VIEWS.items():
        for level in ("trk_part", "trk_top"):
            for corner, corner_name in CORNERS.items():
                for mode in ("func", "shift"):
                    fields = dict(level=level, corner=corner, corner_name=corner_name, mode=mode,
                                  scale=CAPACITANCE[corner])
                    yield pattern.format(**fields), text.format(**fields)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=pathlib.Path)
    parser.add_argument("readback", type=pathlib.Path)
    args = parser.parse_args()

    lines = ["Forsythia-TRK hand-off", "", f"Revision: {revision()}", "", "Views", "",
             f"{'file':22} {'bytes':>11}  {'sha256':64}  content"]
    seen = set()
    for name, text in views():
        if name in seen:
            continue
        seen.add(name)
        path = args.handoff / name
        if not path.is_file():
            sys.exit(f"handoff manifest: {name} is missing")
        lines.append(f"{name:22} {path.stat().st_size:>11}  {digest(path)}  {text}")
    extra = sorted(p.name for p in args.handoff.iterdir() if p.name not in seen | {"MANIFEST"})
    if extra:
        sys.exit(f"handoff manifest: unlisted files {extra}")

    lines += ["", "Layout scripts, as in the checkout at that revision", "",
              f"{'step':12} {'file':34} sha256"]
    for step, files in SCRIPTS:
        for name in files:
            lines.append(f"{step:12} {name:34} {digest(name)}")

    lines += ["", "Read-back", ""]
    lines += args.readback.read_text().splitlines()
    print("\n".join(lines))


if __name__ == "__main__":
    main()
