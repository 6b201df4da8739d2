import functools
import itertools

import numpy as np

LATENCY_CONSTANT = 35
CUBE_ROOT_SEGMENTS = 128
FLUSH_LINES = 5
MINIMUM_BLANKING = 16
MINIMUM_WIDTH = 64
MAXIMUM_WIDTH = 1024
MINIMUM_HEIGHT = 3

CLASS_RED = 0
CLASS_BLUE = 1
CLASS_GREEN_RED = 2
CLASS_GREEN_BLUE = 3

RED_SITE = ((0, 0), (0, 1), (1, 0), (1, 1))  # (row, column) parity of R for phases 0..3


# FIXED-POINT HELPERS

def clamp10(value):
    return min(max(value, 0), 1023)


def clamp_u8(value):
    return min(max(value, 0), 255)


def clamp_s8(value):
    return min(max(value, -128), 127)


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


# BAYER PHASE

def bayer_class(phase, y, x):
    red_row, red_column = RED_SITE[phase]
    if (y % 2, x % 2) == (red_row, red_column):
        return CLASS_RED
    if (y % 2, x % 2) == (red_row ^ 1, red_column ^ 1):
        return CLASS_BLUE
    if y % 2 == red_row:
        return CLASS_GREEN_RED
    return CLASS_GREEN_BLUE


def raw_window(raw, y, x, width, height):
    return [[int(raw[mirror(y + i - 2, height)][mirror(x + j - 2, width)]) for j in range(5)]
            for i in range(5)]


# CANDIDATES

def candidate_h(window, cls):
    def w(di, dj):
        return window[di + 2][dj + 2]

    if cls in (CLASS_RED, CLASS_BLUE):
        green = clamp10((2 * (w(0, -1) + w(0, 1)) + 2 * w(0, 0) - w(0, -2) - w(0, 2) + 2) >> 2)
        diagonal = 0
        for di in (-1, 1):
            for dj in (-1, 1):
                diagonal += 2 * w(di, dj) - w(di, 0) - w(di, 2 * dj)
        other = clamp10(green + ((diagonal + 4) >> 3))
        if cls == CLASS_RED:
            return w(0, 0), green, other
        return other, green, w(0, 0)

    green = w(0, 0)
    across = sum(2 * w(0, dj) - w(0, 0) - w(0, 2 * dj) for dj in (-1, 1))
    along = sum(2 * w(di, 0) - w(di, -1) - w(di, 1) for di in (-1, 1))
    horizontal_pair = clamp10(green + ((across + 2) >> 2))
    vertical_pair = clamp10(green + ((along + 2) >> 2))
    if cls == CLASS_GREEN_RED:
        return horizontal_pair, green, vertical_pair
    return vertical_pair, green, horizontal_pair


TRANSPOSED_CLASS = (CLASS_RED, CLASS_BLUE, CLASS_GREEN_BLUE, CLASS_GREEN_RED)


def candidate_v(window, cls):
    transposed = [[window[j][i] for j in range(5)] for i in range(5)]
    return candidate_h(transposed, TRANSPOSED_CLASS[cls])


# CUBE ROOT

def integer_cube_root(value):
    root = int(round(value ** (1.0 / 3.0)))
    while root ** 3 > value:
        root -= 1
    while (root + 1) ** 3 <= value:
        root += 1
    return root


@functools.lru_cache(maxsize=None)
def _cube_root_table(segments):
    if segments not in (32, 64, 128):
        raise ValueError(f"segments must be 32, 64 or 128, not {segments}")
    table = [565]
    for k in range(1, segments + 1):
        value = (1 << 36) * k // segments
        root = integer_cube_root(value)
        if 8 * value >= (2 * root + 1) ** 3:
            root += 1
        table.append(root)
    return tuple(table)


def cube_root_table(segments):
    return list(_cube_root_table(segments))


