"""Self-test of the reference model."""

import random
import time
from fractions import Fraction

import pytest

import olc_model as olc
from olc_model import (H_SCREEN, POSE_RESET, OlcModel, SX, SY, blend, compose, config_packet,
                       coverage, coverage_row, frame_packet, project, raster_cycles, render_strip,
                       setup)


def sample_points(px, l):
    return [(16 * px + 8 + SX[k], 16 * l + 8 + SY[k]) for k in range(8)]


def passes(edges, x, y):
    return all(A * x + B * y + C >= 0 for (A, B, C) in edges)


def pixel(word, p):
    value = (word >> (32 * p)) & 0xFFFFFFFF
    return [(value >> (8 * ch)) & 0xFF for ch in range(4)]


def square(x0, y0, x1, y1):
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


# Transform

def test_compose_identity_pose_returns_homography():
    h = [[100, -200, 300], [400, 500, -600], [700, 800, 900]]
    assert compose(h, *POSE_RESET) == h


def test_compose_rotation_offset_pitch():
    h = [[100, 200, 300], [400, 500, 600], [700, 800, 900]]
    m = compose(h, 0, 16384, 256, 512, 32)
    assert m == [[200, -100, 800], [2100, -1800, 8400], [800, -700, 3200]]


def test_compose_floor_and_saturation():
    assert compose([[3, 0, 0], [0, 0, 0], [0, 0, 0]], 8192, 0, 0, 0, 0)[0][0] == 1
    assert compose([[-3, 0, 0], [0, 0, 0], [0, 0, 0]], 8192, 0, 0, 0, 0)[0][0] == -2
    big = (1 << 23) - 1
    assert compose([[big, 0, 0], [0, 0, 0], [0, 0, 0]], 32767, 0, 0, 0, 0)[0][0] == big


@pytest.mark.parametrize("X, expected", [(300, 100), (301, 100), (302, 101), (-301, -100),
                                         (-302, -101), (30000, 10000)])
def test_project_affine_by_hand(X, expected):
    m = compose([[16, 0, 0], [0, 16, 0], [0, 0, 3]], *POSE_RESET)
    x16, y16 = project(m, X, 3 * X)
    assert x16 == expected
    assert y16 == X
    assert abs(x16 - Fraction(X, 3)) <= Fraction(1, 2)


@pytest.mark.parametrize("X, Y, expected", [(256, 0, (256, 0)), (256, 256, (128, 128)),
                                            (-512, 768, (-128, 192)), (100, -1, None),
                                            (1000, -200, None)])
def test_project_perspective_by_hand(X, Y, expected):
    m = [[16, 0, 0], [0, 16, 0], [0, 1, 1]]
    assert project(m, X, Y) == expected


def test_project_screen_homography_is_identity():
    for X in range(-32768, 32768, 97):
        assert project(H_SCREEN, X, -X - 1) == (X, -X - 1)


def test_project_rejects_out_of_range():
    m = [[16 * 256, 0, 0], [0, 16, 0], [0, 0, 1]]
    assert project(m, 200, 0) is None


# Setup and coverage

def test_square_on_sample_positions():
    edges = setup(square(9, 5, 25, 21), 0, 1)[1]
    assert [coverage(edges, px, 0) for px in range(4)] == [3, 3, 0, 0]
    assert [coverage(edges, px, 1) for px in range(4)] == [1, 1, 0, 0]


def test_triangle_with_repeated_vertex_draws():
    result = setup([(0, 0), (64, 0), (0, 64), (0, 64)], 0, 1)
    assert result[0] == "on"
    assert (0, 0, 0) in result[1]
    edges = result[1]
    assert [coverage(edges, px, 0) for px in range(5)] == [8, 8, 8, 3, 0]
    assert [coverage(edges, px, 1) for px in range(5)] == [8, 8, 3, 0, 0]


