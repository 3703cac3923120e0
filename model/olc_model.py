"""Bit-exact reference model of the Tarakihi-OLC overlay reprojector."""

from collections import deque
from dataclasses import dataclass, field
from typing import NamedTuple, Optional

import numpy as np

# Block constants
SPAN_PX = 6
WORD_PX = 8
MAX_WIDTH_WORDS = 192
COL_PX = 64
COLS = 24
MAX_ACTIVE = 64
MAX_PRIMS = 256
C_LIMIT = (1 << 30) - 1
PKT_CONFIG = 1
PKT_FRAME = 2
POSE_RESET = (16384, 0, 0, 0, 0)

# Homography that maps a vertex (X, Y) to the screen position (X, Y) in 1/16 px
# under the reset pose, handy for placing primitives directly on the screen.
H_SCREEN = ((16, 0, 0), (0, 16, 0), (0, 0, 1))


# Arithmetic

def sat(v, bits):
    lo, hi = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return max(lo, min(hi, v))


def compose(h, c, s, ox, oy, pitch):
    m = [[0] * 3 for _ in range(3)]
    for i in range(3):
        h0, h1, h2 = h[i]
        m[i][0] = sat((h0 * c + h1 * s) >> 14, 24)
        m[i][1] = sat((h1 * c - h0 * s) >> 14, 24)
        m[i][2] = sat(h2 + ((h0 * ox + h1 * oy) >> 8), 24)
    for j in range(3):
        m[1][j] = sat(m[1][j] + ((pitch * m[2][j]) >> 4), 24)
    return m


