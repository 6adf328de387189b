#!/usr/bin/env python3
# DRC of a result against its start
#
# usage: scripts/drc_compare.py --design DESIGN --start START.odb --result RESULT.odb --out DIR [--jobs N] [--screen]
# Both databases are streamed to GDS alike, the flow's KLayout deck runs on every window of the die
# (or, with --screen, on boxes around the shapes that differ) on both, and the markers are compared
# by rule and place. Exit 0 when the result adds no marker that fails, 1 when it adds any, 2 when
# the comparison cannot be made.

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback
from xml.etree import ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECK = os.path.join("platforms", "asap7", "drc", "asap7.lydrc")
WINDOW_UM, MARGIN_UM = 10.0, 0.6
DRAWN, PIN = 0, 251
# metal, via and pad layers of the platform's layer map, whose pin shapes count as metal
CONDUCTORS = {19, 20, 21, 96} | {10 * n for n in range(3, 10)} | {10 * n + 5 for n in range(2, 10)}
FINISHED = "DECK FINISHED"
SCREEN_GROW_UM = 1.0

# V5.M6.AUX.2 and V7.M8.AUX.2 as the flow's deck codes them
SHIPPED = {
    f"V{via}.M{metal}.AUX.2":
        f"v{via}.not_interacting(m{metal}.enclosing(v{via}, 1.dbu, projection, two_opposite_sides_allowed)"
        f".edges.with_angle(90)).output(\"V{via}.M{metal}.AUX.2\", \"V{via}.M{metal}.AUX.2 : V{via} must exactly be"
        f" the same width as M{metal} along the direction perpendicular to the M{metal} length\")"
    for via, metal in ((5, 6), (7, 8))
}
WAIVED = {f"{rule} as shipped": f"The flow's deck takes the vertical edges of {rule[:2]} as the flush ones, but"
                                 f" {rule[3:5]} runs horizontally in the kit's LEF, so this check flags vias that"
                                 f" meet the rule."
          for rule in SHIPPED}


class CannotRun(Exception):
    pass


def say(text):
    print(f"drc_compare: {text}", flush=True)


def digest_file(path):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def digest_parts(parts):
    """sha256 over (name, text) parts in the order given."""
    total = hashlib.sha256()
    for name, text in parts:
        total.update(f"{name}\0{text}\n".encode())
    return total.hexdigest()


def tool_version(command):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{command[0]} does not run: {error}")
    return (done.stdout + done.stderr).strip().splitlines()[0] if (done.stdout + done.stderr).strip() else ""