def cube_root(t, segments):
    if not 0 <= t <= 4095:
        raise ValueError(f"cube root operand {t} outside 0..4095")
    table = _cube_root_table(segments)
    shift = (4096 // segments).bit_length() - 1
    k = t >> shift
    fraction = t & ((1 << shift) - 1)
    step = table[k + 1] - table[k]
    return table[k] + ((step * fraction + (1 << (shift - 1))) >> shift)


# CIELAB

def lab_convert(r, g, b, segments=CUBE_ROOT_SEGMENTS):
    t_x = (1777 * r + 1541 * g + 778 * b + 512) >> 10
    t_y = (871 * r + 2929 * g + 296 * b + 512) >> 10
    t_z = (73 * r + 448 * g + 3575 * b + 512) >> 10
    f_x = cube_root(t_x, segments)
    f_y = cube_root(t_y, segments)
    f_z = cube_root(t_z, segments)
    light = clamp_u8((1183 * f_y - 668467 + 8192) >> 14)
    green_red = clamp_s8((125 * (f_x - f_y) + 512) >> 10)
    blue_yellow = clamp_s8((25 * (f_y - f_z) + 256) >> 9)
    return light, green_red, blue_yellow


# HOMOGENEITY AND DIRECTION

def _distances(centre, neighbour):
    light = abs(centre[0] - neighbour[0])
    chroma = (centre[1] - neighbour[1]) ** 2 + (centre[2] - neighbour[2]) ** 2
    return light, chroma


def homogeneity(centre_h, centre_v, neighbours_h, neighbours_v):
    distances_h = [_distances(centre_h, n) for n in neighbours_h]
    distances_v = [_distances(centre_v, n) for n in neighbours_v]
    epsilon_light = min(max(distances_h[0][0], distances_h[1][0]),
                        max(distances_v[2][0], distances_v[3][0]))
    epsilon_chroma = min(max(distances_h[0][1], distances_h[1][1]),
                         max(distances_v[2][1], distances_v[3][1]))
    count_h = sum(1 for light, chroma in distances_h
                  if light <= epsilon_light and chroma <= epsilon_chroma)
    count_v = sum(1 for light, chroma in distances_v
                  if light <= epsilon_light and chroma <= epsilon_chroma)
    return count_h, count_v


def direction(counts_h, counts_v):
    sum_h = sum(sum(row) for row in counts_h)
    sum_v = sum(sum(row) for row in counts_v)
    return 1 if sum_v > sum_h else 0


# MEDIAN

def median9(values):
    flat = []
    for value in values:
        if isinstance(value, (list, tuple)):
            flat.extend(value)
        else:
            flat.append(value)
    if len(flat) != 9:
        raise ValueError("median9 takes nine values")
    return sorted(flat)[4]


def median_pixel(dr3x3, db3x3, green):
    red = clamp10(green + median9(dr3x3))
    blue = clamp10(green + median9(db3x3))
    return red, green, blue


# WHOLE FRAME

def _neighbourhood(grid, y, x, width, height):
    return [[grid[mirror(y + i, height)][mirror(x + j, width)] for j in (-1, 0, 1)]
            for i in (-1, 0, 1)]


def frame_stages(raw, width, height, phase, segments=CUBE_ROOT_SEGMENTS):
    """Every intermediate map of one frame, as lists of rows."""
    rows = range(height)
    columns = range(width)
    raw = [[int(raw[y][x]) for x in columns] for y in rows]

    candidates_h = [[None] * width for _ in rows]
    candidates_v = [[None] * width for _ in rows]
    for y in rows:
        for x in columns:
            window = raw_window(raw, y, x, width, height)
            cls = bayer_class(phase, y, x)
            candidates_h[y][x] = candidate_h(window, cls)
            candidates_v[y][x] = candidate_v(window, cls)

    lab_cache = {}

    def lab(pixel):
        if pixel not in lab_cache:
            lab_cache[pixel] = lab_convert(*pixel, segments=segments)
        return lab_cache[pixel]

    lab_h = [[lab(p) for p in row] for row in candidates_h]
    lab_v = [[lab(p) for p in row] for row in candidates_v]

    counts_h = [[0] * width for _ in rows]
    counts_v = [[0] * width for _ in rows]
    for y in rows:
        for x in columns:
            places = ((y, mirror(x - 1, width)), (y, mirror(x + 1, width)),
                      (mirror(y - 1, height), x), (mirror(y + 1, height), x))
            counts_h[y][x], counts_v[y][x] = homogeneity(
                lab_h[y][x], lab_v[y][x],
                [lab_h[i][j] for i, j in places], [lab_v[i][j] for i, j in places])

    vertical = [[direction(_neighbourhood(counts_h, y, x, width, height),
                           _neighbourhood(counts_v, y, x, width, height))
                 for x in columns] for y in rows]
    selected = [[candidates_v[y][x] if vertical[y][x] else candidates_h[y][x]
                 for x in columns] for y in rows]

    red_difference = [[p[0] - p[1] for p in row] for row in selected]
    blue_difference = [[p[2] - p[1] for p in row] for row in selected]
    output = [[median_pixel(_neighbourhood(red_difference, y, x, width, height),
                            _neighbourhood(blue_difference, y, x, width, height),
                            selected[y][x][1])
               for x in columns] for y in rows]

    return {
        "candidates_h": candidates_h, "candidates_v": candidates_v,
        "lab_h": lab_h, "lab_v": lab_v,
        "counts_h": counts_h, "counts_v": counts_v,
        "vertical": vertical, "selected": selected, "output": output,
    }


def demosaic_frame(raw, width, height, phase, segments=CUBE_ROOT_SEGMENTS):
    if not MINIMUM_WIDTH <= width <= MAXIMUM_WIDTH or height < MINIMUM_HEIGHT:
        raise ValueError(f"frame {width}x{height} outside the supported sizes")
    output = frame_stages(raw, width, height, phase, segments)["output"]
    pixels = np.array(output, dtype=np.int32).reshape(height, width, 3)
    return pixels[:, :, 0], pixels[:, :, 1], pixels[:, :, 2]


# LINE CONTROL AND TIMING

STATUS_SHORT_LINE = 0
STATUS_LONG_LINE = 1
STATUS_SHORT_FRAME = 2
STATUS_EXTRA_ROW = 3
STATUS_FLUSH_OVERRUN = 4
STATUS_SHORT_BLANKING = 5
STATUS_NO_CONFIG = 6
STATUS_COMMIT_REJECTED = 7

IDLE = "idle"
RECEIVE = "receive"
FLUSH = "flush"

CONFIG_SETTLE = 400   # cycles from an APB action to the first frame start that surely sees its set
CONFIG_GUARD = 20     # a frame start closer than this to an APB action surely does not


class FrameConfig:
    def __init__(self, width, height, phase):
        self.width = width
        self.height = height
        self.phase = phase

    def valid(self):
        return MINIMUM_WIDTH <= self.width <= MAXIMUM_WIDTH and self.height >= MINIMUM_HEIGHT

    def __repr__(self):
        return f"FrameConfig({self.width}, {self.height}, {self.phase})"


class Frame:
    def __init__(self, config):
        self.width = config.width
        self.height = config.height
        self.phase = config.phase
        self.raw = np.zeros((config.height, config.width), dtype=np.int32)
        self.row_starts = []
        self.flush_starts = []

    def line_start_of(self, row):
        if row < len(self.row_starts):
            return self.row_starts[row]
        if self.height <= row < self.height + FLUSH_LINES and self.flush_starts:
            return self.flush_starts[row - self.height]
        return None


class AmbiguousStimulus(Exception):
    pass


class LineControl:
    """Cycle model of the core's line control for one input trace."""

    def __init__(self, config_changes, core_resets=()):
        self.config_changes = sorted(config_changes, key=lambda change: change[0])
        self.core_resets = sorted(core_resets)
        self.frames = []
        self.events = []

    def _flag(self, cycle, bit):
        self.events.append((cycle, bit))

    def _in_reset(self, cycle):
        return any(start <= cycle < start + length for start, length in self.core_resets)

    def _check_unambiguous(self, cycle):
        for change_cycle, _, uncertain_from in self.config_changes:
            if uncertain_from <= cycle < change_cycle:
                raise AmbiguousStimulus(f"frame start at cycle {cycle} too close to a set change")
        for start, length in self.core_resets:
            if start + length <= cycle < start + length + CONFIG_GUARD:
                raise AmbiguousStimulus(f"frame start at cycle {cycle} while the reset releases")

    def run(self, cycles):
        state = IDLE
        frame = None
        core_set = None
        dropping = False
        long_window = False
        ignored_line = False
        last_start = None
        row_start = None
        flush_end = None
        change_index = 0

        for cycle, (valid, line_start, frame_start, data) in enumerate(cycles):
            while (change_index < len(self.config_changes)
                   and self.config_changes[change_index][0] <= cycle):
                core_set = self.config_changes[change_index][1]
                change_index += 1

            if self._in_reset(cycle):
                state, frame, core_set = IDLE, None, None
                dropping = long_window = ignored_line = False
                last_start = row_start = flush_end = None
                continue

            if state == FLUSH and cycle == flush_end:
                state = IDLE

            # columns of the active row
            in_row = False
            if row_start is not None and row_start < cycle < row_start + frame.width:
                in_row = True
                column = cycle - row_start
                row = len(frame.row_starts) - 1
                if valid:
                    frame.raw[row, column] = data
                else:
                    self._flag(cycle, STATUS_SHORT_LINE)
                if cycle == row_start + frame.width - 1:
                    row_start = None
                    long_window = True

            # line starts
            if valid and line_start:
                long_window = False
                ignored_line = False
                if dropping and not frame_start:
                    continue
                if (state != IDLE and last_start is not None
                        and cycle - last_start < frame.width + MINIMUM_BLANKING):
                    self._flag(cycle, STATUS_SHORT_BLANKING)
                    # The ignored line may start inside the active row, which still samples its
                    # own W columns. Its pixels after that row raise no long_line.
                    ignored_line = True
                    continue

                if frame_start:
                    self._check_unambiguous(cycle)
                    if state == FLUSH:
                        self._flag(cycle, STATUS_FLUSH_OVERRUN)
                        dropping = True
                        continue
                    if state == RECEIVE:
                        self._flag(cycle, STATUS_SHORT_FRAME)
                    if core_set is None:
                        self._flag(cycle, STATUS_NO_CONFIG)
                        dropping = True
                        state, frame = IDLE, None
                        continue
                    dropping = False
                    frame = Frame(core_set)
                    self.frames.append(frame)
                    state = RECEIVE
                elif state == IDLE:
                    continue
                elif state == FLUSH:
                    self._flag(cycle, STATUS_EXTRA_ROW)
                    continue

                row = len(frame.row_starts)
                frame.row_starts.append(cycle)
                frame.raw[row, 0] = data
                last_start = cycle
                row_start = cycle
                if row == frame.height - 1:
                    period = cycle - frame.row_starts[-2]
                    frame.flush_starts = [cycle + k * period for k in range(1, FLUSH_LINES + 1)]
                    flush_end = cycle + (FLUSH_LINES + 1) * period
                    state = FLUSH
                continue

            # stray pixels
            if valid and not in_row and long_window and not ignored_line and state != IDLE:
                self._flag(cycle, STATUS_LONG_LINE)

        return self


def expected_outputs(frames, cycle_count, core_resets=(), latency=LATENCY_CONSTANT,
                     segments=CUBE_ROOT_SEGMENTS):
    """Per-cycle output trace: None, or (frame_start, line_start, red, green, blue)."""
    outputs = [None] * cycle_count
    reset_starts = sorted(start for start, _ in core_resets)

    for frame in frames:
        emitted_rows = [y for y in range(frame.height) if frame.line_start_of(y + FLUSH_LINES) is not None]
        if not emitted_rows:
            continue
        red, green, blue = demosaic_frame(frame.raw, frame.width, frame.height, frame.phase, segments)
        accepted = frame.row_starts[0]
        cut = next((start for start in reset_starts if start > accepted), None)

        for y in emitted_rows:
            base = frame.line_start_of(y + FLUSH_LINES) + latency
            for x in range(frame.width):
                cycle = base + x
                if cycle >= cycle_count or (cut is not None and cycle >= cut):
                    break
                if outputs[cycle] is not None:
                    raise AmbiguousStimulus(f"two output pixels in cycle {cycle}")
                outputs[cycle] = (int(y == 0 and x == 0), int(x == 0),
                                  int(red[y, x]), int(green[y, x]), int(blue[y, x]))
    return outputs


# APB REGISTERS

ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_WIDTH = 0x008
ADDRESS_HEIGHT = 0x00C
ADDRESS_PHASE = 0x010
ADDRESS_STATUS = 0x014
ADDRESS_CONFIG_STATE = 0x018
ADDRESS_ACTIVE_WIDTH = 0x01C
ADDRESS_ACTIVE_HEIGHT = 0x020
ADDRESS_ACTIVE_PHASE = 0x024
ID_VALUE = 0x46444D53

STATUS_GUARD_BEFORE = 64   # core status events kept this far ahead of a STATUS access
STATUS_GUARD_AFTER = 300   # and this far behind it, because a group of accesses takes time


class ApbAction:
    """One entry of a configuration group: write, read (compare) or configure."""

    def __init__(self, kind, address=0, data=None, config=None):
        self.kind = kind
        self.address = address
        self.data = data
        self.config = config

    @staticmethod
    def write(address, data):
        return ApbAction("write", address, data)

    @staticmethod
    def read(address):
        return ApbAction("read", address)

    @staticmethod
    def configure(width, height, phase):
        return ApbAction("configure", config=FrameConfig(width, height, phase))


class CaseResult:
    def __init__(self, outputs, status, frames, events):
        self.outputs = outputs
        self.status = status
        self.frames = frames
        self.events = events


def simulate(cycles, groups, points, core_resets=(), apb_resets=(), latency=LATENCY_CONSTANT,
             segments=CUBE_ROOT_SEGMENTS, startup=0):
    """Expected outputs and final STATUS of one case.

    groups[startup] runs before cycle 0. points holds (cycle, group index) for the others.
    Read actions get their expected data filled in.
    """
    timeline = [(0, 1, "group", startup)]
    timeline += [(cycle, 1, "group", index) for cycle, index in points]
    timeline += [(start, 0, "apb_reset", length) for start, length in apb_resets]
    timeline += [(start, 2, "core_reset", length) for start, length in core_resets]
    timeline += [(start + length, 3, "core_release", length) for start, length in core_resets]
    timeline.sort(key=lambda item: (item[0], item[1]))

    # pclk side and the sets the core receives
    staging = FrameConfig(1024, 1024, 0)
    committed = None
    changes = []
    pclk_events = []
    status_accesses = []
    sequence = itertools.count()

    def core_set_at(cycle):
        current = None
        for change_cycle, config, uncertain_from in sorted(changes, key=lambda c: c[0]):
            if uncertain_from <= cycle < change_cycle:
                raise AmbiguousStimulus(f"register read at cycle {cycle} while a set is in flight")
            if change_cycle <= cycle:
                current = config
        return current

    def commit(cycle):
        nonlocal committed
        if not staging.valid():
            pclk_events.append((cycle, next(sequence), STATUS_COMMIT_REJECTED))
            return
        committed = FrameConfig(staging.width, staging.height, staging.phase)
        if cycle == 0 and not changes:
            changes.append((0, committed, 0))
        else:
            changes.append((cycle + CONFIG_SETTLE, committed, cycle + CONFIG_GUARD))

    for cycle, _, kind, argument in timeline:
        if kind == "apb_reset":
            staging = FrameConfig(1024, 1024, 0)
            committed = None
            status_accesses.append((cycle, next(sequence), "reset", argument))
        elif kind == "core_reset":
            changes.append((cycle, None, cycle))
        elif kind == "core_release":
            if committed is not None:
                changes.append((cycle + CONFIG_SETTLE, committed, cycle))
        else:
            # A configure action polls until the core holds a set, so later reads see core_ready.
            configured = False
            for action in groups[argument]:
                if action.kind == "configure":
                    staging = FrameConfig(action.config.width, action.config.height,
                                          action.config.phase)
                    commit(cycle)
                    configured = True
                elif action.kind == "write":
                    address, data = action.address, action.data
                    if address == ADDRESS_CTRL and data & 1:
                        commit(cycle)
                    elif address == ADDRESS_WIDTH:
                        staging.width = data & 0x7FF
                    elif address == ADDRESS_HEIGHT:
                        staging.height = data & 0xFFF
                    elif address == ADDRESS_PHASE:
                        staging.phase = data & 0x3
                    elif address == ADDRESS_STATUS:
                        status_accesses.append((cycle, next(sequence), "clear", data & 0xFF))
                else:
                    address = action.address
                    active = committed or FrameConfig(0, 0, 0)
                    values = {
                        ADDRESS_ID: ID_VALUE,
                        ADDRESS_WIDTH: staging.width,
                        ADDRESS_HEIGHT: staging.height,
                        ADDRESS_PHASE: staging.phase,
                        ADDRESS_ACTIVE_WIDTH: active.width,
                        ADDRESS_ACTIVE_HEIGHT: active.height,
                        ADDRESS_ACTIVE_PHASE: active.phase,
                    }
                    if address == ADDRESS_STATUS:
                        status_accesses.append((cycle, next(sequence), "read", action))
                    elif address == ADDRESS_CONFIG_STATE:
                        ready = configured or core_set_at(cycle) is not None
                        action.data = int(committed is not None) | (int(ready) << 3)
                    else:
                        action.data = values.get(address, 0)

    # core side
    control = LineControl(changes, core_resets).run(cycles)
    outputs = expected_outputs(control.frames, len(cycles), core_resets, latency, segments)

    # STATUS
    for access_cycle, _, kind, argument in status_accesses:
        reach = argument if kind == "reset" else 0
        for event_cycle, _ in control.events:
            if access_cycle - STATUS_GUARD_BEFORE <= event_cycle < access_cycle + reach + STATUS_GUARD_AFTER:
                raise AmbiguousStimulus(f"status event at {event_cycle} near an access at {access_cycle}")

    # Core events never share a cycle with an access, so sequence numbers only order the pclk side.
    timeline = [(cycle, -1, "event", bit) for cycle, bit in control.events]
    timeline += [(cycle, order, "event", bit) for cycle, order, bit in pclk_events]
    timeline += status_accesses
    status = 0
    for _, _, kind, argument in sorted(timeline, key=lambda item: (item[0], item[1])):
        if kind == "event":
            status |= 1 << argument
        elif kind == "reset":
            status = 0
        elif kind == "clear":
            status &= ~argument
        else:
            argument.data = status

    events = sorted(control.events + [(cycle, bit) for cycle, _, bit in pclk_events])
    return CaseResult(outputs, status, control.frames, events)