def test_triangle_samples_on_every_edge():
    # left edge x = 1 and top edge y = 1 are kept, the hypotenuse x + y = 66 is not
    edges = setup([(1, 1), (65, 1), (1, 65), (1, 65)], 0, 1)[1]
    on_edge = {"left": 0, "top": 0, "hypotenuse": 0}
    for l in (0, 1):
        for px in range(6):
            expected = 0
            for x, y in sample_points(px, l):
                expected += int(x >= 1 and y >= 1 and x + y < 66)
                on_edge["left"] += int(x == 1 and y >= 1)
                on_edge["top"] += int(y == 1 and x >= 1)
                on_edge["hypotenuse"] += int(x + y == 66)
            assert coverage(edges, px, l) == expected
    assert all(on_edge.values())


def raw_edges(verts):
    edges = []
    for i in range(4):
        (xi, yi), (xj, yj) = verts[i], verts[(i + 1) % 4]
        edges.append((yi - yj, xj - xi, xi * yj - xj * yi))
    return edges


def test_common_edges_cover_every_sample_once():
    # a rectangle, and its split into a left quad and a fan of four triangles around a sample
    left, top, right, bottom = 9, 5, 137, 37
    middle_x = 57
    centre = (16 * 4 + 8 + SX[2], 16 + 8 + SY[2])
    pieces = [
        square(left, top, middle_x, bottom),
        [(middle_x, top), (right, top), centre, centre],
        [(right, top), (right, bottom), centre, centre],
        [(right, bottom), (middle_x, bottom), centre, centre],
        [(middle_x, bottom), (middle_x, top), centre, centre],
    ]
    whole = setup(square(left, top, right, bottom), 0, 2)[1]
    piece_edges = [setup(piece, 0, 2) for piece in pieces]
    assert all(result[0] == "on" for result in piece_edges)
    inner_edges = [edge for piece in pieces[1:] for edge in raw_edges(piece) if edge[:2] != (0, 0)]

    on_common = 0
    for l in (0, 1):
        for px in range(16):
            for x, y in sample_points(px, l):
                hits = sum(passes(result[1], x, y) for result in piece_edges)
                assert hits == int(passes(whole, x, y))
                inside = left < x < right and top < y < bottom
                on_common += int(inside and any(A * x + B * y + C == 0 for A, B, C in inner_edges))
    assert on_common >= 8


def test_single_point_quad_culled():
    assert setup([(100, 10)] * 4, 0, 192) == ("culled",)


def test_back_facing_quad_culled():
    assert setup(square(0, 0, 64, 16)[::-1], 0, 192) == ("culled",)


def test_clockwise_on_screen_is_drawn():
    # top left, top right, bottom right, bottom left: clockwise with y down the display
    clockwise = square(16, 4, 400, 28)
    assert sum(C for _, _, C in raw_edges(clockwise)) == 2 * 384 * 24
    for start in range(4):
        assert setup(clockwise[start:] + clockwise[:start], 0, 4)[0] == "on"
    assert setup([clockwise[0]] + clockwise[:0:-1], 0, 4) == ("culled",)
    assert setup([(16, 4), (400, 28), (16, 28), (16, 28)], 0, 4)[0] == "on"
    assert setup([(16, 4), (16, 28), (400, 28), (400, 28)], 0, 4) == ("culled",)


def test_edge_length_limit():
    kept = [(-10000, 0), (22752, 0), (22752, 16), (-10000, 16)]
    culled = [(-10000, 0), (22768, 0), (22768, 16), (-10000, 16)]
    assert setup(kept, 0, 192)[0] == "on"
    assert setup(culled, 0, 192) == ("culled",)
    tall_kept = [(0, -16000), (16, -16000), (16, 16752), (0, 16752)]
    tall_culled = [(0, -16000), (16, -16000), (16, 16768), (0, 16768)]
    assert setup(tall_kept, 0, 192)[0] == "on"
    assert setup(tall_culled, 0, 192) == ("culled",)