def run(command, log, minutes, cwd=ROOT):
    """Run a command into a log; a command that outlives its minutes is killed and cannot pass."""
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error}")
        try:
            return process.wait(timeout=minutes * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{os.path.basename(command[0])} ran past {minutes} minutes, see {log}")


def publish(partial, final):
    shutil.rmtree(final, ignore_errors=True)
    os.rename(partial, final)


# stream

def flow_inputs(design):
    """Files that decide the GDS besides the database, in a fixed order."""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CannotRun("FLOW_HOME is not set, and the GDS is streamed by the stock flow")
    own = sorted(os.path.join(folder, name) for folder in (f"flow/{design}", "flow/common")
                 for name in os.listdir(os.path.join(ROOT, folder)) if os.path.isfile(os.path.join(ROOT, folder, name)))
    platform = os.path.join(flow, "platforms", "asap7")
    kit = sorted(os.path.join(platform, folder, name) for folder in ("gds", "lef", "KLayout")
                 for name in os.listdir(os.path.join(platform, folder)))
    stock = [os.path.join(flow, "Makefile"), os.path.join(flow, "util", "def2stream.py"),
             os.path.join(flow, "util", "generate_klayout_tech.py"), os.path.join(platform, "config.mk")]
    return ([(path, digest_file(os.path.join(ROOT, path))) for path in own]
            + [(path, digest_file(path)) for path in stock + kit])


def stream_gds(design, odb, cache, tools):
    """GDS of a routed database: a DEF written afresh, streamed by the stock flow's do-gds target, kept by content."""
    config = f"flow/{design}/config.mk"
    if not os.path.isfile(os.path.join(ROOT, config)):
        raise CannotRun(f"{config} is missing, and the GDS is streamed with its settings")
    flow = ["make", "-f", os.path.join(os.environ.get("FLOW_HOME", ""), "Makefile"), f"DESIGN_CONFIG={config}",
            "FLOW_VARIANT=compare"]
    script = "read_db {DATABASE}\nwrite_def {DEF}\n"
    key = digest_parts([("database", digest_file(odb)), ("write_def", script), ("make", " ".join(flow + ["do-gds"]))]
                       + flow_inputs(design) + [(name, version) for name, version in sorted(tools.items())])
    final = os.path.join(cache, "gds", key[:16])
    gds = os.path.join(final, "6_final.gds")
    if os.path.isfile(os.path.join(final, "key.txt")) and open(os.path.join(final, "key.txt")).read().strip() == key:
        say(f"  GDS of {odb} kept from an earlier run ({final})")
        return gds
    partial = final + ".partial"
    shutil.rmtree(partial, ignore_errors=True)
    os.makedirs(partial)
    work = os.path.join(partial, "work")
    flow.append(f"WORK_HOME={work}")

    # ask the flow for its folders
    log = os.path.join(partial, "variables.log")
    code = run(flow + ["print-RESULTS_DIR", "print-LOG_DIR", "print-GDS_FINAL_FILE"], log, 10)
    text = open(log).read()
    folders = dict(re.findall(r"(?m)^(RESULTS_DIR|LOG_DIR|GDS_FINAL_FILE): (\S+)$", text))
    if code != 0 or len(folders) != 3:
        raise CannotRun(f"the flow gives no result folders for {config}, see {log}")
    for name in ("RESULTS_DIR", "LOG_DIR"):
        os.makedirs(folders[name], exist_ok=True)

    # write the DEF
    started = time.time()
    tcl = os.path.join(partial, "write_def.tcl")
    with open(tcl, "w") as stream:
        stream.write(script.replace("{DATABASE}", "{" + os.path.abspath(odb) + "}")
                     .replace("{DEF}", "{" + os.path.join(folders["RESULTS_DIR"], "6_final.def") + "}"))
    log = os.path.join(partial, "write_def.log")
    code = run(["openroad", "-no_splash", "-no_init", "-exit", tcl], log, 60)
    if code != 0 or not os.path.isfile(os.path.join(folders["RESULTS_DIR"], "6_final.def")):
        raise CannotRun(f"openroad wrote no DEF of {odb} (exit {code}), see {log}")

    # stream it as the stock run does
    log = os.path.join(partial, "gds.log")
    code = run(flow + ["do-gds"], log, 120)
    streamed = folders["GDS_FINAL_FILE"]
    if code != 0 or not os.path.isfile(streamed) or os.path.getsize(streamed) == 0:
        raise CannotRun(f"the flow streamed no GDS of {odb} (exit {code}), see {log}")
    shutil.copyfile(streamed, os.path.join(partial, "6_final.gds"))
    shutil.copyfile(os.path.join(folders["RESULTS_DIR"], "6_final.def"), os.path.join(partial, "6_final.def"))
    shutil.rmtree(work)
    with open(os.path.join(partial, "key.txt"), "w") as stream:
        stream.write(key + "\n")
    publish(partial, final)
    say(f"  streamed {odb} in {time.time() - started:.0f} s ({final})")
    return gds


# deck

def deck_copy(cache):
    """The flow's deck as it runs here: one thread, flat, V5.M6.AUX.2 and V7.M8.AUX.2 corrected, and a
    last line that shows it ran to the end.
    Returns its path, its sha256 and the names that it gives the GDS layers."""
    path = os.path.join(os.environ.get("FLOW_HOME", ""), DECK)
    if not os.path.isfile(path):
        raise CannotRun(f"the flow's deck {path} is missing")
    try:
        text = ElementTree.parse(path).findtext("text")
    except ElementTree.ParseError as error:
        raise CannotRun(f"the flow's deck {path} cannot be read: {error}")
    if not text or "report(" not in text:
        raise CannotRun(f"the flow's deck {path} holds no DRC script")
    # Drop the deck's tiling and its eight threads, because each window is small and runs beside others.
    text = re.sub(r"(?m)^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text)

    # Check the flush edges along the metal as the rule reads, and keep the shipped check beside it.
    lines = text.split("\n")
    for rule, shipped in SHIPPED.items():
        found = [number for number, line in enumerate(lines) if line == shipped]
        if len(found) != 1:
            raise CannotRun(f"the flow's deck {path} holds the shipped {rule} line {len(found)} times,"
                            f" not once, so it cannot be corrected")
        corrected = shipped.replace(".with_angle(90))", ".with_angle(0))")
        kept = shipped.replace(f'.output("{rule}", "{rule} :', f'.output("{rule} as shipped", "{rule} as shipped :')
        lines[found[0]] = corrected + "\n" + kept
    text = "\n".join(lines)
    text += f'\nputs "{FINISHED}"\n'
    key = hashlib.sha256(text.encode()).hexdigest()
    copy = os.path.join(cache, "deck", f"{key[:16]}.drc")
    if not os.path.isfile(copy):
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy + ".partial", "w") as stream:
            stream.write(text)
        os.rename(copy + ".partial", copy)
    layers = {int(number): name.upper() for name, number in re.findall(r"(?m)^(\w+) = input\((\d+), 0\)", text)}
    return copy, key, layers


def rule_name(name, description):
    """The deck names one rule with blanks and runs the name and text of another together (a comma is
    missing), so the name is taken from the text where it must be."""
    name = (name.strip() or description.strip()).split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def read_report(path, top):
    """(the rules that the report declares, its markers as (rule, geometry, box))."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"{path} is no readable report: {error}")
    if root.findtext("top-cell") != top or root.find("items") is None or root.find("categories") is None:
        raise CannotRun(f"{path} is no report on {top}")
    names = {}
    for category in root.iterfind(".//categories/category"):
        name = category.findtext("name", "").strip("'\"")
        names[name] = rule_name(name, category.findtext("description") or "")
    rules = list(names.values())
    markers = []
    for number, item in enumerate(root.iterfind("items/item")):
        rule = names.get(item.findtext("category", "").strip("'\""))
        values = [value.text or "" for value in item.iterfind("values/value")]
        points = [(float(x), float(y)) for text in values
                  for x, y in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if rule is None or not points:
            raise CannotRun(f"{path}: item {number + 1} has no rule of the report or no place")
        xs, ys = zip(*points)
        markers.append((rule, " ".join(values), (min(xs), min(ys), max(xs), max(ys))))
    return rules, markers


def run_deck(deck, gds, top, report, minutes):
    log = report[:-len(".lyrdb")] + ".log"
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    started = time.time()
    code = run(command, log, minutes)
    text = open(log, errors="replace").read()
    if code != 0 or FINISHED not in text:
        last = [line for line in text.splitlines() if line.strip()][-3:]
        raise CannotRun(f"the deck stopped on {gds} (exit {code}): {' | '.join(last)}")
    return read_report(report, top), time.time() - started


# layout

def load(gds, top):
    layout, options = db.Layout(), db.LoadLayoutOptions()
    options.warn_level = 0
    try:
        layout.read(gds, options)
    except RuntimeError as error:
        raise CannotRun(f"{gds} is no readable layout: {str(error)[:200]}")
    if not layout.has_cell(top) or layout.cell(top).bbox().empty():
        raise CannotRun(f"{gds} has no cell {top} with shapes")
    return layout


def census(layout, top):
    """Shapes of the top cell itself by layer and datatype, and its pin shapes as a set."""
    cell, counts, pins = layout.cell(top), {}, set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            counts[f"{info.layer}/{info.datatype}"] = count
        if info.datatype == PIN:
            pins.update((info.layer, str(shape.dpolygon)) for shape in cell.shapes(index).each())
    return counts, pins


def taps(layout, top):
    search = layout.cell(top).begin_instances_rec()
    search.targets = "TAPCELL*"
    return [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]


def windows(layout, top):
    outline = layout.cell(top).dbbox()
    columns, lines = (math.ceil(round(size / WINDOW_UM, 6)) for size in (outline.width(), outline.height()))
    xs = [outline.left + outline.width() * i / columns for i in range(columns + 1)]
    ys = [outline.bottom + outline.height() * j / lines for j in range(lines + 1)]
    return [db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]) for j in range(lines) for i in range(columns)]


def cut(layout, top, window, tap_list):
    """Every shape near the window whole, so that no cut edge reads as a fault, pin shapes as metal,
    and the tap nearest the window for the latch-up rule."""
    part = db.Layout()
    part.dbu = layout.dbu
    cell, zone = part.create_cell(top), window.enlarged(MARGIN_UM).to_itype(layout.dbu)
    nearest = sorted(tap_list, key=lambda tap: (tap[1].disp - zone.center().to_v()).length())[:1]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == DRAWN or (info.datatype == PIN and info.layer in CONDUCTORS):
            shapes = cell.shapes(part.layer(info.layer, DRAWN))
            shapes.insert(db.Region(layout.cell(top).begin_shapes_rec_touching(index, zone)))
            for tap, place in nearest:
                shapes.insert(db.Region(tap.begin_shapes_rec(index)).transformed(place))
    return part


def differing_layers(first, second, box=None):
    """Layers on which two cut windows differ, within box (database units) where given."""
    layers = sorted({(first.get_info(i).layer, first.get_info(i).datatype) for i in first.layer_indexes()}
                    | {(second.get_info(i).layer, second.get_info(i).datatype) for i in second.layer_indexes()})
    differ = []
    for layer, datatype in layers:
        regions = []
        for part in (first, second):
            index = part.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(part.top_cell().begin_shapes_rec(index))
            regions.append(region if box is None else region & db.Region(box))
        if not (regions[0] ^ regions[1]).is_empty():
            differ.append(layer)
    return differ


def checked_layers(layouts):
    """(layer, datatype) of every drawn layer and of every pin layer that counts as metal, on either side."""
    found = {(layout.get_info(index).layer, layout.get_info(index).datatype)
             for layout in layouts for index in layout.layer_indexes()}
    return sorted(key for key in found if key[1] == DRAWN or (key[1] == PIN and key[0] in CONDUCTORS))


def cell_digest(layout, cell, layers):
    """sha256 of a cell's own shapes and of its instances by cell name."""
    total = hashlib.sha256()
    for key in layers:
        index = layout.find_layer(*key)
        if index is not None and not cell.shapes(index).is_empty():
            total.update(f"{key}\n".encode())
            total.update("\n".join(sorted(str(shape) for shape in cell.shapes(index).each())).encode())
    total.update("\n".join(sorted(instance_key(instance) for instance in cell.each_inst())).encode())
    return total.hexdigest()


def instance_key(instance):
    return f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} {instance.da} {instance.db}"


