#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys
import threading
import time

import klayout.db as db
import klayout.rdb as rdb

# drawn routing layers of ASAP7, GDS layer to name, all on datatype 0
WIRING = {
    19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
    21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9",
}
ORDER = list(WIRING.values())

# the kit's deck asks for eight threads. Each run gets a copy that asks for
# one, and --jobs bounds how many runs go at once
DECK_THREADS = re.compile(r"^threads\(\d+\)(?=\s*$)", re.M)

# the longest reach of a rule in the kit's deck is 1 um (M8 and M9 spacing).
# Markers within that distance of a clip's edge can come from the cut itself,
# so only those inside the window are compared
HALO = 2.5

CLIP_NAME = re.compile(r"^window(\d+)\.gds$")


class Failure(Exception):
    pass


def layer_name(layer, datatype):
    if datatype == 0 and layer in WIRING:
        return WIRING[layer]
    return f"{layer}/{datatype}"


def is_wiring(key):
    return key[1] == 0 and key[0] in WIRING


def read_layout(path, top):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"can't read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Failure(f"{path} has the top cells {tops}, not {top} alone")
    return layout


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat_region(layout, index, box=None):
    top = layout.top_cell()
    if box is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def changed_shapes(base, changed, jobs):
    base_layers = layer_keys(base)
    changed_layers = layer_keys(changed)
    regions = {}

    # xor of every layer that both hold, in tiles
    shared = sorted(set(base_layers) & set(changed_layers))
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(20.0, 20.0)
    processor.threads = jobs
    for number, key in enumerate(shared):
        regions[key] = db.Region()
        processor.input(f"a{number}", base.top_cell().begin_shapes_rec(base_layers[key]))
        processor.input(f"b{number}", changed.top_cell().begin_shapes_rec(changed_layers[key]))
        processor.output(f"x{number}", regions[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("layer xor")

    # a layer that only one of them holds differs by all of its shapes
    for key in set(base_layers) - set(changed_layers):
        regions[key] = flat_region(base, base_layers[key])
    for key in set(changed_layers) - set(base_layers):
        regions[key] = flat_region(changed, changed_layers[key])

    differences = {}
    for key, region in regions.items():
        region.merge()
        if not region.is_empty():
            differences[key] = region
    return differences


def changed_texts(base, changed):
    def texts(layout):
        found = collections.Counter()
        for key, index in layer_keys(layout).items():
            iterator = layout.top_cell().begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            for text in db.Texts(iterator).each():
                found[(key, text.string, text.x, text.y)] += 1
        return found

    before = texts(base)
    after = texts(changed)
    differences = collections.Counter()
    for item in (before - after) + (after - before):
        differences[item[0]] += 1
    return differences


def signoff_windows(folder, top):
    if not os.path.isdir(folder):
        raise Failure(f"{folder} is missing")
    clips = {}
    for name in sorted(os.listdir(folder)):
        match = CLIP_NAME.match(name)
        if match:
            clips[int(match.group(1))] = os.path.join(folder, name)
    if not clips:
        raise Failure(f"{folder} holds no windowN.gds clip")

    windows = {}
    for number, path in sorted(clips.items()):
        stem = os.path.join(folder, f"window{number}")

        # a clip counts as drawn only if the deck was started on it and left a report
        try:
            with open(stem + ".log.cmd") as file:
                command = file.read()
        except OSError:
            raise Failure(f"{stem}.log.cmd is missing, so it is unknown whether window{number}.gds was run")
        if f"window{number}.gds" not in command:
            raise Failure(f"{stem}.log.cmd does not name window{number}.gds")
        if not os.path.isfile(stem + ".log"):
            raise Failure(f"{stem}.log is missing")
        report = rdb.ReportDatabase("")
        try:
            report.load(stem + ".lyrdb")
        except RuntimeError as error:
            raise Failure(f"can't read {stem}.lyrdb: {error}")

        # the routing shapes that the clip keeps interact with its box, so the
        # least right edge and the greatest left edge give a box inside it
        layout = read_layout(path, top)
        left = bottom = -float("inf")
        right = upper = float("inf")
        count = 0
        for key, index in layer_keys(layout).items():
            if not is_wiring(key) or key[0] == 19:
                continue
            for shape in layout.top_cell().begin_shapes_rec(index).each():
                if shape.shape().is_text():
                    continue
                box = shape.shape().dbbox().transformed(shape.dtrans())
                right = min(right, box.right)
                upper = min(upper, box.top)
                left = max(left, box.left)
                bottom = max(bottom, box.bottom)
                count += 1
        if count < 100 or right >= left or upper >= bottom:
            raise Failure(f"{path} holds too few routing shapes to place it on the grid")
        windows[number] = db.DBox(right, upper, left, bottom)
    return windows


def fit_axis(spans, size, axis, max_count):
    typical = statistics.median(high - low for low, high in spans)
    fits = []
    for count in range(2, max_count + 1):
        pitch = size / count
        if not pitch <= typical <= 2 * pitch:
            continue

        # how far each clip reaches past the inner edges of its window, which
        # is one margin for every clip on the right grid
        reaches = []
        for low, high in spans:
            slot = min(count - 1, max(0, int((low + high) / 2 // pitch)))
            if slot > 0:
                reaches.append(slot * pitch - low)
            if slot < count - 1:
                reaches.append(high - (slot + 1) * pitch)
        if reaches:
            fits.append((max(reaches) - min(reaches), count, statistics.median(reaches)))
    fits.sort()
    limit = 0.1 * size / fits[0][1] if fits else 0
    good = [fit for fit in fits if fit[0] <= limit and fit[2] >= 0]
    if len(good) != 1:
        best = ", ".join(f"{count} windows spread {spread:.3f} um" for spread, count, _ in fits[:3])
        raise Failure(f"{len(good)} grids along {axis} fit the sign-off's clips, not one ({best})")
    spread, count, halo = good[0]
    return count, halo, spread


def window_grid(die, clips, forced):
    columns, halo_x, spread_x = fit_axis([(box.left, box.right) for box in clips.values()],
                                         die.width(), "x", 400)
    rows, halo_y, spread_y = fit_axis([(box.bottom, box.top) for box in clips.values()],
                                      die.height(), "y", 400)
    if forced and forced != (columns, rows):
        raise Failure(f"the sign-off's clips fit a grid of {columns} x {rows} windows, not "
                      f"{forced[0]} x {forced[1]}")
    return columns, rows, (halo_x + halo_y) / 2, max(spread_x, spread_y)


class Grid:
    def __init__(self, die, columns, rows):
        self.die = die
        self.columns = columns
        self.rows = rows
        self.width = die.width() / columns
        self.height = die.height() / rows

    def box(self, column, row):
        return db.DBox(self.die.left + column * self.width, self.die.bottom + row * self.height,
                       self.die.left + (column + 1) * self.width, self.die.bottom + (row + 1) * self.height)

    def slot(self, box):
        column = int((box.center().x - self.die.left) // self.width)
        row = int((box.center().y - self.die.bottom) // self.height)
        return min(self.columns - 1, max(0, column)), min(self.rows - 1, max(0, row))

    def span(self, box):
        first = max(0, int((box.left - self.die.left) // self.width))
        last = min(self.columns - 1, int((box.right - self.die.left) // self.width))
        low = max(0, int((box.bottom - self.die.bottom) // self.height))
        high = min(self.rows - 1, int((box.top - self.die.bottom) // self.height))
        return [(column, row) for column in range(first, last + 1) for row in range(low, high + 1)]


def touched_windows(grid, differences, dbu):
    windows = collections.defaultdict(collections.Counter)
    for key, region in differences.items():
        candidates = set()
        for polygon in region.each():
            candidates.update(grid.span(polygon.bbox().to_dtype(dbu)))
        for slot in candidates:
            window = db.Region(grid.box(*slot).to_itype(dbu))
            count = region.interacting(window).count()
            if count:
                windows[slot][layer_name(*key)] += count
    return windows


def signoff_holds_change(clip_path, top, box, base, changed, keys):
    clip = read_layout(clip_path, top)
    clip_layers = layer_keys(clip)
    box_int = box.to_itype(changed.dbu)
    like_changed = like_base = True
    for key in keys:
        clip_region = flat_region(clip, clip_layers[key], box_int) if key in clip_layers else db.Region()
        changed_region = flat_region(changed, layer_keys(changed)[key], box_int) \
            if key in layer_keys(changed) else db.Region()
        base_region = flat_region(base, layer_keys(base)[key], box_int) if key in layer_keys(base) else db.Region()
        if not (clip_region ^ changed_region).is_empty():
            like_changed = False
        if not (clip_region ^ base_region).is_empty():
            like_base = False
    return like_changed, like_base


def write_clip(layout, box, path, top):
    clipped = layout.clip(layout.top_cell().cell_index(), box)
    target = db.Layout()
    target.dbu = layout.dbu
    cell = target.create_cell(top)
    cell.copy_tree(layout.cell(clipped))
    layout.prune_cell(clipped, -1)

    # the deck reports a marker of a hierarchical layout in the cell's own
    # coordinates, with one of its placements, so the clip is flattened
    target.flatten(cell.cell_index(), -1, True)
    try:
        target.write(path)
    except RuntimeError as error:
        raise Failure(f"can't write {path}: {error}")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"{path} was not written")
    return target


def plant_fault(clip, window, path):
    # a 40 nm wide M2 bar 10 nm from the middle of an existing M2 wire, where
    # no other M2 shape lies within 40 nm of the bar
    dbu = clip.dbu
    index = layer_keys(clip).get((20, 0))
    if index is None:
        raise Failure("the clip has no M2 to plant a fault next to")
    metal = db.Region(clip.top_cell().begin_shapes_rec(index))
    metal.merge()
    inner = window.enlarged(-0.5, -0.5)
    gap, width, length, clear = 0.010, 0.040, 0.300, 0.040
    for polygon in metal.each():
        wire = polygon.bbox().to_dtype(dbu)
        if not polygon.is_box() or wire.width() < 1.0 or wire.height() > 0.1 or not inner.contains(wire.center()):
            continue
        middle = round(wire.center().x, 3)
        for bottom in (round(wire.top + gap, 3), round(wire.bottom - gap - width, 3)):
            bar = db.DBox(middle - length / 2, bottom, middle + length / 2, bottom + width)
            near = metal.interacting(db.Region(bar.enlarged(clear, clear).to_itype(dbu)))
            if near.count() == 1 and near.interacting(db.Region(polygon)).count() == 1 \
                    and metal.interacting(db.Region(bar.to_itype(dbu))).is_empty():
                clip.top_cell().shapes(index).insert(bar)
                clip.write(path)
                return bar
    raise Failure(f"no place for a planted M2 fault in the window {window}")


def deck_copy(deck, folder, threads):
    try:
        with open(deck, newline="") as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"can't read the deck {deck}: {error.strerror}")
    text, count = DECK_THREADS.subn(f"threads({threads})", text)
    if count != 1:
        raise Failure(f"{deck} has {count} threads() lines, not one")
    path = os.path.join(folder, os.path.basename(deck))
    with open(path, "w", newline="") as file:
        file.write(text)
    return path


class DeckRuns:
    def __init__(self, deck):
        self.deck = os.path.abspath(deck)
        self.lock = threading.Lock()
        self.stopped = False
        self.processes = []

    def run(self, clip, report, log):
        start = time.time()
        if os.path.exists(report):
            os.remove(report)
        with open(log, "w") as output:
            with self.lock:
                if self.stopped:
                    raise Failure("stopped")
                process = subprocess.Popen(["klayout", "-b", "-r", self.deck,
                                            "-rd", f"in_gds={os.path.abspath(clip)}",
                                            "-rd", f"report_file={os.path.abspath(report)}"],
                                           stdout=output, stderr=subprocess.STDOUT, cwd=os.path.dirname(clip))
                self.processes.append(process)
            status = process.wait()
        seconds = time.time() - start
        if status != 0:
            raise Failure(f"the deck exited with {status} on {clip} (see {log})")
        if not os.path.isfile(report):
            raise Failure(f"the deck wrote no report for {clip} (see {log})")
        return seconds

    def stop(self):
        with self.lock:
            self.stopped = True
            for process in self.processes:
                if process.poll() is None:
                    process.kill()


def read_markers(path, top):
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except RuntimeError as error:
        raise Failure(f"can't read {path}: {error}")
    if report.top_cell_name != top:
        raise Failure(f"{path} is a report on {report.top_cell_name!r}, not {top}")
    if not list(report.each_category()):
        raise Failure(f"{path} holds no rule")

    markers = []
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        if report.cell_by_id(item.cell_id()).name() != top:
            raise Failure(f"{path}: a marker of {rule} lies in the cell {report.cell_by_id(item.cell_id()).name()}")
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_path():
                box += value.path().bbox()
        if box.empty():
            raise Failure(f"{path}: a marker of {rule} has no shape")
        markers.append((rule, box))
    return markers


def new_markers(base, changed, tolerance):
    pool = collections.defaultdict(list)
    for rule, box in base:
        pool[rule].append(box)
    found = []
    for rule, box in changed:
        candidates = pool[rule]
        for number, other in enumerate(candidates):
            if max(abs(box.left - other.left), abs(box.right - other.right),
                   abs(box.bottom - other.bottom), abs(box.top - other.top)) <= tolerance:
                del candidates[number]
                break
        else:
            found.append((rule, box))
    return found


def inside(markers, window):
    return [(rule, box) for rule, box in markers if box.touches(window)]


def plural(number, one, many):
    return f"{number} {one if number == 1 else many}"


def format_box(box):
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


def format_layers(counts):
    return ", ".join(f"{name} {counts[name]}" for name in sorted(counts, key=lambda name: (
        ORDER.index(name) if name in ORDER else len(ORDER), name)))


def main():
    parser = argparse.ArgumentParser(
        description="Runs the kit's DRC deck on the windows that a metal-only change touches "
                    "and that the sign-off's DRC did not draw, and compares the markers with the base layout's.")
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("changed", help="GDS of the metal-only change")
    parser.add_argument("signoff", help="the sign-off's drc folder of the changed layout")
    parser.add_argument("top", help="top cell")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--all-windows", action="store_true",
                        help="run the deck on every window with a changed shape, drawn or not")
    parser.add_argument("--plant", action="store_true",
                        help="add an M2 spacing fault to the first changed clip before the deck runs")
    parser.add_argument("--halo", type=float, default=HALO, help="margin of each clip around its window in um")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="largest shift in um of a marker's box that still matches a base marker")
    parser.add_argument("--jobs", type=int, default=4, help="deck runs at once, and threads of the xor")
    parser.add_argument("--grid", help="expected grid of the sign-off's windows, such as 17x12")
    parser.add_argument("--deck", default=os.path.join(
        os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"), "drc", "asap7.lydrc"))
    arguments = parser.parse_args()

    forced = None
    if arguments.grid:
        match = re.fullmatch(r"(\d+)x(\d+)", arguments.grid)
        if not match:
            raise Failure(f"can't read the grid {arguments.grid!r}")
        forced = (int(match.group(1)), int(match.group(2)))
    jobs = max(1, arguments.jobs)

    # inputs
    for path in (arguments.base, arguments.changed, arguments.deck):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    base = read_layout(arguments.base, arguments.top)
    changed = read_layout(arguments.changed, arguments.top)
    if base.dbu != changed.dbu:
        raise Failure(f"the layouts' units differ ({base.dbu} and {changed.dbu} um)")
    die = base.top_cell().dbbox()
    if changed.top_cell().dbbox() != die:
        raise Failure(f"the outlines differ ({die} and {changed.top_cell().dbbox()})")

    # sign-off's windows
    clips = signoff_windows(arguments.signoff, arguments.top)
    columns, rows, halo, spread = window_grid(die, clips, forced)
    grid = Grid(die, columns, rows)
    drawn = {}
    for number, box in clips.items():
        slot = grid.slot(box)
        if slot in drawn:
            raise Failure(f"window{drawn[slot]}.gds and window{number}.gds both lie on window {slot}")
        drawn[slot] = number
    print(f"grid: {columns} x {rows} windows of {grid.width:.3f} x {grid.height:.3f} um on the die {die}, "
          f"{len(drawn)} drawn by the sign-off, its clips reaching {halo:.2f} um past the window "
          f"(spread {spread:.3f} um)")

    # changed shapes
    start = time.time()
    differences = changed_shapes(base, changed, jobs)
    texts = changed_texts(base, changed)
    print(f"xor: {len(differences)} layers differ, {sum(texts.values())} labels differ, "
          f"{time.time() - start:.0f} s")
    for key, region in sorted(differences.items()):
        print(f"changed: {layer_name(*key)} {region.count()} shapes in {format_box(region.bbox().to_dtype(base.dbu))}")
    base_layers = sorted(layer_name(*key) for key in differences if not is_wiring(key))
    label_layers = sorted(layer_name(*key) for key in texts)
    for name in base_layers:
        print(f"base layer changed: {name}")
    for key, count in sorted(texts.items()):
        print(f"labels changed: {layer_name(*key)} {count}")
    if not differences and not texts:
        raise Failure(f"{arguments.changed} and {arguments.base} hold the same shapes")
    windows = touched_windows(grid, differences, base.dbu)

    # the sign-off's clip of a changed window must hold the changed wiring
    for slot in sorted(windows):
        if slot in drawn:
            keys = [key for key in differences if is_wiring(key) and layer_name(*key) in windows[slot]]
            like_changed, like_base = signoff_holds_change(
                os.path.join(arguments.signoff, f"window{drawn[slot]}.gds"), arguments.top,
                grid.box(*slot), base, changed, keys)
            if not like_changed:
                state = "the base layout's" if like_base else "neither layout's"
                message = f"window{drawn[slot]}.gds of {arguments.signoff} holds {state} shapes " \
                          f"in window {slot}, so the folder is not of {arguments.changed}"
                if not arguments.all_windows:
                    raise Failure(message)

                # every changed window is run here, so the folder gives only the grid
                print(f"note: {message}")

    # a change of the base layers or labels fails without a deck run
    os.makedirs(arguments.out, exist_ok=True)
    frozen = bool(base_layers or label_layers)
    to_run = [] if frozen else [slot for slot in sorted(windows) if arguments.all_windows or slot not in drawn]

    # clips of both layouts
    deck = deck_copy(arguments.deck, arguments.out, 1) if to_run else None
    runs = []
    planted = None
    for slot in to_run:
        folder = os.path.join(arguments.out, f"window_{slot[0]}_{slot[1]}")
        os.makedirs(folder, exist_ok=True)
        box = grid.box(*slot).enlarged(arguments.halo, arguments.halo)
        for name, layout in (("base", base), ("changed", changed)):
            clip = write_clip(layout, box.to_itype(layout.dbu), os.path.join(folder, f"{name}.gds"), arguments.top)
            if name == "changed" and arguments.plant and planted is None:
                planted = (slot, plant_fault(clip, grid.box(*slot), os.path.join(folder, "changed.gds")))
                print(f"planted: M2 {format_box(planted[1])} in window {slot}")
            runs.append((slot, name, os.path.join(folder, f"{name}.gds"),
                         os.path.join(folder, f"{name}.lyrdb"), os.path.join(folder, f"{name}.log")))
    if arguments.plant and planted is None:
        raise Failure("no window runs, so there is nowhere to plant the fault")

    # deck runs, all stopped at the first that fails
    seconds = {}
    if runs:
        decks = DeckRuns(deck)
        pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
        futures = {pool.submit(decks.run, clip, report, log): (slot, name)
                   for slot, name, clip, report, log in runs}
        try:
            for future in concurrent.futures.as_completed(futures):
                seconds[futures[future]] = future.result()
        except BaseException:
            decks.stop()
            pool.shutdown(wait=False, cancel_futures=True)
            raise
        pool.shutdown()
    for slot, name, _, _, _ in runs:
        print(f"deck: window {slot} {name} clip {seconds[(slot, name)]:.0f} s")

    # markers
    table = []
    failed = []
    for slot in sorted(windows):
        window = grid.box(*slot)
        sign = f"drawn (window{drawn[slot]})" if slot in drawn else "not drawn"
        row = [f"({slot[0]}, {slot[1]})", format_box(window), sign, format_layers(windows[slot])]
        if slot not in to_run:
            table.append(row + ["-", "not run, base layers or labels changed" if frozen else "drawn, not run"])
            continue
        folder = os.path.join(arguments.out, f"window_{slot[0]}_{slot[1]}")
        before = read_markers(os.path.join(folder, "base.lyrdb"), arguments.top)
        after = read_markers(os.path.join(folder, "changed.lyrdb"), arguments.top)
        added = inside(new_markers(before, after, arguments.tolerance), window)
        removed = inside(new_markers(after, before, arguments.tolerance), window)
        with open(os.path.join(folder, "new_markers.txt"), "w") as file:
            for rule, box in added:
                file.write(f"{rule}\t{format_box(box)}\n")
        for rule, box in added:
            print(f"new marker: window {slot} {rule} {format_box(box)}")
            if planted and planted[0] == slot and box.touches(planted[1]):
                print(f"planted fault found: {rule} {format_box(box)}")
        verdict = f"FAIL, {len(added)} new" if added else "pass"
        if removed:
            verdict += f", {len(removed)} gone"
        table.append(row + [f"{len(inside(before, window))}/{len(inside(after, window))}", verdict])
        if added:
            rules = collections.Counter(rule for rule, _ in added)
            failed.append(f"({slot[0]}, {slot[1]}) " + " ".join(f"{rule} x{count}" for rule, count in sorted(rules.items())))

    heading = ["window", "box (um)", "sign-off", "changed shapes", "markers base/changed", "verdict"]
    widths = [max(len(str(line[column])) for line in table + [heading]) for column in range(len(heading))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in [heading] + table]
    print("\n".join(lines))
    with open(os.path.join(arguments.out, "windows.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")

    # verdict
    left_out = [slot for slot in windows if slot not in drawn]
    summary = f"{plural(len(windows), 'window holds', 'windows hold')} changed shapes, " \
              f"{len(windows) - len(left_out)} drawn by the sign-off, {len(to_run)} run here"
    problems = []
    if base_layers:
        problems.append("base layers changed: " + " ".join(base_layers))
    if label_layers:
        problems.append("labels changed on " + " ".join(label_layers))
    if failed:
        problems.append("new markers in " + "; ".join(failed))
    if problems:
        print(f"FAIL drc_windows: {'; '.join(problems)} ({summary})")
        return 1
    print(f"PASS drc_windows: {summary}, no new marker")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL drc_windows: {failure}")
        sys.exit(2)