def test_clamped_c_keeps_every_sample_sign():
    strip = 510
    rel = [(-100, -16240), (0, -49000), (32000, -16300), (16000, 16000)]
    result = setup([(x, y + 32 * strip) for x, y in rel], strip, 192)
    assert result[0] == "on"

    unclamped = []
    for i in range(4):
        (xi, yi), (xj, yj) = rel[i], rel[(i + 1) % 4]
        A, B = yi - yj, xj - xi
        bias = 0 if (A > 0 or (A == 0 and B > 0)) else 1
        unclamped.append((A, B, xi * yj - xj * yi - bias))
    assert result[1] != unclamped
    assert max(abs(C) for _, _, C in unclamped) > olc.C_LIMIT

    for l in (0, 1):
        clamped_row = coverage_row(result[1], 0, 1536, l)
        assert (clamped_row == coverage_row(unclamped, 0, 1536, l)).all()
        assert clamped_row.sum() > 7000


def test_clamp_sign_over_strip_extremes():
    rng = random.Random(5)
    corners = [(x, y) for x in (1, 16 * 1535 + 15) for y in (1, 30)]
    for _ in range(2000):
        A, B = rng.randint(-32767, 32767), rng.randint(-32767, 32767)
        C = rng.choice([-1, 1]) * rng.randint(olc.C_LIMIT + 1, 1 << 32)
        clamped = max(-olc.C_LIMIT, min(olc.C_LIMIT, C))
        for x, y in corners:
            assert (A * x + B * y + C >= 0) == (A * x + B * y + clamped >= 0)


def test_edge_word_layout():
    word = olc.edge_word([(1, -1, -1), (0, 0, 0), (0, 0, 0), (2, 3, 4)])
    assert word & ((1 << 63) - 1) == 1 | 0xFFFF << 16 | 0x7FFFFFFF << 32
    assert word >> 189 == 2 | 3 << 16 | 4 << 32
    assert (word >> 63) & ((1 << 126) - 1) == 0


def test_vectorised_coverage_matches_scalar():
    rng = random.Random(11)
    checked = 0
    for _ in range(200):
        verts = [(rng.randint(-300, 2300), rng.randint(-40, 70)) for _ in range(4)]
        result = setup(verts, 0, 16)
        if result[0] != "on":
            continue
        for l in (0, 1):
            row = coverage_row(result[1], 0, 128, l)
            assert list(row) == [coverage(result[1], px, l) for px in range(128)]
        checked += 1
    assert checked > 20


# Blend

def test_blend_full_alpha_replaces():
    assert blend([10, 20, 30, 40], (200, 100, 50, 255), 8) == [200, 100, 50, 255]
    assert blend([10, 20, 30, 40], (7, 8, 9, 254), 8) == [7, 8, 9, 255]


def test_blend_zero_alpha_keeps():
    assert blend([10, 20, 30, 40], (200, 100, 50, 0), 8) == [10, 20, 30, 40]
    assert blend([10, 20, 30, 40], (200, 100, 50, 255), 0) == [10, 20, 30, 40]


def test_blend_half():
    # a = (128 * 4 + 16) >> 5 = 16
    assert blend([0, 0, 0, 0], (255, 128, 0, 128), 4) == [64, 32, 0, 64]


# Strips