def differences(layouts, top):
    """Polygons in which the two sides differ, flat, on every checked layer. The XOR is computed only
    inside the instances and top-level shapes that differ, because the sides are equal elsewhere by
    construction, and flattening the whole die is slow. Returns the polygons and figures."""
    first, second = layouts["start"], layouts["result"]
    layers = checked_layers(layouts.values())

    # find the cells that both sides hold with different content
    digests = [{cell.name: cell_digest(layout, cell, layers) for cell in layout.each_cell() if cell.name != top}
               for layout in (first, second)]
    differ = {name for name in digests[0].keys() & digests[1].keys() if digests[0][name] != digests[1][name]}

    # take the top-level instances of one side alone
    candidates = db.Region()
    diff, current = db.LayoutDiff(), [None]

    def begin(first_cell, second_cell):
        current[0] = (first_cell or second_cell).name

    def alone(layout):
        def add(array, _):
            if current[0] == top:
                candidates.insert(array.bbox(layout))
        return add

    diff.on_begin_cell(begin)
    diff.on_instance_in_a_only(alone(first))
    diff.on_instance_in_b_only(alone(second))
    diff.compare(first, second, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties)

    # add the instances of a cell that differs under one name
    for layout in (first, second):
        suspect = {cell.cell_index() for cell in layout.each_cell()
                   if cell.name in differ or any(layout.cell(index).name in differ for index in cell.called_cells())}
        if suspect:
            for instance in layout.cell(top).each_inst():
                if instance.cell_index in suspect:
                    candidates.insert(instance.bbox())

    # add the top-level shapes that differ
    for key in layers:
        regions = []
        for layout in (first, second):
            index = layout.find_layer(*key)
            regions.append(db.Region() if index is None else db.Region(layout.cell(top).shapes(index)))
        for polygon in (regions[0] ^ regions[1]).each():
            candidates.insert(polygon.bbox())
    candidates.merge()

    # Gather the shapes of every layer in one pass, because an iterator for each layer walks all the
    # via instances again.
    gathered = []
    for layout in (first, second):
        indexes = {layout.find_layer(*key): key for key in layers if layout.find_layer(*key) is not None}
        shapes = {key: db.Shapes() for key in layers}
        walk = db.RecursiveShapeIterator(layout, layout.cell(top), list(indexes), candidates)
        while not candidates.is_empty() and not walk.at_end():
            shapes[indexes[walk.layer()]].insert(walk.shape(), walk.trans())
            walk.next()
        gathered.append(shapes)

    # XOR every layer within the candidates, since a shape that only touches one comes in whole
    found, differing = db.Region(), []
    for key in layers:
        xor = (db.Region(gathered[0][key]) ^ db.Region(gathered[1][key])) & candidates
        if not xor.is_empty():
            differing.append(key[0])
            found += xor
    return found, {"cells_differing": len(differ), "candidate_polygons": candidates.count(),
                   "layers": sorted(set(differing)), "xor_polygons": found.count()}


