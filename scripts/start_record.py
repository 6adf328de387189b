#!/usr/bin/env python3
"""Start record of a stock routed block: gathers the scene reports, signoff's figures and the
flow's stage times into one record.tsv and a markdown summary."""

import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SCENE_ITEMS = ("wns", "tns", "setup_violations", "hold_wns", "hold_tns", "hold_violations",
               "slew_violations", "cap_violations", "clock_skew")
TYPICAL_ITEMS = ("leakage", "leakage_SLVT", "leakage_LVT", "leakage_RVT", "leakage_all_rvt",
                 "cells_SLVT", "cells_LVT", "cells_RVT", "cell_area", "hold_buffers")


def read_scene(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#chinook record 1 scene"):
        raise SystemExit(f"start_record: {path}: not a scene record")
    values = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 2:
            raise SystemExit(f"start_record: {path}:{number}: expected two fields")
        values[fields[0]] = fields[1]
    return values


def stage_times(log_dir):
    pattern = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec.*Peak memory: (\d+)KB")
    stages = []
    for log in sorted(log_dir.glob("*.log")):
        match = None
        for line in log.read_text(errors="replace").splitlines():
            found = pattern.search(line)
            if found:
                match = found
        if match:
            hours, minutes, seconds, memory = match.groups()
            total = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            stages.append((log.stem, total, int(memory) // 1024))
    return stages


def main():
    design, out, stock = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    rows = []
    scenes = {}
    # the modes whose scenes the shell script timed
    modes = sorted({path.name.split("_")[0] for path in out.glob("*_SS.tsv")})
    if not modes:
        raise SystemExit(f"start_record: {out} holds no scene record")
    for mode in modes:
        for corner in CORNERS:
            scene = f"{mode}_{corner}"
            scenes[scene] = read_scene(out / f"{scene}.tsv")
            for item in SCENE_ITEMS:
                rows.append((item, scene, scenes[scene][item]))
            clock_items = sorted(item for item in scenes[scene] if item.startswith("clock_wns_"))
            if not clock_items:
                raise SystemExit(f"start_record: {scene} gives no clock's setup miss")
            for item in clock_items:
                name = item[len("clock_wns_"):]
                rows.append((item, scene, scenes[scene][item]))
                rows.append((f"clock_period_{name}", scene, scenes[scene][f"clock_period_{name}"]))
    for item in TYPICAL_ITEMS:
        rows.append((item, "func_TT", scenes["func_TT"].get(item, "0")))

    report = json.loads((out / "signoff" / "report.json").read_text())
    figures = report.get("figures", {})
    for name in ("placed_cells", "cell_area_um2", "utilisation_pct", "core_area_um2", "clock_skew_ns",
                 "clock_latency_ns"):
        if name in figures:
            rows.append((name, "-", str(figures[name])))

    stages = stage_times(stock / "logs" / "asap7" / design / "base")
    for name, seconds, memory in stages:
        rows.append((f"stage_seconds_{name}", "-", f"{seconds:.0f}"))
        rows.append((f"stage_peak_mb_{name}", "-", str(memory)))

    with open(out / "record.tsv", "w") as record:
        record.write("#chinook record 1 start time=ps cap=fF length=um power=pW res=ohm\n")
        record.write("item\tscene\tvalue\n")
        for row in rows:
            record.write("\t".join(row) + "\n")

    # summary table
    lines = ["| scene | WNS (ps) | TNS (ps) | hold WNS (ps) | hold violations | slew violations | cap violations | skew (ps) |",
             "|---|---|---|---|---|---|---|---|"]
    for scene, values in scenes.items():
        lines.append(f"| {scene} | {values['wns']} | {values['tns']} | {values['hold_wns']} | "
                     f"{values['hold_violations']} | {values['slew_violations']} | "
                     f"{values['cap_violations']} | {values['clock_skew']} |")
    # each clock's miss at the slow corner, ports included
    lines += ["", "| scene | clock | period (ps) | worst setup slack (ps) | miss, share of period |",
              "|---|---|---|---|---|"]
    for scene, values in scenes.items():
        if not scene.endswith("_SS"):
            continue
        for item in sorted(item for item in values if item.startswith("clock_wns_")):
            name = item[len("clock_wns_"):]
            period = float(values[f"clock_period_{name}"])
            slack = float(values[item])
            share = f"{-slack / period * 100:.1f}%" if slack < 0 else "met"
            lines.append(f"| {scene} | {name} | {period:.0f} | {slack:.2f} | {share} |")
    typical = scenes["func_TT"]
    lines += ["", "| flavor | cells | leakage at TT (pW) |", "|---|---|---|"]
    for flavor in ("SLVT", "LVT", "RVT"):
        lines.append(f"| {flavor} | {typical.get('cells_' + flavor, '0')} | {typical.get('leakage_' + flavor, '0')} |")
    lines.append(f"| total | | {typical['leakage']} |")
    lines.append(f"| every cell off the clock network at RVT | | {typical['leakage_all_rvt']} |")
    lines += ["", f"Cell area {typical['cell_area']} um2, {typical['hold_buffers']} hold buffers.", "",
              "| stage | seconds | peak MB |", "|---|---|---|"]
    lines += [f"| {name} | {seconds:.0f} | {memory} |" for name, seconds, memory in stages]
    (out / "record.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