W_MIN = 256
SEED = [(1 << 47) // ((1 << 23) + (i << 16) + (1 << 15)) for i in range(128)]


def project(m, X, Y):
    u = m[0][0] * X + m[0][1] * Y + (m[0][2] << 8)
    v = m[1][0] * X + m[1][1] * Y + (m[1][2] << 8)
    w = m[2][0] * X + m[2][1] * Y + (m[2][2] << 8)
    if w < W_MIN:
        return None
    k = (w.bit_length() - 1) - 23
    wn = (w >> k) if k >= 0 else (w << -k)
    r = SEED[(wn >> 16) & 127]
    for _ in range(2):
        p = wn * r
        d = sat((p >> 23) - (1 << 24), 24)
        q = r * d
        r = min(max(r - (q >> 24), 0), (1 << 24) - 1)
    sh = k + 12
    a = (u >> sh) if sh >= 0 else (u << -sh)
    b = (v >> sh) if sh >= 0 else (v << -sh)
    if a != sat(a, 24) or b != sat(b, 24):
        return None
    x16 = (a * r + (1 << 30)) >> 31
    y16 = (b * r + (1 << 30)) >> 31
    if not (-32768 <= x16 <= 32767 and -32768 <= y16 <= 32767):
        return None
    return x16, y16


def setup(verts, s, width_words):
    """Cull, bin and edge functions of one primitive on strip s.

    The doubled area is positive when the screen vertices run clockwise with y down the display.
    The other order is culled, so under a homography that mirrors the screen every primitive
    listed for the unmirrored view is culled.
    """
    if any(v is None for v in verts):
        return ("culled",)
    rel = [(x, y - 32 * s) for (x, y) in verts]
    raw = []
    area2 = 0
    for i in range(4):
        xi, yi = rel[i]
        xj, yj = rel[(i + 1) % 4]
        if abs(xj - xi) >= 32768 or abs(yj - yi) >= 32768:
            return ("culled",)
        A = yi - yj
        B = xj - xi
        C = xi * yj - xj * yi
        area2 += C
        raw.append((A, B, C))
    if area2 <= 0:
        return ("culled",)
    xs = [p[0] for p in rel]
    ys = [p[1] for p in rel]
    line_bits = [int(max(ys) >= 16 * l and min(ys) < 16 * (l + 1)) for l in (0, 1)]
    ncols = (width_words + 7) // 8
    col_mask = [int(max(xs) >= 1024 * c and min(xs) < 1024 * (c + 1)) for c in range(24)]
    col_mask = [b if c < ncols else 0 for c, b in enumerate(col_mask)]
    if not any(line_bits) or not any(col_mask):
        return ("off",)
    edges = []
    for (A, B, C) in raw:
        if A == 0 and B == 0:
            edges.append((0, 0, 0))
        else:
            bias = 0 if (A > 0 or (A == 0 and B > 0)) else 1
            lim = (1 << 30) - 1
            edges.append((A, B, max(-lim, min(lim, C - bias))))
    return ("on", edges, line_bits, col_mask)


SX = [1, -1, 5, -3, -5, -7, 3, 7]
SY = [-3, 3, 1, -5, 5, -1, 7, -7]


def coverage(edges, px, l):
    n = 0
    for k in range(8):
        sx = 16 * px + 8 + SX[k]
        sy = 16 * l + 8 + SY[k]
        if all(A * sx + B * sy + C >= 0 for (A, B, C) in edges):
            n += 1
    return n


def blend(acc, rgba, cov):
    a = (rgba[3] * cov + 16) >> 5
    src = [rgba[0], rgba[1], rgba[2], 255]
    return [(acc[ch] * (64 - a) + src[ch] * a + 32) >> 6 for ch in range(4)]


# Vectorised raster

_SAMPLE_X = np.array(SX, dtype=np.int64)
_SAMPLE_Y = np.array(SY, dtype=np.int64)


def coverage_row(edges, first_px, count, l):
    """Coverage of pixels first_px .. first_px+count-1 on line l, equal to coverage() per pixel."""
    px = np.arange(first_px, first_px + count, dtype=np.int64)
    sx = 16 * px[:, None] + 8 + _SAMPLE_X[None, :]
    sy = 16 * l + 8 + _SAMPLE_Y[None, :]
    inside = np.ones((count, 8), dtype=bool)
    for (A, B, C) in edges:
        inside &= (A * sx + (B * sy + C)) >= 0
    return inside.sum(axis=1, dtype=np.int64)


def blend_row(acc, rgba, cov):
    """blend() over an (n, 4) accumulator array with per-pixel coverage."""
    a = (int(rgba[3]) * cov + 16) >> 5
    src = np.array([rgba[0], rgba[1], rgba[2], 255], dtype=np.int64)
    return (acc * (64 - a)[:, None] + src[None, :] * a[:, None] + 32) >> 6


def edge_word(edges):
    """Edge memory word of one primitive (edge i at bits 63*i+62 .. 63*i)."""
    word = 0
    for i, (A, B, C) in enumerate(edges):
        field_bits = (A & 0xFFFF) | ((B & 0xFFFF) << 16) | ((C & ((1 << 31) - 1)) << 32)
        word |= field_bits << (63 * i)
    return word


# Strips

class Config(NamedTuple):
    width_words: int
    strips_per_frame: int
    h: tuple


class Frame(NamedTuple):
    config: Config
    prims: tuple


@dataclass
class Strip:
    index: int
    width_words: int
    pose: tuple
    words: list
    active: int = 0
    culled: int = 0
    overflow: int = 0
    frame_indices: list = field(default_factory=list)
    depth: list = field(default_factory=list)
    bank: Optional[int] = None


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _normal_pose(pose):
    return tuple(to_signed(v, 16) for v in pose)


def _vertex_list(verts):
    verts = list(verts)
    if len(verts) == 3:
        verts.append(verts[2])
    return verts


def line_spans(width_words):
    """Spans of one line as (first pixel, pixels), each 64-pixel column cut from its left edge."""
    spans = []
    pixels = WORD_PX * width_words
    for first_col_px in range(0, pixels, COL_PX):
        col_px = min(COL_PX, pixels - first_col_px)
        for offset in range(0, col_px, SPAN_PX):
            spans.append((first_col_px + offset, min(SPAN_PX, col_px - offset)))
    return spans


def strip_words(image, width_words, index, overflow, culled):
    """Pack a (2, 8*width_words, 4) RGBA image into the strip's 256-bit words with sideband."""
    raw = np.ascontiguousarray(image, dtype=np.uint8).tobytes()
    total = 2 * width_words
    words = []
    for w in range(total):
        words.append({
            "data": int.from_bytes(raw[32 * w:32 * w + 32], "little"),
            "first": int(w == 0),
            "last": int(w == total - 1),
            "strip": index,
            "overflow": overflow,
            "culled": culled,
        })
    return words


def render_strip(frame, config, pose, index):
    """Render one strip from a frame's primitives, its configuration, a pose and the strip index.

    frame is a sequence of (verts, rgba) primitives (a Frame or None is also taken) and config a
    (width_words, strips_per_frame, h) tuple, or None for a strip accepted with no front bank,
    which is 192 words wide and transparent. Returns a Strip.
    """
    if isinstance(frame, Frame):
        config = frame.config if config is None else config
        frame = frame.prims
    pose = _normal_pose(pose)
    if config is None:
        width, prims = MAX_WIDTH_WORDS, []
    else:
        width, strips_per_frame, h = config
        prims = list(frame or []) if index < strips_per_frame else []

    # Transform and setup in frame order
    active = []
    culled = 0
    overflow = 0
    if prims:
        m = compose(h, *pose)
        for frame_index, prim in enumerate(prims):
            verts, rgba = prim[0], prim[1]
            points = [project(m, X, Y) for (X, Y) in _vertex_list(verts)]
            result = setup(points, index, width)
            if result[0] == "culled":
                culled += 1
            elif result[0] == "on":
                if len(active) < MAX_ACTIVE:
                    active.append((frame_index, result, rgba))
                else:
                    overflow = 1

    # Raster and composite in active-index order
    pixels = WORD_PX * width
    image = np.zeros((2, pixels, 4), dtype=np.int64)
    span_columns = np.array([first // COL_PX for first, _ in line_spans(width)], dtype=np.int64)
    depth = np.zeros((2, len(span_columns)), dtype=np.int64)
    for frame_index, (_, edges, line_bits, col_mask), rgba in active:
        # Masks come from the bounding box, so their set columns are contiguous
        columns = [c for c in range(COLS) if col_mask[c]]
        first_px = COL_PX * columns[0]
        end_px = min(COL_PX * (columns[-1] + 1), pixels)
        for l in (0, 1):
            if not line_bits[l]:
                continue
            depth[l, (span_columns >= columns[0]) & (span_columns <= columns[-1])] += 1
            cov = coverage_row(edges, first_px, end_px - first_px, l)
            image[l, first_px:end_px] = blend_row(image[l, first_px:end_px], rgba, cov)

    words = strip_words(image, width, index, overflow, culled)
    return Strip(index=index, width_words=width, pose=pose, words=words, active=len(active),
                 culled=culled, overflow=overflow,
                 frame_indices=[entry[0] for entry in active], depth=depth.tolist())


def raster_cycles(strip):
    """Raster cycles of a strip: every span costs max(1, active primitives on it)."""
    return sum(max(1, d) for line in strip.depth for d in line)


# Packet encoders

_M16 = 0xFFFF
_M24 = 0xFFFFFF
_M128 = (1 << 128) - 1
_CONFIG_HEADER_BITS = 0xF | (0xFF << 16) | (0x1FF << 32)
_FRAME_HEADER_BITS = 0xF | (0x1FF << 16)


def config_packet(width_words, strips_per_frame, h, fill=0):
    """CONFIG packet as (data, last) beats; fill sets every ignored bit from a 128-bit pattern."""
    header = PKT_CONFIG | ((width_words & 0xFF) << 16) | ((strips_per_frame & 0x1FF) << 32)
    header |= fill & ~_CONFIG_HEADER_BITS & _M128
    first = [h[0][0], h[0][1], h[0][2], h[1][0], h[1][1]]
    second = [h[1][2], h[2][0], h[2][1], h[2][2]]
    beat1 = sum((v & _M24) << (24 * i) for i, v in enumerate(first))
    beat1 |= fill & ~((1 << 120) - 1) & _M128
    beat2 = sum((v & _M24) << (24 * i) for i, v in enumerate(second))
    beat2 |= fill & ~((1 << 96) - 1) & _M128
    return [(header, 0), (beat1, 0), (beat2, 1)]


def vertex_beat(verts):
    word = 0
    for i, (x, y) in enumerate(_vertex_list(verts)):
        word |= ((x & _M16) << (32 * i)) | ((y & _M16) << (32 * i + 16))
    return word


def attribute_beat(rgba, high=0):
    r, g, b, a = rgba
    colour = (r & 0xFF) | ((g & 0xFF) << 8) | ((b & 0xFF) << 16) | ((a & 0xFF) << 24)
    return colour | ((high << 32) & _M128)


def frame_packet(prims, count=None, fill=0):
    """FRAME packet as (data, last) beats.

    Every primitive is (verts, rgba) or (verts, rgba, high): verts holds four (X, Y) signed Q8.8
    vertices (three for a triangle, whose last vertex is then repeated), clockwise as they land
    on the screen, rgba four bytes, and high goes to attribute bits 127:32. count overrides the
    header's primitive count.
    """
    count = len(prims) if count is None else count
    header = PKT_FRAME | ((count & 0x1FF) << 16) | (fill & ~_FRAME_HEADER_BITS & _M128)
    beats = [header]
    for prim in prims:
        beats.append(vertex_beat(prim[0]))
        beats.append(attribute_beat(prim[1], prim[2] if len(prim) > 2 else 0))
    return [(data, int(i == len(beats) - 1)) for i, data in enumerate(beats)]


def truncated(beats, length):
    """The first length beats of a packet, with tlast moved to the last one kept."""
    kept = beats[:length]
    return [(data, int(i == len(kept) - 1)) for i, (data, _) in enumerate(kept)]


def without_tlast(beats):
    """A packet whose last beat lacks tlast."""
    return [(data, 0) for data, _ in beats]


def unknown_packet(type_code=0, length=1, fill=0):
    """A packet of an unknown type (type_code other than 1 and 2) with length beats."""
    header = (type_code & 0xF) | (fill & ~0xF & _M128)
    beats = [header] + [fill & _M128] * (length - 1)
    return [(data, int(i == length - 1)) for i, data in enumerate(beats)]


def oversize_frame(count=257, length=3, fill=0):
    """A FRAME header with count > 256 primitives followed by length - 1 payload beats."""
    header = PKT_FRAME | ((count & 0x1FF) << 16)
    beats = [header] + [fill & _M128] * (length - 1)
    return [(data, int(i == length - 1)) for i, data in enumerate(beats)]


def flush_packet():
    """One beat with tlast, which ends the discard that follows every reset."""
    return unknown_packet(0, 1)


# Stream-level model

EMPTY, LOADING, WAITING, FRONT = "EMPTY", "LOADING", "WAITING", "FRONT"


class OlcModel:
    """Stream-level model of the block, driven by the events a testbench sees at the ports.

    The caller reports, in the order they happen at the ports:
      push_beats(beats)     beats accepted at s_axis (any split, also in mid-packet)
      set_pose(pose)        a pose_valid cycle without a strip acceptance
      accept_strip(i, pose) a strip acceptance, with the pose if pose_valid is high in that cycle
      strip_finished()      the raster stage of the oldest strip in flight is done (rs_done)
      reset_core(), reset_fab()
    Frame completion has no call of its own: a frame is complete when its last beat has been
    pushed and the parser is not stalled, and the caller must leave the block the stated 64
    clk_core cycles before a strip acceptance that relies on it.

    The model also applies these rules:
      A FRAME header with N > 256 is discarded at once and never waits for a bank.
      A FRAME header with N <= 256 and config_valid = 1 waits for a free bank before anything
      else is checked, also when tlast comes early.
      A header takes the lowest-numbered free bank. A bank emptied by a dropped frame is free
      one cycle late, so a header parsed in the cycle after the drop takes the other free bank,
      or waits that cycle when there is none. push_beats(beats, back_to_back=True) says that
      the beats reach the parser in consecutive cycles, as beats queued in the FIFO during a
      core reset do. Bank numbers are not seen at the ports.
      With two frames waiting (possible only while no frame is front since a reset), strip 0
      takes the older one, whichever bank it is in, and the other waits for the next strip 0.
      A strip holds its frame bank from acceptance until strip_finished(), also when its index
      is at or beyond strips_per_frame and it draws nothing.
      A fab reset that reaches the core also clears config_valid and returns a loading bank to
      EMPTY. Waiting and front banks, strips and the pose are kept.
      The model starts as after both resets, so the first packet it sees is discarded.
    """

    def __init__(self):
        self.fifo = deque()
        self.events = []
        self.strips = []
        self.pending_config = None
        self.back_to_back = False
        self.reset_core()

    # Resets

    def reset_core(self):
        """Core reset: parser, banks, config_valid, strips in flight and pose are cleared.

        Beats pushed but not yet consumed stay queued, as the FIFO keeps its contents, and are
        parsed from the release on.
        Strips accepted before the reset whose words have not left are never sent.
        """
        self.config_valid = False
        self.bank_state = [EMPTY, EMPTY]
        self.bank_frame = [None, None]
        self.bank_users = [0, 0]
        self.bank_age = [0, 0]
        self.frames_loaded = 0
        self.in_flight = deque()
        self.pose = POSE_RESET
        self._parser_reset()
        self._log(("reset_core",))
        self._run_parser()

    def reset_fab(self):
        """Fab reset carried to the core: FIFO contents lost, parser restarts with a discard."""
        self.fifo.clear()
        self.config_valid = False
        for bank in (0, 1):
            if self.bank_state[bank] == LOADING:
                self.bank_state[bank] = EMPTY
        self._parser_reset()
        self._log(("reset_fab",))
        self._run_parser()

    def _parser_reset(self):
        self.parse_state = "discard"
        self.loading_bank = None
        self.packet_beats = []
        self.packet_prims = []
        self.packet_count = 0
        self.stalled = False
        self.dropped_bank = None
        self.late_bank = None

    # Ports

    def push_beats(self, beats, back_to_back=False):
        """Queue (data, last) beats in arrival order and parse as far as possible.

        A parser stalled at a FRAME header leaves that header and every later beat queued in
        fifo, without a size limit, so the caller pushes only beats that the port accepted.
        With back_to_back, the beats parsed in this call reach the parser in consecutive
        cycles. Returns the events logged during this call.
        """
        start = len(self.events)
        for data, last in beats:
            self.fifo.append((int(data) & _M128, int(bool(last))))
        self.back_to_back = back_to_back
        self._run_parser()
        self.back_to_back = False
        return self.events[start:]

    def set_pose(self, pose):
        self.pose = _normal_pose(pose)

    def accept_strip(self, index, pose=None):
        """Accept a strip request and return its expected pixel words.

        A strip-0 acceptance with a frame waiting makes that frame front first. The strip
        carries the front bank's frame and configuration (or none) and the newest pose.
        """
        if not 0 <= index < 512:
            raise ValueError(f"strip index {index} outside 0..511")
        if pose is not None:
            self.set_pose(pose)

        waiting = [b for b in (0, 1) if self.bank_state[b] == WAITING]
        if index == 0 and waiting:
            new_front = min(waiting, key=lambda b: self.bank_age[b])
            for bank in (0, 1):
                if self.bank_state[bank] == FRONT:
                    self.bank_state[bank] = EMPTY
            self.bank_state[new_front] = FRONT
            self._log(("swap", new_front))

        front = self.front_bank()
        if front is None:
            strip = render_strip(None, None, self.pose, index)
        else:
            frame = self.bank_frame[front]
            strip = render_strip(frame.prims, frame.config, self.pose, index)
            self.bank_users[front] += 1
        strip.bank = front
        self.in_flight.append(strip)
        self.strips.append(strip)
        self._log(("strip", index, front))
        self._run_parser()
        return strip.words

    def strip_finished(self):
        """Report the end of the oldest strip's raster stage, releasing its frame bank."""
        strip = self.in_flight.popleft()
        if strip.bank is not None:
            self.bank_users[strip.bank] -= 1
        self._run_parser()
        return strip

    # Bank queries

    def front_bank(self):
        for bank in (0, 1):
            if self.bank_state[bank] == FRONT:
                return bank
        return None

    def free_bank(self, late=None):
        """Lowest free bank, passing over the late one while another is free."""
        free = [b for b in (0, 1) if self.bank_state[b] == EMPTY and self.bank_users[b] == 0]
        preferred = [b for b in free if b != late]
        return (preferred or free or [None])[0]

    def waiting_banks(self):
        return [b for b in (0, 1) if self.bank_state[b] == WAITING]

    # Parser

    def _log(self, event):
        self.events.append(event)

    def _run_parser(self):
        while self.fifo:
            data, last = self.fifo[0]
            self.late_bank = self.dropped_bank if self.back_to_back else None
            self.dropped_bank = None
            if not self._parse(data, last):
                self.stalled = True
                return
            self.stalled = False
            self.fifo.popleft()
        self.stalled = False

    def _parse(self, data, last):
        """Consume one beat; returns False when the beat must stay in the FIFO."""
        state = self.parse_state

        if state == "discard":
            if last:
                self.parse_state = "header"
            return True

        if state == "header":
            return self._parse_header(data, last)

        if state == "config":
            self.packet_beats.append(data)
            if len(self.packet_beats) == 3:
                if last:
                    self._apply_config()
                    self.parse_state = "header"
                else:
                    self._log(("config_dropped", "no tlast"))
                    self.parse_state = "discard"
            elif last:
                self._log(("config_dropped", "short"))
                self.parse_state = "header"
            return True

        # Frame payload
        beat = len(self.packet_beats) + 1
        self.packet_beats.append(data)
        if beat % 2 == 0:
            vertex = self.packet_beats[-2]
            verts = tuple((to_signed(vertex >> (32 * i), 16), to_signed(vertex >> (32 * i + 16), 16))
                          for i in range(4))
            rgba = tuple((data >> (8 * ch)) & 0xFF for ch in range(4))
            self.packet_prims.append((verts, rgba, (data >> 32) & 0xFFFFFFFF))
        total = 2 * self.packet_count
        if beat == total:
            if last:
                self._complete_frame()
                self.parse_state = "header"
            else:
                self._drop_frame("no tlast")
                self.parse_state = "discard"
        elif last:
            self._drop_frame("short")
            self.parse_state = "header"
        return True

    def _parse_header(self, data, last):
        kind = data & 0xF
        end_state = "header" if last else "discard"

        if kind == PKT_CONFIG:
            self.packet_beats = [data]
            if last:
                self._log(("config_dropped", "short"))
            else:
                self.parse_state = "config"
            return True

        if kind != PKT_FRAME:
            self._log(("discard", "unknown type", kind))
            self.parse_state = end_state
            return True

        count = (data >> 16) & 0x1FF
        if not self.config_valid:
            self._log(("discard", "no config"))
            self.parse_state = end_state
            return True
        if count > MAX_PRIMS:
            self._log(("discard", "count", count))
            self.parse_state = end_state
            return True

        bank = self.free_bank(self.late_bank)
        if bank is None:
            if not self.stalled:
                self._log(("stall",))
            return False

        self.bank_state[bank] = LOADING
        self.loading_bank = bank
        self.loading_config = self.pending_config
        self.packet_count = count
        self.packet_beats = []
        self.packet_prims = []
        self._log(("frame_start", bank, count))
        if count == 0:
            if last:
                self._complete_frame()
            else:
                self._drop_frame("no tlast")
            self.parse_state = end_state
        elif last:
            self._drop_frame("short")
            self.parse_state = "header"
        else:
            self.parse_state = "frame"
        return True

    def _apply_config(self):
        header, beat1, beat2 = self.packet_beats
        width = (header >> 16) & 0xFF
        strips = (header >> 32) & 0x1FF
        if not (1 <= width <= MAX_WIDTH_WORDS and strips >= 1):
            self._log(("config_dropped", "fields"))
            return
        values = [to_signed(beat1 >> (24 * i), 24) for i in range(5)]
        values += [to_signed(beat2 >> (24 * i), 24) for i in range(4)]
        h = tuple(tuple(values[3 * i:3 * i + 3]) for i in range(3))
        self.pending_config = Config(width, strips, h)
        self.config_valid = True
        self._log(("config", width, strips))

    def _complete_frame(self):
        bank = self.loading_bank
        self.frames_loaded += 1
        self.bank_frame[bank] = Frame(self.loading_config, tuple(self.packet_prims))
        self.bank_state[bank] = WAITING
        self.bank_age[bank] = self.frames_loaded
        self.loading_bank = None
        self._log(("frame_complete", bank, self.packet_count))

    def _drop_frame(self, reason):
        bank = self.loading_bank
        self.bank_state[bank] = EMPTY
        self.dropped_bank = bank
        self.loading_bank = None
        self._log(("frame_dropped", bank, reason))