def screen_boxes(found, die, dbu):
    """Windows of at most WINDOW_UM around the differences: each polygon's box grown by SCREEN_GROW_UM,
    boxes merged while any two overlap, and large boxes split evenly, within the die."""
    grow = round(SCREEN_GROW_UM / dbu)
    grown = db.Region()
    for polygon in found.each():
        grown.insert(polygon.bbox().enlarged(grow, grow))
    grown.merge()
    boxes = [polygon.bbox() for polygon in grown.each()]
    while True:
        region = db.Region()
        for box in boxes:
            region.insert(box)
        merged = [polygon.bbox() for polygon in region.merged().each()]
        if len(merged) == len(boxes):
            break
        boxes = merged

    # Shrink each piece of a split box to the differences in it, because a merged box of a long
    # rerouted net is mostly empty and the deck's time grows with the area.
    size, pieces = round(WINDOW_UM / dbu), []
    for box in boxes:
        box = box & die
        columns, lines = math.ceil(box.width() / size), math.ceil(box.height() / size)
        xs = [box.left + box.width() * i // columns for i in range(columns + 1)]
        ys = [box.bottom + box.height() * j // lines for j in range(lines + 1)]
        for j in range(lines):
            for i in range(columns):
                inside = grown & db.Region(db.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]))
                if not inside.is_empty():
                    pieces.append(inside.bbox())
    return [box.to_dtype(dbu) for box in sorted(pieces, key=lambda box: (box.bottom, box.left))]