def reference_strip(prims, config, pose, index):
    width, _, h = config
    m = compose(h, *pose)
    active = []
    for verts, rgba in prims:
        result = setup([project(m, X, Y) for X, Y in verts], index, width)
        if result[0] == "on" and len(active) < 64:
            active.append((result, rgba))
    words = []
    for l in (0, 1):
        for span in range(width):
            word = 0
            for p in range(8):
                px = 8 * span + p
                acc = [0, 0, 0, 0]
                for (_, edges, line_bits, col_mask), rgba in active:
                    if line_bits[l] and col_mask[px // 64]:
                        acc = blend(acc, rgba, coverage(edges, px, l))
                word |= (acc[0] | acc[1] << 8 | acc[2] << 16 | acc[3] << 24) << (32 * p)
            words.append(word)
    return words


def test_render_matches_scalar_reference():
    rng = random.Random(3)
    h = [[4600, 300, 2000], [-200, 4200, -1500], [0, 120, 300]]
    pose = (16000, 900, 40, -25, 8)
    prims = []
    for _ in range(24):
        cx, cy = rng.randint(-200, 5000), rng.randint(-50, 600)
        size = rng.randint(20, 900)
        verts = square(cx, cy, cx + size, cy + rng.randint(20, 300))
        if rng.random() < 0.3:
            verts = verts[:3] + [verts[2]]
        prims.append((verts, tuple(rng.randint(0, 255) for _ in range(4))))
    config = (10, 40, h)
    for index in (0, 1, 3):
        strip = render_strip(prims, config, pose, index)
        assert [word["data"] for word in strip.words] == reference_strip(prims, config, pose, index)
    assert any(render_strip(prims, config, pose, i).active for i in (0, 1, 3))


def mirror(h, width_words):
    """h followed by a mirror about the vertical centre line of the display."""
    return [[8 * width_words * h[2][j] - h[0][j] for j in range(3)], list(h[1]), list(h[2])]


def test_mirroring_homography_culls_every_primitive():
    prims = [(square(16 * i, 0, 16 * i + 200, 32), (200, i, 0, 255)) for i in range(5)]
    prims.append(([(300, 2), (700, 30), (300, 30)], (1, 2, 3, 255)))
    assert render_strip(prims, (8, 2, H_SCREEN), POSE_RESET, 0).active == 6

    strip = render_strip(prims, (8, 2, mirror(H_SCREEN, 8)), POSE_RESET, 0)
    assert (strip.active, strip.culled, strip.overflow) == (0, 6, 0)
    assert len(strip.words) == 16
    assert all(w["data"] == 0 and w["culled"] == 6 and w["overflow"] == 0 for w in strip.words)
    assert render_strip(prims, (8, 2, mirror(H_SCREEN, 8)), POSE_RESET, 2).culled == 0

    reversed_prims = [([v[0]] + v[:0:-1], rgba) for v, rgba in prims]
    assert render_strip(reversed_prims, (8, 2, mirror(H_SCREEN, 8)), POSE_RESET, 0).active == 6


def test_perspective_mirror_under_a_pose_culls_every_primitive():
    h = [[4600, 300, 2000], [-200, 4200, -1500], [0, 120, 300]]
    pose = (16000, 900, 40, -25, 8)
    prims = [(square(x, y, x + 300, y + 120), (90, 90, 90, 200)) for x in range(0, 3000, 500)
             for y in range(-40, 400, 110)]
    assert render_strip(prims, (10, 40, h), pose, 0).active > 4
    for index in (0, 1, 3):
        strip = render_strip(prims, (10, 40, mirror(h, 10)), pose, index)
        assert (strip.active, strip.culled) == (0, len(prims))
        assert all(w["data"] == 0 for w in strip.words)


def test_word_packing_and_sideband():
    prim = (square(0, 0, 16 * 64, 32), (0x11, 0x22, 0x33, 0xFF))
    point = ([(5, 5)] * 4, (1, 2, 3, 4))
    strip = render_strip([prim, point], (9, 4, H_SCREEN), POSE_RESET, 0)
    words = strip.words
    assert len(words) == 18
    assert words[0]["data"] == int("ff332211" * 8, 16)
    assert words[8]["data"] == 0
    assert words[9]["data"] == words[0]["data"]
    assert [w["first"] for w in words] == [1] + [0] * 17
    assert [w["last"] for w in words] == [0] * 17 + [1]
    assert all(w["culled"] == 1 and w["overflow"] == 0 and w["strip"] == 0 for w in words)
    # the square touches both columns: 11 spans in column 0 and two (6 and 2 px) in column 1
    assert strip.depth == [[1] * 13, [1] * 13]
    assert raster_cycles(strip) == 26


def test_span_layout():
    assert olc.line_spans(1) == [(0, 6), (6, 2)]
    assert olc.line_spans(2) == [(0, 6), (6, 6), (12, 4)]
    assert olc.line_spans(8) == [(6 * j, 6) for j in range(10)] + [(60, 4)]
    assert olc.line_spans(9)[11:] == [(64, 6), (70, 2)]
    assert [n for _, n in olc.line_spans(23)[-2:]] == [6, 2]
    assert len(olc.line_spans(192)) == 24 * 11
    for width in range(1, 193):
        covered = []
        for first, pixels in olc.line_spans(width):
            assert pixels in (2, 4, 6)
            assert first // 64 == (first + pixels - 1) // 64
            covered.extend(range(first, first + pixels))
        assert covered == list(range(8 * width))


def test_depth_follows_column_spans():
    prim = (square(1024 + 16, 0, 2048 - 32, 12), (9, 9, 9, 255))
    strip = render_strip([prim], (12, 1, H_SCREEN), POSE_RESET, 0)
    # column 1 holds 32 px: five spans of 6 and one of 2, line 1 untouched
    assert strip.depth == [[0] * 11 + [1] * 6, [0] * 17]
    assert raster_cycles(strip) == 2 * 17


def test_overflow_drops_late_primitives():
    prims = [(square(16 * i, 0, 16 * i + 16, 32), (255, i, 0, 255)) for i in range(70)]
    prims.insert(3, ([(7, 7)] * 4, (0, 0, 0, 255)))
    strip = render_strip(prims, (192, 1, H_SCREEN), POSE_RESET, 0)
    assert (strip.active, strip.overflow, strip.culled) == (64, 1, 1)
    assert strip.frame_indices == [i for i in range(65) if i != 3]
    assert pixel(strip.words[0]["data"], 7) == [255, 7, 0, 255]
    assert pixel(strip.words[7]["data"], 7) == [255, 63, 0, 255]
    assert pixel(strip.words[8]["data"], 0) == [0, 0, 0, 0]


def test_bench_strip_cycles_and_speed():
    prims = []
    for i in range(64):
        x0 = (i % 8) * 3 * 1024 + 16
        prims.append((square(x0, -8, x0 + 3 * 1024 - 48, 40), (i, 100, 200, 128)))
    prims += [([(0, 0)] * 4, (1, 2, 3, 4))] * 64
    start = time.perf_counter()
    strip = render_strip(prims, (192, 16, H_SCREEN), POSE_RESET, 0)
    elapsed = time.perf_counter() - start
    assert (strip.active, strip.culled, strip.overflow) == (64, 64, 0)
    assert all(d == 8 for line in strip.depth for d in line)
    assert raster_cycles(strip) == 2 * 24 * 11 * 8 == 4224
    assert elapsed < 3.0


# Packets

def test_packet_bit_positions():
    h = [[1, 2, 3], [4, 5, 6], [7, 8, -1]]
    beats = config_packet(100, 300, h)
    assert beats[0] == (1 | 100 << 16 | 300 << 32, 0)
    assert beats[1][0] == 1 | 2 << 24 | 3 << 48 | 4 << 72 | 5 << 96
    assert beats[2] == (6 | 7 << 24 | 8 << 48 | 0xFFFFFF << 72, 1)

    beats = frame_packet([([(1, 2), (3, 4), (5, 6), (7, -1)], (9, 10, 11, 12), 0xABC)])
    assert beats[0] == (2 | 1 << 16, 0)
    assert beats[1] == (1 | 2 << 16 | 3 << 32 | 4 << 48 | 5 << 64 | 6 << 80 | 7 << 96 | 0xFFFF << 112, 0)
    assert beats[2] == (9 | 10 << 8 | 11 << 16 | 12 << 24 | 0xABC << 32, 1)


# Stream-level model

ONE_PRIM = [(square(0, 0, 160, 64), (255, 0, 0, 255))]
OTHER_PRIM = [(square(0, 0, 160, 64), (0, 255, 0, 255))]


def ready_model(width=4, strips=2):
    model = OlcModel()
    model.push_beats(olc.flush_packet())
    model.push_beats(config_packet(width, strips, H_SCREEN))
    assert model.config_valid
    return model


def first_pixel(words):
    return pixel(words[0]["data"], 0)


def test_first_packet_after_reset_discarded():
    model = OlcModel()
    model.push_beats(config_packet(4, 2, H_SCREEN))
    assert not model.config_valid
    model.push_beats(config_packet(4, 2, H_SCREEN))
    assert model.config_valid


def test_no_front_bank_is_transparent_full_width():
    model = ready_model()
    words = model.accept_strip(5)
    assert len(words) == 384
    assert all(w["data"] == 0 and w["strip"] == 5 and w["culled"] == 0 for w in words)


def test_swap_only_at_strip_zero():
    model = ready_model()
    model.push_beats(frame_packet(ONE_PRIM))
    assert model.waiting_banks() == [0]
    words = model.accept_strip(1)
    assert first_pixel(words) == [0, 0, 0, 0] and len(words) == 384
    words = model.accept_strip(0)
    assert first_pixel(words) == [255, 0, 0, 255] and len(words) == 8

    model.push_beats(frame_packet(OTHER_PRIM))
    assert model.waiting_banks() == [1]
    assert first_pixel(model.accept_strip(1)) == [255, 0, 0, 255]
    assert first_pixel(model.accept_strip(0)) == [0, 255, 0, 255]
    assert first_pixel(model.accept_strip(1)) == [0, 255, 0, 255]


def test_strip_beyond_frame_is_transparent_with_frame_width():
    model = ready_model(width=4, strips=1)
    model.push_beats(frame_packet(ONE_PRIM))
    model.accept_strip(0)
    words = model.accept_strip(1)
    assert len(words) == 8
    assert all(w["data"] == 0 and w["culled"] == 0 for w in words)


def test_parser_stalls_until_bank_released():
    model = ready_model()
    model.push_beats(frame_packet(ONE_PRIM))
    model.accept_strip(0)
    model.accept_strip(1)
    model.push_beats(frame_packet(OTHER_PRIM))
    third = [(square(0, 0, 160, 32), (0, 0, 255, 255))]
    events = model.push_beats(frame_packet(third))
    assert ("stall",) in events and model.stalled

    model.accept_strip(0)
    assert model.stalled and model.bank_users == [2, 1]
    model.strip_finished()
    assert model.stalled
    model.strip_finished()
    assert not model.stalled and model.waiting_banks() == [0]
    assert first_pixel(model.accept_strip(0)) == [0, 0, 255, 255]


def test_oversize_header_never_waits_and_fab_reset_clears_queue():
    model = ready_model()
    model.push_beats(frame_packet(ONE_PRIM))
    model.accept_strip(0)
    model.push_beats(frame_packet(OTHER_PRIM))
    model.push_beats(olc.oversize_frame(257, 2) + olc.unknown_packet(3, 2))
    assert not model.stalled and not model.fifo
    model.push_beats(frame_packet(ONE_PRIM) + config_packet(4, 2, H_SCREEN))
    assert model.stalled and len(model.fifo) == 6

    model.reset_fab()
    assert not model.fifo and not model.stalled and not model.config_valid
    assert model.bank_state == [olc.FRONT, olc.WAITING]


def test_two_waiting_frames_shown_in_order():
    model = ready_model()
    model.push_beats(frame_packet(ONE_PRIM))
    model.push_beats(frame_packet(OTHER_PRIM))
    assert model.waiting_banks() == [0, 1]
    assert first_pixel(model.accept_strip(0)) == [255, 0, 0, 255]
    assert first_pixel(model.accept_strip(0)) == [0, 255, 0, 255]


BLUE_PRIM = [(square(0, 0, 160, 64), (0, 0, 255, 255))]


@pytest.mark.parametrize("drop_length", [1, 2])
def test_header_right_after_a_drop_takes_the_other_bank(drop_length):
    # drop_length 1 is a header with N = 1 and tlast, 2 ends on the vertex beat
    model = OlcModel()
    dropped = olc.truncated(frame_packet(ONE_PRIM), drop_length)
    model.push_beats(olc.flush_packet() + config_packet(4, 2, H_SCREEN) + dropped + frame_packet(OTHER_PRIM),
                     back_to_back=True)
    assert model.bank_state == [olc.EMPTY, olc.WAITING]
    model.push_beats(frame_packet(BLUE_PRIM))
    assert model.bank_state == [olc.WAITING, olc.WAITING]
    assert first_pixel(model.accept_strip(0)) == [0, 255, 0, 255]
    assert model.front_bank() == 1
    assert first_pixel(model.accept_strip(0)) == [0, 0, 255, 255]
    assert model.front_bank() == 0


def test_header_after_a_drop_takes_the_same_bank_when_not_back_to_back():
    model = ready_model()
    model.push_beats(olc.truncated(frame_packet(ONE_PRIM), 2) + frame_packet(OTHER_PRIM))
    assert model.bank_state == [olc.WAITING, olc.EMPTY]


def test_header_right_after_a_drop_waits_for_the_only_free_bank():
    model = ready_model()
    model.push_beats(frame_packet(ONE_PRIM))
    model.accept_strip(0)
    model.strip_finished()
    model.push_beats(olc.truncated(frame_packet(BLUE_PRIM), 2) + frame_packet(OTHER_PRIM), back_to_back=True)
    assert not model.stalled and model.bank_state == [olc.FRONT, olc.WAITING]


def test_malformed_packets():
    model = ready_model()
    frame = frame_packet(ONE_PRIM + OTHER_PRIM)

    events = model.push_beats(olc.truncated(frame, 3))
    assert events[-1][0] == "frame_dropped" and model.waiting_banks() == []

    model.push_beats(olc.without_tlast(frame))
    model.push_beats(frame_packet(ONE_PRIM))
    assert model.waiting_banks() == []

    events = model.push_beats(olc.unknown_packet(7, 3) + olc.oversize_frame(257, 4))
    assert events == [("discard", "unknown type", 7), ("discard", "count", 257)]
    model.push_beats(config_packet(0, 2, H_SCREEN) + config_packet(193, 2, H_SCREEN))
    model.push_beats(config_packet(4, 0, H_SCREEN))
    model.push_beats(olc.without_tlast(config_packet(9, 2, H_SCREEN)) + config_packet(8, 2, H_SCREEN))
    assert model.pending_config.width_words == 4
    assert model.waiting_banks() == [] and model.parse_state == "header"

    model.push_beats(frame_packet(OTHER_PRIM))
    assert model.waiting_banks() == [0]
    assert first_pixel(model.accept_strip(0)) == [0, 255, 0, 255]


def test_frame_without_config_discarded():
    model = OlcModel()
    model.push_beats(olc.flush_packet() + frame_packet(ONE_PRIM))
    assert model.waiting_banks() == []
    assert ("discard", "no config") in model.events


def test_pose_at_acceptance_and_newest():
    model = ready_model(width=192)
    model.push_beats(frame_packet(ONE_PRIM))
    shifted = (16384, 0, 256, 0, 0)
    model.set_pose(shifted)
    words = model.accept_strip(0)
    assert first_pixel(words) == [0, 0, 0, 0]
    assert pixel(words[2]["data"], 0) == [255, 0, 0, 255]
    words = model.accept_strip(1, POSE_RESET)
    assert model.strips[-1].pose == POSE_RESET
    model.accept_strip(1)
    assert model.strips[-1].pose == POSE_RESET
    model.set_pose(shifted)
    model.reset_core()
    assert model.pose == POSE_RESET


def test_fab_reset_mid_frame():
    model = ready_model()
    frame = frame_packet(ONE_PRIM + OTHER_PRIM)
    model.push_beats(frame[:3])
    assert model.bank_state[0] == olc.LOADING
    model.reset_fab()
    assert model.bank_state == [olc.EMPTY, olc.EMPTY] and not model.config_valid
    model.push_beats(frame[3:] + config_packet(4, 2, H_SCREEN) + frame)
    assert model.config_valid and model.waiting_banks() == [0]


def test_core_reset_keeps_queued_beats():
    model = ready_model()
    model.push_beats(frame_packet(ONE_PRIM))
    model.accept_strip(0)
    model.push_beats(frame_packet(ONE_PRIM))
    model.push_beats(frame_packet(OTHER_PRIM) + config_packet(4, 2, H_SCREEN))
    assert model.stalled and len(model.fifo) == 6
    model.reset_core()
    assert not model.fifo and ("discard", "no config") not in model.events
    assert model.config_valid and model.pending_config.width_words == 4
    assert model.bank_state == [olc.EMPTY, olc.EMPTY] and not model.in_flight
