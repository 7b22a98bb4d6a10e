"""Reference model of the Aisne-PDAF statistics engine, at row and band level."""

import argparse
import sys
from dataclasses import dataclass, field

ROW_BEATS = 1024
BINS = 1024
WINDOWS = 8
WINDOW_BINS = 128
SHIFTS = tuple(range(-16, 16))
UNITY_GAIN = 1024
CURVE_WORDS = WINDOWS * (len(SHIFTS) + 2)

SAMPLE_MASK = 0xFFF
GAIN_MASK = 0xFFF
SUM_LIMIT = 1 << 24
WORD_MASK = 0xFFFFFFFF

TAG_IMAGE = 0b00
TAG_PD = 0b01
TAG_RESERVED = 0b10
TAG_FRAME_START = 0b11


# Bins

def beat_samples(data):
    return [(data >> (12 * lane)) & SAMPLE_MASK for lane in range(4)]


def beat_word(samples):
    word = 0
    for lane, value in enumerate(samples):
        word |= (value & SAMPLE_MASK) << (12 * lane)
    return word


def beat_bins(data, black_level):
    lanes = [max(value - black_level, 0) for value in beat_samples(data)]
    return lanes[0] + lanes[2], lanes[1] + lanes[3]


def row_bins(beats, black_level):
    left = []
    right = []
    for data in beats:
        left_bin, right_bin = beat_bins(data, black_level)
        left.append(left_bin)
        right.append(right_bin)
    return left, right


# Rows

@dataclass
class Cycle:
    valid: bool
    tag: int = 0
    data: int = 0
    request_busy: bool = False


@dataclass
class Row:
    tag: int
    beats: list = field(default_factory=list)
    request_busy: bool = False


def split_rows(cycles):
    rows = []
    current = None
    for cycle in cycles:
        if not cycle.valid:
            if current is not None:
                rows.append(current)
                current = None
            continue
        if current is not None and current.tag != cycle.tag:
            rows.append(current)
            current = None
        if current is None:
            # The busy state that counts is the one seen at the row's first beat.
            current = Row(cycle.tag, [], cycle.request_busy)
        current.beats.append(cycle.data)
    if current is not None:
        rows.append(current)
    return rows


def is_pd_row(tag):
    return tag in (TAG_PD, TAG_FRAME_START)


def row_complete(row):
    return len(row.beats) == ROW_BEATS


# Gains and compensation

def compensate(bins, gains):
    return [(value * gain) >> 10 for value, gain in zip(bins, gains)]