def write_window(part, path):
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    options.gds2_write_timestamps = False
    part.write(path, options)


# windows of one side

def counted(markers, window):
    """Markers that touch the window; the margin's markers belong to the windows around it."""
    return [marker for marker in markers
            if marker[2][0] <= window.right and marker[2][2] >= window.left
            and marker[2][1] <= window.top and marker[2][3] >= window.bottom]


def content_key(part, deck_key):
    """sha256 of the deck and of every shape of a cut window, sorted, so that two windows with the same
    shapes share one deck report whichever database they come from."""
    total = hashlib.sha256(deck_key.encode())
    cell = part.top_cell()
    for index in sorted(part.layer_indexes(), key=lambda i: (part.get_info(i).layer, part.get_info(i).datatype)):
        shapes = sorted(str(shape.polygon) for shape in cell.shapes(index).each())
        if shapes:
            total.update(f"{part.get_info(index)}\n".encode())
            total.update("\n".join(shapes).encode())
    return total.hexdigest()


def check_side(name, layout, top, cache, deck, deck_key, boxes, jobs, minutes):
    """Markers of every window of one side: {window: (rules, markers, seconds or kept, content key)}. A
    window's report is kept under the content of the window, so a rerun, or a window that another
    database shares, needs no deck run."""
    tap_list = taps(layout, top)
    folder = os.path.join(cache, "windows")
    os.makedirs(folder, exist_ok=True)
    reports, pending = {}, []
    for number, window in enumerate(boxes):
        part = cut(layout, top, window, tap_list)
        key = content_key(part, deck_key)
        report = os.path.join(folder, key[:24] + ".lyrdb")
        reports[number] = (report, key)
        if not os.path.isfile(report):
            path = report[:-len(".lyrdb")] + f".{os.getpid()}.gds"
            write_window(part, path)
            pending.append((number, path, report))
    say(f"  {name}: the deck runs on {len(pending)} of {len(boxes)} windows, {jobs} at a time;"
        f" the other {len(boxes) - len(pending)} hold shapes already checked")

    def one(job):
        number, path, report = job
        scratch = path[:-len(".gds")] + ".lyrdb"
        try:
            _, seconds = run_deck(deck, path, top, scratch, minutes)
            os.replace(scratch[:-len(".lyrdb")] + ".log", report[:-len(".lyrdb")] + ".log")
            os.replace(scratch, report)
        finally:
            os.remove(path)
        return number, seconds

    # Stop at the first window that cannot be checked, because the side then has no verdict.
    seconds = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
    futures = [pool.submit(one, job) for job in pending]
    try:
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            number, taken = future.result()
            seconds[number] = round(taken, 1)
            if done % 10 == 0 or done == len(pending):
                say(f"  {name}: {done} of {len(pending)} windows done")
    finally:
        pool.shutdown(wait=True, cancel_futures=True)

    results = {}
    for number, window in enumerate(boxes):
        rules, markers = read_report(reports[number][0], top)
        results[number] = (rules, counted(markers, window), seconds.get(number, "kept"), reports[number][1])
    return tap_list, results


