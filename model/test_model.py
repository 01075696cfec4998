"""Self-tests of the reference model; run with pytest or as a script."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import conflicts
import gdc_model as gm
import views


def config(out_size=(32, 32), src_size=(64, 64), thresh=128):
    cfg = {name: 0 for name, _, _ in gm.CFG_FIELDS}
    cfg.update(out_width=out_size[0], out_height=out_size[1],
               src_width=src_size[0], src_height=src_size[1], thresh=thresh,
               border_y=16, border_u=128, border_v=128)
    return cfg


def affine(scale_x=1.0, scale_y=1.0, offset_x=0.0, offset_y=0.0):
    def evaluate(u, v):
        return (gm.round_half_up(256 * (scale_x * u + offset_x)),
                gm.round_half_up(256 * (scale_y * v + offset_y)))
    return evaluate


def pos(x, y):
    return round(256 * x), round(256 * y)


# Footprint

def test_footprint_hand_worked():
    # luma columns 10 .. 18 + 1, chroma columns 5 .. 9 + 1, rows 20 .. 28 + 1
    points = [pos(10.0, 20.0), pos(17.5, 20.25), pos(10.25, 27.0), pos(18.0, 28.75)]
    box = gm.footprint(points, 64, 64)
    assert (box.empty, box.r_lo, box.r_hi, box.w_lo, box.w_hi) == (False, 20, 29, 1, 2)
    assert (box.nrp, box.nwp) == (5, 1)


def test_footprint_rounds_to_sixty_fourths():
    # 10 + 255/256 rounds to 11.0 in 1/64 units, so the box reaches column 12
    box = gm.footprint([(10 * 256 + 255, 0), (10 * 256 + 255, 0)], 64, 64)
    assert (box.r_lo, box.r_hi) == (0, 1)
    assert (box.w_lo, box.w_hi) == (1, 1)
    box = gm.footprint([(63 * 256, 0), (63 * 256, 0)], 1024, 64)
    assert (box.w_lo, box.w_hi) == (7, 8)


def test_footprint_clip_and_empty():
    box = gm.footprint([pos(-3.5, -1.0), pos(5.0, 2.0)], 64, 64)
    assert (box.empty, box.r_lo, box.r_hi, box.w_lo, box.w_hi) == (False, 0, 3, 0, 0)
    assert gm.footprint([pos(-2.5, 5.0), pos(-2.1, 6.0)], 64, 64).empty
    assert gm.footprint([pos(-1.9, 5.0), pos(-1.5, 6.0)], 64, 64).empty
    assert not gm.footprint([pos(-1.9, 5.0), pos(-1.0, 6.0)], 64, 64).empty
    assert gm.footprint([pos(64.0, 5.0), pos(70.0, 6.0)], 64, 64).empty
    assert gm.footprint([(gm.POS_INVALID, gm.POS_INVALID)] * 4, 64, 64).empty


def test_footprint_fit_limits():
    assert gm.Box(False, 0, 15, 0, 15).fits()        # 8 x 8 pairs
    assert not gm.Box(False, 0, 15, 0, 17).fits()    # 8 x 9 pairs
    assert gm.Box(False, 0, 1, 0, 126).fits()        # 127 words
    assert not gm.Box(False, 0, 1, 1, 128).fits()    # 128 words in 64 pairs
    assert gm.Box(True).fits()


def test_truncation_box():
    box = gm.truncate(gm.Box(False, r_lo=5, r_hi=40, w_lo=3, w_hi=30))
    assert (box.r_lo, box.r_hi, box.w_lo, box.w_hi) == (5, 20, 3, 18)
    assert (box.nrp, box.nwp) == (8, 8)
    box = gm.truncate(gm.Box(False, r_lo=4, r_hi=7, w_lo=0, w_hi=40))
    assert (box.r_hi, box.w_hi, box.nrp, box.nwp) == (7, 15, 2, 8)


def test_overflow_truncates_leaves():
    cfg = config(src_size=(4096, 4096))
    frame = gm.run_frame(cfg, evaluate=affine(12.0, 12.0, 100.0, 100.0))
    assert frame.overflow
    assert all(t[2] and all(t[3]) for t in frame.tiles)
    assert len(frame.units) == 16
    assert all(u.level == 2 and u.truncated for u in frame.units)
    for unit in frame.units:
        assert unit.box.nrp <= 8 and unit.box.nwp <= 8
    # the first leaf covers rows 100 .. 197 and is cut after 8 row pairs
    first = frame.units[0].box
    assert (first.r_lo, first.r_hi) == (100, 115)
    assert len(frame.requests) == sum(u.box.r_hi - u.box.r_lo + 1 for u in frame.units)


def test_no_overflow_at_unit_scale():
    frame = gm.run_frame(config(), evaluate=affine(1.0, 1.0, 3.0, 2.0))
    assert not frame.overflow
    assert len(frame.units) == 1 and frame.units[0].level == 0
    box = frame.units[0].box
    assert (box.r_lo, box.r_hi, box.w_lo, box.w_hi) == (2, 35, 0, 4)
    assert frame.requests == [(row, 0, 5) for row in range(2, 36)]


# Interpolation

def test_leaf_corners_are_exact():
    rng = random.Random(7)
    for size in (8, 16, 32):
        for _ in range(200):
            corners = [(rng.randrange(-(1 << 23), 1 << 23), rng.randrange(-(1 << 23), 1 << 23))
                       for _ in range(4)]
            gradients = gm.leaf_gradients(corners, size)
            for (i, j), corner in zip([(0, 0), (size, 0), (0, size), (size, size)], corners):
                assert gm.leaf_position(gradients, i, j) == (corner[0] << 10, corner[1] << 10)


def test_interpolation_of_affine_map_is_exact():
    evaluate = affine(1.25, 0.75, 10.5, 3.25)
    gradients = gm.leaf_gradients([evaluate(0, 0), evaluate(16, 0), evaluate(0, 16), evaluate(16, 16)], 16)
    for j in range(16):
        for i in range(16):
            px, py = gm.leaf_position(gradients, i, j)
            assert px == (256 * (1.25 * i + 10.5)) * 1024
            assert py == (256 * (0.75 * j + 3.25)) * 1024


def test_identity_reproduces_source():
    frame = gm.run_frame(config(), evaluate=affine())
    for pix_x, pix_y, _, data in frame.groups:
        for k in range(4):
            x = pix_x + k
            assert (data >> (16 * k)) & 255 == gm.source_y(x, pix_y)
        assert (data >> 8) & 255 == gm.source_u(pix_x >> 1, pix_y)
        assert (data >> 24) & 255 == gm.source_v(pix_x >> 1, pix_y)
        assert (data >> 40) & 255 == gm.source_u((pix_x >> 1) + 1, pix_y)
        assert (data >> 56) & 255 == gm.source_v((pix_x >> 1) + 1, pix_y)


def test_filter_rounds_half_up():
    assert gm.bilinear(0, 1, 0, 1, 32, 0) == 1
    assert gm.bilinear(0, 1, 0, 0, 32, 32) == 0
    assert gm.bilinear(255, 255, 255, 255, 63, 63) == 255


# Chroma siting

def test_chroma_at_even_pixel():
    # a quarter-pixel shift puts the even pixel at chroma weight 8 and the odd
    # pixel at 40; V must use 8, so it comes from V0 and not halfway to V1
    frame = gm.run_frame(config(), evaluate=affine(offset_x=0.25))
    pix_x, pix_y, _, data = frame.groups[0]
    assert (pix_x, pix_y) == (0, 0)
    expected_v = gm.bilinear(gm.source_v(0, 0), gm.source_v(1, 0), gm.source_v(0, 1), gm.source_v(1, 1), 8, 0)
    expected_u = gm.bilinear(gm.source_u(0, 0), gm.source_u(1, 0), gm.source_u(0, 1), gm.source_u(1, 1), 8, 0)
    odd_site = gm.bilinear(gm.source_v(0, 0), gm.source_v(1, 0), gm.source_v(0, 1), gm.source_v(1, 1), 40, 0)
    assert (data >> 24) & 255 == expected_v != odd_site
    assert (data >> 8) & 255 == expected_u
    luma_1 = gm.bilinear(gm.source_y(1, 0), gm.source_y(2, 0), gm.source_y(1, 1), gm.source_y(2, 1), 16, 0)
    assert (data >> 16) & 255 == luma_1


def test_chroma_border_follows_even_pixel():
    # pixel x is at source x - 1.5: pixel 1 is a border pixel, pixel 2 is not
    frame = gm.run_frame(config(), evaluate=affine(offset_x=-1.5))
    _, _, _, data = frame.groups[0]
    assert [(data >> (16 * k)) & 255 for k in range(2)] == [16, 16]
    assert (data >> 8) & 255 == 128 and (data >> 24) & 255 == 128
    assert (data >> 32) & 255 != 16
    assert (data >> 40) & 255 == gm.bilinear(gm.source_u(0, 0), gm.source_u(1, 0), gm.source_u(0, 1),
                                            gm.source_u(1, 1), 16, 0) == 141


# Order

def curved(u, v):
    return gm.round_half_up(256 * (u + u * u / 64.0)), gm.round_half_up(256 * v)


def test_z_order_of_leaves():
    cfg = config(out_size=(64, 32), src_size=(256, 64), thresh=0)
    frame = gm.run_frame(cfg, evaluate=curved)
    assert [t[:2] for t in frame.tiles] == [(0, 0), (1, 0)]
    assert all(t[2] and all(t[3]) for t in frame.tiles)
    order = []
    for tile_x in (0, 32):
        for child_x, child_y in ((0, 0), (16, 0), (0, 16), (16, 16)):
            for leaf_x, leaf_y in ((0, 0), (8, 0), (0, 8), (8, 8)):
                x0, y0 = tile_x + child_x + leaf_x, child_y + leaf_y
                order += [(x0 + 4 * g, y0 + j) for j in range(8) for g in range(2)]
    assert [(g[0], g[1]) for g in frame.groups] == order
    assert [g[2] for g in frame.groups] == [0] * (len(order) - 1) + [1]


def test_partial_split_order():
    # the curvature sits in the east half only, so the west children stay whole
    def evaluate(u, v):
        bend = max(0, u - 16)
        return gm.round_half_up(256 * (u + bend * bend / 16.0)), 256 * v

    frame = gm.run_frame(config(src_size=(256, 64), thresh=64), evaluate=evaluate)
    assert frame.tiles[0][2] and frame.tiles[0][3] == (False, True, False, True)
    firsts = [frame.groups[0][:2], frame.groups[64][:2], frame.groups[80][:2],
              frame.groups[96][:2], frame.groups[112][:2], frame.groups[128][:2]]
    assert firsts == [(0, 0), (16, 0), (24, 0), (16, 8), (24, 8), (0, 16)]


# Cache addresses

def test_cache_addresses_are_unique_within_unit():
    cfg = views.registers(views.View(64, 64, yaw=20.0, pitch=10.0, roll=15.0, focal=250.0, cu=32, cv=32))
    frame = gm.run_frame(cfg, evaluate=lambda u, v: gm.float_eval_node(cfg, u, v))
    per_unit = {}
    for number, row, word, bank, address in gm.fill_writes(frame):
        half = frame.units[number].half
        assert 64 * half <= address < 64 * half + 64
        key = (bank, address)
        assert key not in per_unit.setdefault(number, set())
        per_unit[number].add(key)


def test_taps_stay_inside_the_unit_box():
    for view in (views.View(64, 64, yaw=93.0, pitch=-42.0, focal=300.0, cu=32, cv=32),
                 views.View(64, 64, yaw=30.0, pitch=20.0, focal=50.0, cu=32, cv=32)):
        frame = gm.run_frame(views.registers(view), trace=True)
        for unit, pixels in frame.reads:
            box = unit.box
            for (y0, y1, x0, x1), (_, _, m0, m1), _ in pixels:
                assert box.r_lo <= y0 <= y1 <= box.r_hi
                assert box.w_lo <= x0 >> 3 <= x1 >> 3 <= box.w_hi
                assert box.w_lo <= m0 >> 2 <= m1 >> 2 <= box.w_hi


def test_source_beat_byte_order():
    beat = gm.source_beat(3, 2)
    assert beat & 255 == gm.source_y(16, 3)
    assert (beat >> 8) & 255 == gm.source_u(8, 3)
    assert (beat >> 16) & 255 == gm.source_y(17, 3)
    assert (beat >> 24) & 255 == gm.source_v(8, 3)
    assert (beat >> 120) & 255 == gm.source_v(11, 3)


def test_invalid_positions_give_border():
    cfg = views.registers(views.View(32, 32, yaw=94.0, focal=300.0, cu=16, cv=16))
    frame = gm.run_frame(cfg, evaluate=lambda u, v: gm.float_eval_node(cfg, u, v))
    assert gm.float_eval_node(cfg, 31, 16) == (gm.POS_INVALID, gm.POS_INVALID)
    border = (128 << 56) | (16 << 48) | (128 << 40) | (16 << 32) | (128 << 24) | (16 << 16) | (128 << 8) | 16
    assert sum(1 for g in frame.groups if g[3] == border) > 0
    assert sum(1 for g in frame.groups if g[3] != border) > 0


# Read passes

def test_read_passes_of_level_and_turned_views():
    frame = gm.run_frame(config(src_size=(128, 64)), evaluate=affine(offset_x=5.5, offset_y=3.25), trace=True)
    assert conflicts.count_passes(frame) == [1] * len(frame.groups)

    # turned by 90 degrees, four lanes touch five rows and three share a row bank
    frame = gm.run_frame(config(src_size=(128, 64)), evaluate=lambda u, v: (256 * v + 1280, 256 * u + 640),
                         trace=True)
    passes = conflicts.count_passes(frame)
    assert min(passes) >= 2 and max(passes) == 3
    assert conflicts.count_passes(frame, bank_map="blocks", depth=2) != passes
    assert conflicts.count_passes(frame, window="cache") == passes


def test_saved_word_rule():
    window = []
    assert conflicts.output_and_saved(window, ["a", "b"]) == 2 and window == ["b", "a"]
    assert conflicts.output_and_saved(window, ["a", "c"]) == 1 and window == ["c", "a"]
    # both words hit and a third is new, which costs a pass more
    assert conflicts.output_and_saved(window, ["a", "c", "d"]) == 2 and window == ["d", "c"]
    assert conflicts.output_and_saved(window, ["d"]) == 0 and window == ["d", "c"]


# Workload

def test_workload_splits_enough_tiles():
    cfg = views.registers(views.workload(views.WORKLOAD_SHIFT))
    frame = gm.run_frame(cfg)
    assert sum(1 for t in frame.tiles if t[2]) >= 8
    assert len(frame.groups) == 256 * 256 // 4 and frame.groups[-1][2] == 1


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)
