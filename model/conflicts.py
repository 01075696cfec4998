"""Read passes of the line cache's tagged windows, and a cycle estimate of a frame."""

import argparse
from collections import deque
from dataclasses import replace

import gdc_model
import views

EVALUATION_CYCLES = 8
SOURCE_LATENCY = 16
START_CYCLES = 16
PIPELINE_CYCLES = 6


def planned_words(unit, luma, chroma):
    """Macro and tag of every word that a pixel's taps need, in the planned map.

    A word holds eight pixels of one row, and the banks take row and word parity.
    """
    words = []
    y0, y1, x0, x1 = luma
    for row in (y0, y1):
        for word in {x0 >> 3, x1 >> 3}:
            words.append((("Y",) + gdc_model.cache_location(unit.half, unit.box, row, word)))
    y0, y1, m0, m1 = chroma
    for row in (y0, y1):
        for word in {m0 >> 2, m1 >> 2}:
            words.append((("C",) + gdc_model.cache_location(unit.half, unit.box, row, word)))
    return [((kind, bank), address) for kind, bank, address in words]


def block_words(unit, luma, chroma):
    """The alternative map: a word holds a 4 x 2 luma block or a 2 x 2 chroma block."""
    words = []
    y0, y1, x0, x1 = luma
    for by in {y0 >> 1, y1 >> 1}:
        for bx in {x0 >> 2, x1 >> 2}:
            words.append((("Y", (by & 1, bx & 1)), (by, bx)))
    y0, y1, m0, m1 = chroma
    for by in {y0 >> 1, y1 >> 1}:
        for bx in {m0 >> 1, m1 >> 1}:
            words.append((("C", (by & 1, bx & 1)), (by, bx)))
    return words


BANK_MAPS = {"rows": planned_words, "blocks": block_words}


def read_steps(frame, lanes=None, bank_map="rows"):
    """Per read step: the unit and, for each macro, the word tags its lanes need in lane order.

    A border pixel reads no luma, and a pair whose even pixel is a border pixel
    reads no chroma.
    """
    words_of = BANK_MAPS[bank_map]
    lanes = lanes or frame.lanes
    pixel_sets = [(0, 1, 2, 3)] if lanes == 4 else [(0, 1), (2, 3)]
    for unit, pixels in frame.reads:
        for subset in pixel_sets:
            needed = {}
            for k in subset:
                if k >= len(pixels):
                    continue
                luma, chroma, border = pixels[k]
                chroma_border = pixels[k & ~1][2]
                for macro, tag in words_of(unit, luma, chroma):
                    if border if macro[0] == "Y" else chroma_border:
                        continue
                    tags = needed.setdefault(macro, [])
                    if tag not in tags:
                        tags.append(tag)
            yield unit, needed


def last_words(window, tags):
    """Passes for one macro whose window holds the last depth words it read."""
    missing = [tag for tag in tags if tag not in window]
    window.extend(missing)
    return len(missing)


def output_and_saved(window, tags):
    """Passes for one macro whose window is its output word and one saved word.

    When both words hit and a third is missing, the line cache spends a pass
    more. A saved word that hits while the output word does not is kept.
    """
    output, saved = window or (None, None)
    missing = [tag for tag in tags if tag != output and tag != saved]
    hit_output, hit_saved = output in tags, saved in tags
    idle = 1 if hit_output and hit_saved and missing else 0
    if len(missing) >= 2:
        window[:] = [missing[-1], missing[-2]]
    elif missing:
        window[:] = [missing[0], saved if hit_saved and not hit_output else output]
    return len(missing) + idle


WINDOWS = {"last": (last_words, lambda depth: deque(maxlen=depth)),
           "cache": (output_and_saved, lambda depth: [])}


def count_passes(frame, lanes=None, depth=2, bank_map="rows", window="last"):
    """Passes of every read step, with a window per macro kept by the named rule."""
    rule, empty = WINDOWS[window]
    windows = {}
    passes = []
    for unit, needed in read_steps(frame, lanes, bank_map):
        most = 1
        for macro, tags in needed.items():
            # tags carry the unit, so a reused half never hits a stale word
            tags = [(unit.number, tag) for tag in tags]
            most = max(most, rule(windows.setdefault(macro, empty(depth)), tags))
        passes.append(most)
    return passes