# comparison

def place(marker):
    x1, y1, x2, y2 = marker[2]
    return f"{x1:.4f}\t{y1:.4f}\t{x2:.4f}\t{y2:.4f}"


def near(layout, top, marker, start_part, result_part):
    """What lies at a marker: the layers on which start and result differ within 0.5 um, and the logic
    cells of the given layout whose outline comes that close."""
    box = db.DBox(*marker[2]).enlarged(0.5).to_itype(layout.dbu)
    layers = differing_layers(start_part, result_part, box)
    names = []
    for instance in layout.cell(top).each_overlapping_inst(box):
        master = layout.cell(instance.cell_index).name
        if not master.startswith(("FILLER", "TAPCELL", "DECAP", "VIA_")):
            names.append(f"{instance.property(1) or '?'} ({master})")
    return layers, sorted(names)[:6]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--start", required=True, help="routed start database (.odb)")
    parser.add_argument("--result", required=True, help="routed result database of the same block (.odb)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cache", help="GDS and deck reports by content (default $DRC_CACHE or build/drc_cache)")
    parser.add_argument("--jobs", type=int, default=2, help="windows checked at once")
    parser.add_argument("--window-minutes", type=float, default=30, help="time-out of the deck on one window")
    parser.add_argument("--screen", action="store_true",
                        help="check only boxes around the shapes that differ, instead of every window of the die")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    cache = os.path.abspath(arguments.cache or os.environ.get("DRC_CACHE") or os.path.join(ROOT, "build", "drc_cache"))
    partial = out + ".partial"
    shutil.rmtree(out, ignore_errors=True)
    shutil.rmtree(partial, ignore_errors=True)
    try:
        code = compare(arguments, out, partial, cache)
    except CannotRun as error:
        say(f"error: {error}")
        say("CANNOT RUN: no verdict")
        return 2
    # Any other fault is no verdict either, and must not leave exit 1 to be read as added markers.
    except Exception:
        traceback.print_exc()
        say("CANNOT RUN: no verdict")
        return 2
    return code


