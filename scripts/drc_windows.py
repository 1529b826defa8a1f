import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import resource
import signal
import subprocess
import sys
import threading
import time

import klayout.db as db
import klayout.rdb as rdb

KIT_DECK = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks", "sg13g2_maximal.drc")
TILING_DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_extra.drc")


def windows(box, size):
    """Core boxes of a grid of about size x size microns over box."""
    columns = max(1, math.ceil(box.width() / size - 1e-9))
    rows = max(1, math.ceil(box.height() / size - 1e-9))
    width = box.width() / columns
    height = box.height() / rows
    grid = {}
    for row in range(rows):
        for column in range(columns):
            grid[(row, column)] = db.DBox(box.left + column * width, box.bottom + row * height,
                                          box.left + (column + 1) * width, box.bottom + (row + 1) * height)
    return grid, columns, rows, width, height


def flat_shapes(layout, cell_index, counts):
    if cell_index not in counts:
        cell = layout.cell(cell_index)
        total = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        for instance in cell.each_inst():
            total += instance.size() * flat_shapes(layout, instance.cell_index, counts)
        counts[cell_index] = total
    return counts[cell_index]


def cut(layout, top, grid, border, folder):
    names = {}
    sizes = {}
    counts = {}
    for (row, column), core in grid.items():
        name = f"{top.name}_r{row}c{column}"
        clipped = layout.clip(top.cell_index(), core.enlarged(border, border).to_itype(layout.dbu))
        layout.rename_cell(clipped, name)
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        layout.write(os.path.join(folder, f"{name}.gds"), options)
        names[(row, column)] = name
        sizes[name] = flat_shapes(layout, clipped, counts)
    return names, sizes


def run_window(name, folder, arguments, deadline, processes):
    gds = os.path.join(folder, f"{name}.gds")
    command = ["klayout", "-b", "-r", arguments.deck,
               "-rd", f"input={gds}", "-rd", f"topcell={name}",
               "-rd", f"report={os.path.join(folder, name + '.lyrdb')}",
               "-rd", f"log={os.path.join(folder, name + '.deck.log')}",
               "-rd", f"threads={arguments.threads}", "-rd", "run_mode=deep",
               "-rd", f"tile_size={arguments.tile}", "-rd", f"tile_border={arguments.tile_border}",
               "-rd", f"kit_deck={arguments.kit_deck}"]
    start = time.time()
    with open(os.path.join(folder, f"{name}.log"), "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        processes[name] = process
        _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    result = {"name": name, "code": process.returncode, "wall": time.time() - start,
              "cpu": usage.ru_utime + usage.ru_stime, "memory": usage.ru_maxrss / 1024.0,
              "late": time.time() > deadline}
    if result["code"] == 0 and not result["late"]:
        result["window_hash"] = arguments.window_hash
        with open(os.path.join(folder, f"{name}.done.json"), "w") as done:
            json.dump(result, done)
    return result


def finished_window(name, folder, window_hash):
    """The result of an earlier run of the same window, if it ended well."""
    path = os.path.join(folder, f"{name}.done.json")
    if not os.path.exists(path) or not os.path.exists(os.path.join(folder, f"{name}.lyrdb")):
        return None
    result = json.load(open(path))
    return result if result.get("window_hash") == window_hash else None


def resident(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1]) / 1024.0
    except OSError:
        pass
    return 0.0


def watch_memory(processes, peak, stop):
    while not stop.wait(10.0):
        total = sum(resident(process.pid) for process in list(processes.values()) if process.returncode is None)
        peak[0] = max(peak[0], total)


def stop_all(processes):
    # KLayout ignores SIGTERM while it runs a rule, so SIGKILL follows
    for sent in (signal.SIGTERM, signal.SIGKILL):
        for process in list(processes.values()):
            if process.returncode is None:
                try:
                    os.killpg(process.pid, sent)
                except ProcessLookupError:
                    pass
        time.sleep(10)


def check_log(result, folder, rules, tiled):
    """Reasons why a window run can't be trusted, empty when it ran every rule."""
    problems = []
    if result["late"]:
        problems.append("stopped at the time bound")
    if result["code"] != 0:
        problems.append(f"exit code {result['code']}")
    if not os.path.isfile(os.path.join(folder, result["name"] + ".lyrdb")):
        problems.append("no report")
    text = open(os.path.join(folder, result["name"] + ".log"), errors="replace").read()
    if "ruleSet completed in" not in text:
        problems.append("deck did not reach its end")
    ran = set(re.findall(r"^Rule (\S+): \d+ error", text, re.M))
    missing = sorted(rules - ran)
    if missing:
        problems.append(f"{len(missing)} rules did not run, first {' '.join(missing[:8])}")
    if tiled:
        modes = re.findall(r"^tiling: .*tiled=(\w+) deep=(\w+)", text, re.M)
        if not modes or any(mode != ("true", "false") for mode in modes) or "tiling: deck finished" not in text:
            problems.append("tiling was not in effect for the whole deck")
    return problems