def gain_words(left_gains, right_gains):
    words = []
    for word in range(BINS // 2):
        low = (left_gains[2 * word] & GAIN_MASK) | (left_gains[2 * word + 1] & GAIN_MASK) << 12
        high = (right_gains[2 * word] & GAIN_MASK) | (right_gains[2 * word + 1] & GAIN_MASK) << 12
        words.append((low, high))
    return words


# Band sums

def add_row(sums, compensated):
    result = [total + value for total, value in zip(sums, compensated)]
    if max(result) >= SUM_LIMIT:
        raise OverflowError("band sum exceeds 24 bits")
    return result


def accumulator_words(sums):
    return [sums[2 * word] | sums[2 * word + 1] << 24 for word in range(BINS // 2)]


# Curves and minima

def right_bin(right, index, edge):
    if 0 <= index < len(right):
        return right[index]
    if edge == "zero":
        return 0
    return right[min(max(index, 0), len(right) - 1)]


def window_curve(left, right, window, edge="clamp"):
    first = window * WINDOW_BINS
    curve = []
    for shift in SHIFTS:
        total = 0
        for index in range(first, first + WINDOW_BINS):
            total += abs(left[index] - right_bin(right, index + shift, edge))
        curve.append(total)
    return curve


def curves(left, right, edge="clamp"):
    return [window_curve(left, right, window, edge) for window in range(WINDOWS)]


def minimum(curve):
    # Strict comparison in shift order keeps the most negative shift on a tie.
    best_value = curve[0]
    best_shift = SHIFTS[0]
    for shift, value in zip(SHIFTS, curve):
        if value < best_value:
            best_value = value
            best_shift = shift
    return best_value, best_shift


# Stream words

def header_word(rows, number, frame, frame_end):
    return (rows & 0xFF) | (number & 0xFF) << 8 | (frame & 0xFF) << 16 | int(frame_end) << 24


def decode_header(word):
    return {
        "rows": word & 0xFF,
        "number": (word >> 8) & 0xFF,
        "frame": (word >> 16) & 0xFF,
        "frame_end": bool((word >> 24) & 1),
    }


def curve_memory(band_curves):
    memory = []
    for curve in band_curves:
        memory.extend(curve)
        value, shift = minimum(curve)
        memory.append(value)
        memory.append(shift & WORD_MASK)
    return memory


@dataclass
class Band:
    rows: int
    number: int
    frame: int
    frame_end: bool
    left: list
    right: list

    def header(self):
        return header_word(self.rows, self.number, self.frame, self.frame_end)

    def curves(self, edge="clamp"):
        return curves(self.left, self.right, edge)

    def words(self):
        return [self.header()] + curve_memory(self.curves())


# Input side (clk_rd)

@dataclass
class Request:
    frame_start: bool
    last: bool
    left: list = None
    right: list = None

    @property
    def close(self):
        return self.left is None


class InputSide:
    def __init__(self):
        self.enabled = False
        self.black_level = 0
        self.frame_rows = 0
        self.rows_dropped = 0
        self.rows_discarded = 0
        self.waiting = True
        self.frame_count = 0
        self.frame_start = False

    def enable(self, black_level, frame_rows):
        self.enabled = True
        self.black_level = black_level & SAMPLE_MASK
        self.frame_rows = frame_rows & 0xFFF
        self.waiting = True
        self.frame_count = 0
        self.frame_start = False

    def disable(self):
        self.enabled = False

    def row(self, row):
        if not self.enabled or not is_pd_row(row.tag):
            return []
        if self.waiting and row.tag != TAG_FRAME_START:
            self.rows_dropped += 1
            return []

        if row.tag == TAG_FRAME_START:
            self.waiting = False
            self.frame_count = 0
            self.frame_start = True
        self.frame_count += 1
        last = self.frame_rows != 0 and self.frame_count == self.frame_rows

        if row.request_busy:
            self.rows_dropped += 1
        elif not row_complete(row):
            self.rows_discarded += 1
        else:
            left, right = row_bins(row.beats, self.black_level)
            request = Request(self.frame_start, last, left, right)
            self.frame_start = False
            return [request]

        if not last:
            return []
        # A lost last row still owes the core the end of the frame. A pending
        # frame-start flag stays pending for the next row's request.
        return [Request(False, True)]


# Core (clk_core)

class Core:
    def __init__(self):
        self.enabled = False
        self.band_rows = 1
        self.left_gains = [UNITY_GAIN] * BINS
        self.right_gains = [UNITY_GAIN] * BINS
        self.rows_accepted = 0
        self.bands_correlated = 0
        self.clear_band_state()

    def clear_band_state(self):
        self.started = False
        self.frame = -1
        self.number = 0
        self.open_rows = 0
        self.left_sums = [0] * BINS
        self.right_sums = [0] * BINS

    def enable(self, band_rows):
        self.enabled = True
        self.band_rows = max(band_rows & 0xFF, 1)
        self.clear_band_state()

    def disable(self):
        self.enabled = False

    def write_gains(self, word, low, high):
        if self.enabled:
            return False
        self.left_gains[2 * word] = low & GAIN_MASK
        self.left_gains[2 * word + 1] = (low >> 12) & GAIN_MASK
        self.right_gains[2 * word] = high & GAIN_MASK
        self.right_gains[2 * word + 1] = (high >> 12) & GAIN_MASK
        return True

    def close_band(self, frame_end):
        if self.open_rows == 0:
            return []
        band = Band(self.open_rows, self.number & 0xFF, self.frame & 0xFF, frame_end,
                    self.left_sums, self.right_sums)
        self.number += 1
        self.open_rows = 0
        self.left_sums = [0] * BINS
        self.right_sums = [0] * BINS
        self.bands_correlated += 1
        return [band]

    def request(self, request):
        if not self.enabled:
            return []
        if not self.started and not request.frame_start:
            return []
        self.started = True

        closed = []
        if request.frame_start:
            closed += self.close_band(False)
            self.frame += 1
            self.number = 0

        if request.close:
            closed += self.close_band(True)
            return closed

        self.left_sums = add_row(self.left_sums, compensate(request.left, self.left_gains))
        self.right_sums = add_row(self.right_sums, compensate(request.right, self.right_gains))
        self.open_rows += 1
        self.rows_accepted += 1
        if request.last or self.open_rows == self.band_rows:
            closed += self.close_band(request.last)
        return closed


# Whole engine

REGISTER_RESET = {"band_rows": 8, "frame_rows": 0, "black_level": 0}


class Engine:
    def __init__(self):
        self.registers = dict(REGISTER_RESET)
        self.enabled = False
        self.gain_refused = False
        self.input = InputSide()
        self.core = Core()
        self.bands = []

    def write_register(self, name, value):
        if self.enabled:
            return False
        self.registers[name] = value
        return True

    def write_gain_word(self, word, low, high):
        if self.enabled:
            self.gain_refused = True
            return False
        return self.core.write_gains(word, low, high)

    def write_gains(self, left_gains, right_gains):
        for word, (low, high) in enumerate(gain_words(left_gains, right_gains)):
            self.write_gain_word(word, low, high)

    def enable(self):
        if self.enabled:
            return
        self.enabled = True
        self.input.enable(self.registers["black_level"], self.registers["frame_rows"])
        self.core.enable(self.registers["band_rows"])

    def disable(self):
        self.enabled = False
        self.input.disable()
        self.core.disable()

    def rows(self, rows):
        for row in rows:
            for request in self.input.row(row):
                self.bands += self.core.request(request)

    def cycles(self, cycles):
        self.rows(split_rows(cycles))

    def words(self):
        words = []
        for band in self.bands:
            words += band.words()
        return words

    def counters(self):
        return {
            "rows_accepted": self.core.rows_accepted & 0xFFFF,
            "bands": self.core.bands_correlated & 0xFFFF,
            # from release 1.2 on the input counters stop at 65,535
            "rows_dropped": min(self.input.rows_dropped, 0xFFFF),
            "rows_discarded": min(self.input.rows_discarded, 0xFFFF),
        }


def stream_words(rows, band_rows=8, frame_rows=0, black_level=0, left_gains=None, right_gains=None):
    engine = Engine()
    engine.write_register("band_rows", band_rows)
    engine.write_register("frame_rows", frame_rows)
    engine.write_register("black_level", black_level)
    if left_gains is not None or right_gains is not None:
        engine.write_gains(left_gains or [UNITY_GAIN] * BINS, right_gains or [UNITY_GAIN] * BINS)
    engine.enable()
    engine.rows(rows)
    return engine.words()


# Stimulus patterns

class XorShift:
    def __init__(self, seed):
        self.state = (seed & WORD_MASK) or 1

    def next(self):
        state = self.state
        state ^= (state << 13) & WORD_MASK
        state ^= state >> 17
        state ^= (state << 5) & WORD_MASK
        self.state = state
        return state

    def below(self, limit):
        return self.next() % limit


def scene_profile(level, texture, seed, margin=64):
    generator = XorShift(seed)
    profile = {}
    for index in range(-margin, BINS + margin):
        value = level + generator.below(2 * texture + 1) - texture
        profile[index] = min(max(value, 0), SAMPLE_MASK)
    return profile


def scene_beats(level, texture, shift, seed):
    # Right bin j sees the scene at j - shift, so the true disparity is shift.
    profile = scene_profile(level, texture, seed)
    beats = []
    for index in range(ROW_BEATS):
        left = profile[index]
        right = profile[index - shift]
        beats.append(beat_word([left, right, left, right]))
    return beats


def flat_beats(left, right):
    return [beat_word([left, right, left, right])] * ROW_BEATS


def random_beats(seed):
    generator = XorShift(seed)
    return [beat_word([generator.below(4096) for _ in range(4)]) for _ in range(ROW_BEATS)]


# Case files

class CaseError(Exception):
    pass


def parse_options(words):
    options = {}
    plain = []
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            options[key] = int(value, 0)
        else:
            plain.append(word)
    return plain, options


def case_row_beats(pattern, arguments, options):
    if pattern == "flat":
        return flat_beats(int(arguments[0], 0), int(arguments[1], 0))
    if pattern == "scene":
        return scene_beats(options.get("level", 2048), options.get("texture", 0),
                           options.get("shift", 0), options.get("seed", 1))
    if pattern == "random":
        return random_beats(options.get("seed", 1))
    raise CaseError(f"unknown row pattern {pattern}")


def gain_range(arguments):
    first = int(arguments[0], 0) if arguments else 0
    last = int(arguments[1], 0) if len(arguments) > 1 else (first if arguments else BINS - 1)
    return range(first, last + 1)


def apply_gain_line(engine, words, table):
    phase = words[0]
    phases = ("left", "right") if phase == "both" else (phase,)
    if words[1] == "random":
        seed, low, high = (int(value, 0) for value in words[2:5])
        generator = XorShift(seed)
        for name in phases:
            table[name] = [low + generator.below(high - low + 1) for _ in range(BINS)]
    else:
        value = int(words[1], 0)
        for name in phases:
            for index in gain_range(words[2:]):
                table[name][index] = value
    engine.write_gains(table["left"], table["right"])


def run_case(lines):
    engine = Engine()
    table = {"left": [UNITY_GAIN] * BINS, "right": [UNITY_GAIN] * BINS}
    cycles = []

    def flush():
        engine.cycles(cycles)
        cycles.clear()

    for number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        try:
            if keyword in REGISTER_RESET:
                flush()
                engine.write_register(keyword, int(words[1], 0))
            elif keyword == "gain":
                flush()
                apply_gain_line(engine, words[1:], table)
            elif keyword == "enable":
                flush()
                engine.enable()
            elif keyword == "disable":
                flush()
                engine.disable()
            elif keyword == "idle":
                cycles += [Cycle(False)] * int(words[1], 0)
            elif keyword == "row":
                plain, options = parse_options(words[2:])
                tag = int(words[1], 2)
                busy = "busy" in plain
                if busy:
                    plain.remove("busy")
                beats = case_row_beats(plain[0], plain[1:], options)
                count = options.get("beats", ROW_BEATS)
                beats = (beats * (count // ROW_BEATS + 1))[:count]
                for _ in range(options.get("repeat", 1)):
                    cycles += [Cycle(True, tag, data) for data in beats]
                    cycles[-count] = Cycle(True, tag, beats[0], busy)
                    cycles += [Cycle(False)] * options.get("gap", 2)
            else:
                raise CaseError(f"unknown keyword {keyword}")
        except (IndexError, ValueError, CaseError) as error:
            raise CaseError(f"line {number}: {text.strip()}: {error}") from None
    flush()
    return engine


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Expected curve stream of a stimulus case")
    parser.add_argument("case", help="case file, for example tests/cases/bands_16_16_8.txt")
    parser.add_argument("--bands", action="store_true", help="print one line per band instead of words")
    parser.add_argument("--counters", action="store_true", help="print the status counters at the end")
    options = parser.parse_args(arguments)

    with open(options.case, encoding="ascii") as handle:
        engine = run_case(handle.readlines())

    if options.bands:
        for band in engine.bands:
            minima = [minimum(curve) for curve in band.curves()]
            shifts = " ".join(f"{shift:+d}" for _, shift in minima)
            print(f"band frame={band.frame} number={band.number} rows={band.rows} "
                  f"frame_end={int(band.frame_end)} header={band.header():08x} shifts {shifts}")
    else:
        for word in engine.words():
            print(f"{word:08x}")
    if options.counters:
        for name, value in engine.counters().items():
            print(f"{name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