def compare(arguments, out, partial, cache):
    started = time.time()
    design = arguments.design
    mode = "screen" if arguments.screen else "whole die"
    for label, path in (("start", arguments.start), ("result", arguments.result)):
        if not os.path.isfile(path):
            raise CannotRun(f"the {label} database {path} is missing")
    for tool in ("openroad", "klayout", "make"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    if db is None:
        raise CannotRun(f"{sys.executable} has no klayout module")
    os.makedirs(cache, exist_ok=True)
    tools = {"openroad": tool_version(["openroad", "-version"]), "klayout": tool_version(["klayout", "-v"])}
    say(f"{design} ({mode}): start {arguments.start}, result {arguments.result}, cache {cache}")
    deck, deck_key, layer_names = deck_copy(cache)

    # stream both sides alike
    say("stream both databases with the stock flow's do-gds")
    gds = {side: stream_gds(design, path, cache, tools)
           for side, path in (("start", arguments.start), ("result", arguments.result))}
    layouts = {side: load(path, design) for side, path in gds.items()}
    counts, pins = {}, {}
    for side, layout in layouts.items():
        counts[side], pins[side] = census(layout, design)
        say(f"  {side}: {len(pins[side])} pin shapes, {sum(counts[side].values())} shapes in the top cell")
    if pins["start"] != pins["result"]:
        only = sorted(pins["start"] ^ pins["result"])
        raise CannotRun(f"the two GDS hold different pin shapes ({len(pins['start'])} and {len(pins['result'])},"
                        f" {len(only)} in one alone, such as {only[:3]}), so their markers would not compare alike")
    if layouts["start"].cell(design).dbbox() != layouts["result"].cell(design).dbbox():
        raise CannotRun("the two GDS have different outlines")

    # choose the windows
    screen = None
    if arguments.screen:
        say("screen: XOR of every drawn layer and metal pin layer over the whole die")
        xor_started = time.time()
        found, screen = differences(layouts, design)
        screen["xor_seconds"] = round(time.time() - xor_started, 1)
        layout = layouts["start"]
        boxes = screen_boxes(found, layout.cell(design).bbox(), layout.dbu)
        screen["boxes"] = len(boxes)
        say(f"  {screen['xor_polygons']} polygons differ on {len(screen['layers'])} layers"
            f" ({', '.join(layer_names.get(layer, str(layer)) for layer in screen['layers']) or 'none'}),"
            f" {len(boxes)} boxes, XOR in {screen['xor_seconds']} s")
    else:
        boxes = windows(layouts["start"], design)

    # run the deck on the windows of both sides
    if boxes:
        say(f"run the flow's deck on {len(boxes)} windows of at most {WINDOW_UM:g} um")
        sides = {side: check_side(side, layouts[side], design, cache, deck, deck_key, boxes, arguments.jobs,
                                  arguments.window_minutes) for side in ("start", "result")}
        rules = sides["start"][1][0][0]
        if not rules:
            raise CannotRun("the deck declared no rule")
        for side, (_, results) in sides.items():
            for number, (declared, *_) in results.items():
                if declared != rules:
                    raise CannotRun(f"window {number} of the {side} declares other rules than window 0 of the start")
    else:
        say("no shape differs, so the deck does not run")
        sides, rules = {side: ([], {}) for side in ("start", "result")}, []
    deck_seconds = round(sum(seconds for _, results in sides.values() for *_, seconds, _ in results.values()
                             if seconds != "kept"), 1)

    # match markers by rule and place
    found = {}
    for side, (_, results) in sides.items():
        found[side] = {}
        for number, (_, markers, *_) in results.items():
            for marker in markers:
                found[side].setdefault(marker[:2], (marker, number))
    new = sorted((found["result"][key] for key in found["result"].keys() - found["start"].keys()),
                 key=lambda item: (item[0][0], item[0][2]))
    added = [item for item in new if item[0][0] not in WAIVED]
    waived = [item for item in new if item[0][0] in WAIVED]
    gone = sorted((found["start"][key] for key in found["start"].keys() - found["result"].keys()),
                  key=lambda item: (item[0][0], item[0][2]))

    # trace each change to the shapes and cells around it
    rows = []
    for change, items in (("added", added), ("waived", waived), ("gone", gone)):
        for marker, number in items:
            parts = [cut(layouts[side], design, boxes[number], sides[side][0]) for side in ("start", "result")]
            layers, names = near(layouts["start" if change == "gone" else "result"], design, marker, *parts)
            rows.append((change, marker[0], place(marker), number,
                         ",".join(layer_names.get(layer, str(layer)) for layer in layers) or "-",
                         ",".join(names) or "-"))
    changed = [number for number in range(len(boxes)) if sides["start"][1][number][3] != sides["result"][1][number][3]]

    # write the tables
    os.makedirs(partial)
    with open(os.path.join(partial, "markers.tsv"), "w") as stream:
        stream.write("change\trule\tx1_um\ty1_um\tx2_um\ty2_um\twindow\tlayers_changed_within_0.5um\tinstances\n")
        for row in rows:
            stream.write("\t".join(map(str, row)) + "\n")
    with open(os.path.join(partial, "windows.tsv"), "w") as stream:
        stream.write("window\tx1_um\ty1_um\tx2_um\ty2_um\tchanged\tstart_markers\tresult_markers\tstart_s\tresult_s\n")
        for number, box in enumerate(boxes):
            first, second = sides["start"][1][number], sides["result"][1][number]
            stream.write(f"{number}\t{box.left:.4f}\t{box.bottom:.4f}\t{box.right:.4f}\t{box.top:.4f}\t"
                         f"{'yes' if number in changed else 'no'}\t{len(first[1])}\t{len(second[1])}\t"
                         f"{first[2]}\t{second[2]}\n")
    by_rule = {}
    for label in ("start", "result"):
        for rule, _ in found[label]:
            by_rule.setdefault(rule, {"start": 0, "result": 0, "added": 0, "waived": 0, "gone": 0})[label] += 1
    for change, items in (("added", added), ("waived", waived), ("gone", gone)):
        for marker, _ in items:
            by_rule[marker[0]][change] += 1
    waivers = {rule: {"reason": WAIVED[rule], "added": sum(1 for marker, _ in waived if marker[0] == rule)}
               for rule in sorted(WAIVED)}
    summary = {"design": design, "mode": mode, "start": os.path.abspath(arguments.start),
               "result": os.path.abspath(arguments.result), "start_gds": gds["start"], "result_gds": gds["result"],
               "pin_shapes": len(pins["start"]), "top_shapes": counts, "windows": len(boxes),
               "windows_changed": len(changed), "rules": len(rules),
               "markers": {"start": len(found["start"]), "result": len(found["result"]), "added": len(added),
                           "gone": len(gone)},
               "waived": waivers, "by_rule": by_rule, "tools": tools, "deck_seconds": deck_seconds,
               "seconds": round(time.time() - started)}
    if screen:
        summary["screen"] = screen
    with open(os.path.join(partial, "summary.json"), "w") as stream:
        json.dump(summary, stream, indent=1, sort_keys=True)
    publish(partial, out)

    say(f"{len(rules)} rules on {len(boxes)} windows, {len(changed)} of them changed in the result, deck"
        f" {deck_seconds} s; markers: start {len(found['start'])}, result {len(found['result'])}, added {len(added)},"
        f" waived {len(waived)}, gone {len(gone)}")
    for rule in sorted(by_rule):
        figures = by_rule[rule]
        if figures["added"] or figures["waived"] or figures["gone"]:
            say(f"  {rule}: start {figures['start']}, result {figures['result']}, added {figures['added']},"
                f" waived {figures['waived']}, gone {figures['gone']}")
    for row in rows:
        say("  " + "  ".join(map(str, row)).replace("\t", "  "))
    for rule, waiver in waivers.items():
        if waiver["added"]:
            say(f"  {waiver['added']} {rule} markers are waived: {waiver['reason']}")
    say(f"tables in {out} ({time.time() - started:.0f} s)")
    if added:
        say(f"FAIL: the result adds {len(added)} markers")
        return 1
    say(f"PASS: the result adds no marker that fails ({len(waived)} waived)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