def placements(report, cell_id, top_id, cache):
    """Every transformation from a report cell into the window's top cell."""
    if cell_id == top_id:
        return [db.DCplxTrans()]
    if cell_id not in cache:
        cell = report.cell_by_id(cell_id)
        found = []
        for reference in cell.each_reference():
            found += [parent * reference.trans for parent in placements(report, reference.parent_cell_id, top_id, cache)]
        if not found:
            raise ValueError(f"report cell {cell.name()} is not placed in the window")
        cache[cell_id] = found
    return cache[cell_id]


def shape_of(value):
    for test, getter in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_box", "box"),
                         ("is_edge", "edge"), ("is_path", "path"), ("is_text", "text")):
        if getattr(value, test)():
            return getattr(value, getter)()
    return None


def merge(results, folder, grid, columns, rows, core_width, core_height, origin, top_name, merged_path):
    merged = rdb.ReportDatabase("extra rules")
    merged.top_cell_name = top_name
    merged_top = merged.create_cell(top_name)
    categories = {}
    kept = {}
    for result in results:
        row_column = result["window"]
        report = rdb.ReportDatabase("")
        report.load(os.path.join(folder, result["name"] + ".lyrdb"))
        top_cell = report.cell_by_qname(result["name"])
        cache = {}
        kept[result["name"]] = [0, 0]
        for item in report.each_item():
            category = report.category_by_id(item.category_id())
            shapes = [shape for shape in (shape_of(value) for value in item.each_value()) if shape is not None]
            if not shapes:
                raise ValueError(f"marker of {category.name()} in {result['name']} has no geometry")
            for trans in placements(report, item.cell_id(), top_cell.rdb_id() if top_cell else None, cache):
                placed = [trans * shape for shape in shapes]
                box = db.DBox()
                for shape in placed:
                    box += shape.bbox()
                centre = box.center()
                column = min(columns - 1, max(0, int((centre.x - origin.x) // core_width)))
                row = min(rows - 1, max(0, int((centre.y - origin.y) // core_height)))
                if (row, column) != row_column:
                    kept[result["name"]][1] += 1
                    continue
                kept[result["name"]][0] += 1
                if category.name() not in categories:
                    categories[category.name()] = merged.create_category(category.name())
                    categories[category.name()].description = category.description
                marker = merged.create_item(merged_top.rdb_id(), categories[category.name()].rdb_id())
                for shape in placed:
                    marker.add_value(shape)
    merged.save(merged_path)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--window", type=float, default=400.0, help="core size of a window in microns")
    parser.add_argument("--border", type=float, default=60.0, help="border around each core in microns")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2, help="threads of each window run")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size inside a window in microns")
    parser.add_argument("--tile-border", type=float, default=30.0)
    parser.add_argument("--timeout", type=float, default=14400.0, help="wall time bound of the whole run in seconds")
    parser.add_argument("--max-shapes", type=float, default=50.0,
                        help="millions of flat shapes that the running windows may hold together")
    parser.add_argument("--deck", default=TILING_DECK)
    parser.add_argument("--kit-deck", default=KIT_DECK)
    arguments = parser.parse_args()

    start = time.time()
    deadline = start + arguments.timeout
    folder = os.path.abspath(os.path.join(arguments.run_dir, "windows"))
    os.makedirs(folder, exist_ok=True)
    merged_path = os.path.join(arguments.run_dir, "extra.lyrdb")
    if os.path.exists(merged_path):
        os.remove(merged_path)

    # the rules that every window must report
    rules = set(re.findall(r'output\("([^"]+)"', open(arguments.kit_deck).read()))
    if not rules:
        sys.exit(f"no rules found in {arguments.kit_deck}")

    # A window that an earlier run of the same GDS and settings finished is taken from it.
    digest = hashlib.sha256()
    with open(arguments.gds, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    digest.update(" ".join(str(value) for value in (arguments.window, arguments.border, arguments.tile,
                                                   arguments.tile_border, arguments.deck, arguments.kit_deck)).encode())
    arguments.window_hash = digest.hexdigest()

    # windows
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    box = top.dbbox()
    grid, columns, rows, core_width, core_height = windows(box, arguments.window)

    # A tile seam inside a window gives false markers (pSD.d touch points were seen on one), so each
    # window must fit one tile together with the tile border.
    if arguments.deck == TILING_DECK and \
            max(core_width, core_height) + 2 * (arguments.border + arguments.tile_border) >= arguments.tile:
        sys.exit(f"tiles of {arguments.tile} um would split a window of {core_width:.2f} x {core_height:.2f} um")
    names, sizes = cut(layout, top, grid, arguments.border, folder)
    layout._destroy()
    print(f"{arguments.gds}: {box.width():.2f} x {box.height():.2f} um, {columns} x {rows} windows of "
          f"{core_width:.2f} x {core_height:.2f} um with a {arguments.border} um border, {len(rules)} rules", flush=True)
    print(f"{arguments.jobs} windows at a time, {arguments.threads} threads each, tiles of {arguments.tile} um "
          f"with a {arguments.tile_border} um border, bound {arguments.timeout:.0f} s", flush=True)

    # Parallel runs, largest first, all stopped at the bound. A window waits while the running ones
    # hold too many flat shapes, because a window run needs about 1.2 GB plus 0.3 GB per million
    # shapes and the six largest windows of the block together would need about 25 GB.
    processes = {}
    timer = threading.Timer(max(0.0, deadline - time.time()), stop_all, [processes])
    timer.daemon = True
    timer.start()
    peak = [0.0]
    stop = threading.Event()
    threading.Thread(target=watch_memory, args=(processes, peak, stop), daemon=True).start()
    results = []
    pending = sorted(names.items(), key=lambda entry: -sizes[entry[1]])
    for entry in list(pending):
        earlier = finished_window(entry[1], folder, arguments.window_hash)
        if earlier:
            earlier["window"] = entry[0]
            results.append(earlier)
            pending.remove(entry)
            print(f"{entry[1]:28s} {sizes[entry[1]]:10d} shapes  taken from the earlier run  "
                  f"wall {earlier['wall']:7.0f} s  cpu {earlier['cpu']:7.0f} s", flush=True)
    running = {}
    failed_to_start = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        while pending or running:
            if pending and time.time() > deadline:
                for _, name in pending:
                    print(f"{name}: not started, the time bound was reached")
                pending = []
                failed_to_start = True
                if not running:
                    break
            load = sum(sizes[name] for _, name in running.values())
            for entry in list(pending):
                if len(running) >= arguments.jobs:
                    break
                if running and load + sizes[entry[1]] > arguments.max_shapes * 1e6:
                    continue
                running[pool.submit(run_window, entry[1], folder, arguments, deadline, processes)] = entry
                load += sizes[entry[1]]
                pending.remove(entry)
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                result = future.result()
                result["window"] = running.pop(future)[0]
                results.append(result)
                print(f"{result['name']:28s} {sizes[result['name']]:10d} shapes  exit {result['code']:3d}  "
                      f"wall {result['wall']:7.0f} s  cpu {result['cpu']:7.0f} s  peak {result['memory']:7.0f} MB",
                      flush=True)
    timer.cancel()
    stop.set()
    children = resource.getrusage(resource.RUSAGE_CHILDREN)
    results.sort(key=lambda result: result["window"])

    failed = failed_to_start
    tiled = os.path.abspath(arguments.deck) == os.path.abspath(TILING_DECK)
    for result in results:
        problems = check_log(result, folder, rules, tiled)
        if problems:
            failed = True
            print(f"{result['name']}: " + "; ".join(problems))
    if failed:
        sys.exit("extra rules run incomplete, no merged report written")

    kept = merge(results, folder, grid, columns, rows, core_width, core_height, box.p1, arguments.top, merged_path)
    for name, (inside, outside) in kept.items():
        print(f"{name:28s} markers kept {inside:6d}, in other windows' cores {outside:6d}")
    print(f"every window ran all {len(rules)} rules"
          + (" in tiling mode" if tiled else ""))
    print(f"wall {time.time() - start:.0f} s, processor {children.ru_utime + children.ru_stime:.0f} s, "
          f"largest window peak {max(result['memory'] for result in results):.0f} MB, "
          f"peak of the running windows together {peak[0]:.0f} MB")
    print(f"merged report {merged_path}")


if __name__ == "__main__":
    main()