def estimate_cycles(frame, passes, lanes=None):
    """Cycles from the start write to the last group's handshake.

    The evaluator takes one point every 8 cycles: grid rows 0 and 1 first, then
    each tile's 5 checks (25 when it splits) and one node of the row two below.
    A tile's check waits until the lanes have finished the tile three before it.
    A unit's requests go out one a cycle once its tile is checked and its half is
    free, and the source answers 16 cycles after each request, one beat a cycle.
    A unit's groups wait until all of its beats are written. A read step takes a
    cycle and every extra pass another.
    """
    lanes = lanes or frame.lanes
    steps_per_group = 4 // lanes
    tiles_x = max(t[0] for t in frame.tiles) + 1
    tiles_y = max(t[1] for t in frame.tiles) + 1
    evaluator = 2 * (tiles_x + 1) * EVALUATION_CYCLES
    source_free = 0
    last_issue = -1
    lane_time = 0
    tile_end = []
    unit_end = []
    fill_wait = 0
    first_group = None
    step = 0
    units_by_tile = {}
    for unit in frame.units:
        units_by_tile.setdefault(unit.tile, []).append(unit)

    for index, (tx, ty, split32, _) in enumerate(frame.tiles):
        start = evaluator if index < 3 else max(evaluator, tile_end[index - 3])
        evaluations = 25 if split32 else 5
        if ty + 2 <= tiles_y:
            evaluations += 2 if tx == tiles_x - 1 else 1
        checked = start + evaluations * EVALUATION_CYCLES
        evaluator = checked

        for unit in units_by_tile[(tx, ty)]:
            box = unit.box
            if box.empty:
                ready = checked
            else:
                issue = max(checked, last_issue + 1)
                if unit.number >= 2:
                    issue = max(issue, unit_end[unit.number - 2] + 1)
                for row in range(box.r_lo, box.r_hi + 1):
                    source_free = max(issue + SOURCE_LATENCY, source_free) + box.words
                    last_issue = issue
                    issue += 1
                ready = source_free
            groups = sum(leaf.size * leaf.size // 4 for leaf in unit.leaves)
            if ready > lane_time:
                if first_group is not None:
                    fill_wait += ready - lane_time
                lane_time = ready
            if first_group is None:
                first_group = lane_time
            for _ in range(groups * steps_per_group):
                lane_time += passes[step]
                step += 1
            unit_end.append(lane_time)
        tile_end.append(lane_time)

    total = START_CYCLES + lane_time + PIPELINE_CYCLES
    return {"cycles": total, "first_group": START_CYCLES + first_group, "fill_wait": fill_wait,
            "extra_passes": sum(passes) - len(passes),
            "pixels_per_lane_cycle": len(frame.groups) * 4 / (lanes * total)}


def conflict_views():
    """The views of the conflict count, by name."""
    base = views.workload(views.WORKLOAD_SHIFT)
    result = {"workload": base}
    for slope in (0, 10, 20):
        result[f"slope {slope}"] = views.with_slope(base, slope)
    result["rot90"] = replace(base, roll=base.roll + 90.0)
    result["minify 2"] = replace(base, focal=base.focal / 2)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", default="2,3")
    parser.add_argument("--maps", default="rows", help="rows, blocks or both, comma separated")
    parser.add_argument("--window", default="last", choices=sorted(WINDOWS),
                        help="last: the last words read; cache: output and saved word")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args()
    print(f"{'view':10} {'slope':>6} {'scale':>6} {'split':>5} {'map':>6} {'depth':>5} {'steps':>6} "
          f"{'conflict':>8} {'extra':>6} {'start':>6} {'fill wait':>9} {'cycles':>7} {'px/lane/cyc':>11}")
    for name, view in conflict_views().items():
        cfg = views.registers(view)
        frame = gdc_model.run_frame(cfg, lanes=args.lanes, trace=True)
        split = sum(1 for t in frame.tiles if t[2])
        for bank_map in args.maps.split(","):
            for depth in (int(d) for d in args.depths.split(",")):
                passes = count_passes(frame, args.lanes, depth, bank_map, args.window)
                estimate = estimate_cycles(frame, passes, args.lanes)
                conflicting = sum(1 for p in passes if p > 1)
                print(f"{name:10} {views.local_slope(view):6.1f} {views.local_scale(view):6.2f} {split:5d} "
                      f"{bank_map:>6} {depth:5d} {len(passes):6d} {conflicting:8d} "
                      f"{estimate['extra_passes']:6d} {estimate['first_group']:6d} "
                      f"{estimate['fill_wait']:9d} {estimate['cycles']:7d} "
                      f"{estimate['pixels_per_lane_cycle']:11.3f}", flush=True)


if __name__ == "__main__":
    main()
