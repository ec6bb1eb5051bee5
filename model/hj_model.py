"""Reference model of mariestad-hj as seen at the top's ports.

Run as a script on a beats file (python3 model/hj_model.py FILE.beats [--hot-min N]) to print
the expected results and passes in the formats of tests/cases.
"""

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "hj_pkg.sv"

PASS_SKETCH = 0
PASS_BUILD = 1
PASS_PROBE = 2
PASS_NONE = 3

KIND_COLD_MATCH = 0
KIND_HOT_MATCH = 1
KIND_COLD_SPILL = 2
KIND_HOT_SPILL = 3

ANY_LANE = 8
TUPLES_PER_BEAT = 4
MASK32 = 0xFFFFFFFF


@dataclass(frozen=True)
class Sizes:
    hot_keys: int
    sketch_entries: int
    count_bits: int
    lanes: int
    lane_bits: int
    buckets: int
    slots: int
    hot_entries: int
    hot_min_reset: int
    h3_rows: tuple


def read_package(path=PACKAGE):
    text = Path(path).read_text()

    def integer(name):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if match is None:
            raise ValueError(f"{name} not found in {path}")
        return int(match.group(1))

    hot_keys = integer("HOT_KEYS")
    match = re.search(r"localparam\s+int\s+SKETCH_ENTRIES\s*=\s*(\d+)\s*\*\s*HOT_KEYS\s*;", text)
    if match is not None:
        sketch_entries = int(match.group(1)) * hot_keys
    else:
        sketch_entries = integer("SKETCH_ENTRIES")

    match = re.search(r"HOT_MIN_RESET\s*=\s*\d+'d(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"HOT_MIN_RESET not found in {path}")
    hot_min_reset = int(match.group(1))

    match = re.search(r"function automatic logic \[10:0\] h3_row.*?endfunction", text, re.S)
    if match is None:
        raise ValueError(f"h3_row not found in {path}")
    found = dict(re.findall(r"(\d+): return 11'h([0-9a-fA-F]+);", match.group(0)))
    if sorted(map(int, found)) != list(range(32)):
        raise ValueError(f"h3_row in {path} does not give exactly rows 0 to 31")
    rows = tuple(int(found[str(index)], 16) for index in range(32))

    sizes = Sizes(
        hot_keys=hot_keys,
        sketch_entries=sketch_entries,
        count_bits=integer("COUNT_BITS"),
        lanes=integer("LANES"),
        lane_bits=integer("LANE_BITS"),
        buckets=integer("BUCKETS"),
        slots=integer("SLOTS"),
        hot_entries=integer("HOT_ENTRIES"),
        hot_min_reset=hot_min_reset,
        h3_rows=rows,
    )
    if sizes.lanes != 1 << sizes.lane_bits:
        raise ValueError("LANES is not 2 ** LANE_BITS")
    return sizes


class Hash:
    """H3 hash of a 32-bit key, looked up a byte at a time."""

    def __init__(self, sizes):
        self.lane_bits = sizes.lane_bits
        self.lane_mask = sizes.lanes - 1
        self.bucket_mask = sizes.buckets - 1
        self.tables = []
        for byte_index in range(4):
            table = []
            for value in range(256):
                hash_value = 0
                for bit in range(8):
                    if value >> bit & 1:
                        hash_value ^= sizes.h3_rows[8 * byte_index + bit]
                table.append(hash_value)
            self.tables.append(table)

    def value(self, key):
        return (self.tables[0][key & 0xFF]
                ^ self.tables[1][key >> 8 & 0xFF]
                ^ self.tables[2][key >> 16 & 0xFF]
                ^ self.tables[3][key >> 24 & 0xFF])

    def lane(self, key):
        return self.value(key) & self.lane_mask

    def bucket(self, key):
        return self.value(key) >> self.lane_bits & self.bucket_mask


class Sketch:
    """Space-saving sketch with the error each entry inherited."""

    def __init__(self, entries, count_bits=20):
        self.count_limit = (1 << count_bits) - 1
        self.keys = [0] * entries
        self.counts = [0] * entries
        self.errors = [0] * entries
        self.where = {}

    def apply(self, key):
        index = self.where.get(key)
        if index is not None:
            if self.counts[index] == self.count_limit:
                raise OverflowError("sketch count overflow")
            self.counts[index] += 1
            return

        # smallest count, lowest number among equals
        smallest = min(self.counts)
        index = self.counts.index(smallest)
        if smallest == self.count_limit:
            raise OverflowError("sketch count overflow")
        if self.counts[index] > 0:
            del self.where[self.keys[index]]
        self.keys[index] = key
        self.errors[index] = smallest
        self.counts[index] = smallest + 1
        self.where[key] = index

    def entries(self):
        return list(zip(self.keys, self.counts, self.errors))


@dataclass(frozen=True)
class HotRun:
    key: int
    base: int
    length: int


def freeze(sketch, hot_min, hot_keys, hot_entries):
    """Hot set and run allocation from a sketch at the end of its pass."""
    # empty entries hold no key, so they never qualify
    qualifying = [
        index for index, (key, count, error) in enumerate(sketch.entries())
        if count > 0 and count - error >= hot_min
    ]
    qualifying.sort(key=lambda index: (-(sketch.counts[index] - sketch.errors[index]), index))

    runs = []
    base = 0
    for index in qualifying:
        if len(runs) == hot_keys or base == hot_entries:
            break
        length = min(sketch.counts[index], hot_entries - base)
        runs.append(HotRun(sketch.keys[index], base, length))
        base += length
    return runs


@dataclass(frozen=True)
class Result:
    pass_index: int
    kind: int
    lane: int
    key: int
    build_row: int
    probe_row: int

    def line(self):
        return (f"{self.pass_index} {self.kind} {self.lane} "
                f"{self.key:08x} {self.build_row:08x} {self.probe_row:08x}")


@dataclass(frozen=True)
class PassRecord:
    pass_index: int
    pass_type: int
    results: int
    hot_keys: int
    build_cycle_bound: int

    def line(self):
        return f"{self.pass_index} {self.pass_type} {self.results} {self.hot_keys}"


def unpack_tuples(tdata):
    tuples = []
    for index in range(TUPLES_PER_BEAT):
        word = tdata >> (64 * index)
        tuples.append((word & MASK32, word >> 32 & MASK32))
    return tuples


class Engine:
    """The engine after a core reset, fed one accepted ingress beat at a time."""

    def __init__(self, hot_min=None, sizes=None):
        self.sizes = sizes if sizes is not None else read_package()
        self.hash = Hash(self.sizes)
        self.hot_min_register = self.sizes.hot_min_reset if hot_min is None else hot_min
        self.hot_min = self.hot_min_register
        self.sketch = Sketch(self.sizes.sketch_entries, self.sizes.count_bits)
        self.runs = []
        self.hot_index = {}
        self.run_tuples = []
        self.clear_tables()
        self.pass_type = None
        self.pass_index = 0
        self.pass_start = 0
        self.pass_bound = 0
        self.results = []
        self.passes = []
        self.tkeep_errors = 0

    def clear_tables(self):
        self.buckets = [[[] for _ in range(self.sizes.buckets)] for _ in range(self.sizes.lanes)]
        self.run_tuples = [[] for _ in self.runs]

    def write_hot_min(self, value):
        # the next pass to start takes it
        self.hot_min_register = value & ((1 << self.sizes.count_bits) - 1)

    def emit(self, kind, lane, key, build_row, probe_row):
        self.results.append(Result(self.pass_index, kind, lane, key, build_row, probe_row))

    def beat(self, tuser, tlast, tkeep, tdata):
        if self.pass_type is None:
            self.pass_type = tuser & 3
            self.hot_min = self.hot_min_register
            self.pass_start = len(self.results)
            self.pass_bound = 0
            if self.pass_type == PASS_SKETCH:
                self.sketch = Sketch(self.sizes.sketch_entries, self.sizes.count_bits)

        # tkeep check
        present = []
        malformed = False
        for index, (key, row) in enumerate(unpack_tuples(tdata)):
            enables = tkeep >> (8 * index) & 0xFF
            if enables == 0xFF:
                present.append((key, row))
            elif enables != 0:
                malformed = True
        if malformed:
            self.tkeep_errors = (self.tkeep_errors + 1) & MASK32

        # tuples in order
        if self.pass_type == PASS_SKETCH:
            for key, row in present:
                self.sketch.apply(key)
        elif self.pass_type == PASS_BUILD:
            self.pass_bound += self.beat_cycle_bound(present)
            for key, row in present:
                self.build(key, row)
        elif self.pass_type == PASS_PROBE:
            for key, row in present:
                self.probe(key, row)

        if tlast:
            self.end_pass()

    def beat_cycle_bound(self, present):
        hot = 0
        cold = [0] * self.sizes.lanes
        for key, row in present:
            if key in self.hot_index:
                hot += 1
            else:
                cold[self.hash.lane(key)] += 1
        return hot + max(cold)

    def build(self, key, row):
        hot = self.hot_index.get(key)
        if hot is not None:
            tuples = self.run_tuples[hot]
            if len(tuples) < self.runs[hot].length:
                tuples.append((key, row))
            else:
                self.emit(KIND_HOT_SPILL, ANY_LANE, key, row, 0)
            return

        lane = self.hash.lane(key)
        bucket = self.buckets[lane][self.hash.bucket(key)]
        if len(bucket) < self.sizes.slots:
            bucket.append((key, row))
        else:
            self.emit(KIND_COLD_SPILL, lane, key, row, 0)

    def probe(self, key, row):
        hot = self.hot_index.get(key)
        if hot is not None:
            for stored_key, stored_row in self.run_tuples[hot]:
                self.emit(KIND_HOT_MATCH, ANY_LANE, key, stored_row, row)
            return

        lane = self.hash.lane(key)
        for stored_key, stored_row in self.buckets[lane][self.hash.bucket(key)]:
            if stored_key == key:
                self.emit(KIND_COLD_MATCH, lane, key, stored_row, row)

    def end_pass(self):
        if self.pass_type == PASS_SKETCH:
            self.runs = freeze(self.sketch, self.hot_min, self.sizes.hot_keys, self.sizes.hot_entries)
            self.hot_index = {run.key: index for index, run in enumerate(self.runs)}
            self.clear_tables()

        self.passes.append(PassRecord(
            pass_index=self.pass_index,
            pass_type=self.pass_type,
            results=len(self.results) - self.pass_start,
            hot_keys=len(self.runs),
            build_cycle_bound=self.pass_bound,
        ))
        self.pass_type = None
        self.pass_index += 1


def read_beats(path):
    beats = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split(" ")
        if len(fields) != 5 or len(fields[3]) != 8 or len(fields[4]) != 64:
            raise ValueError(f"{path}:{number}: not a beat line")
        gap, tuser, tlast = (int(field) for field in fields[:3])
        if tuser > 3 or tlast > 1:
            raise ValueError(f"{path}:{number}: tuser or tlast out of range")
        beats.append((gap, tuser, tlast, int(fields[3], 16), int(fields[4], 16)))
    return beats


def run_beats(beats, hot_min=None, sizes=None):
    engine = Engine(hot_min=hot_min, sizes=sizes)
    for gap, tuser, tlast, tkeep, tdata in beats:
        engine.beat(tuser, tlast, tkeep, tdata)
    return engine


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("beats")
    parser.add_argument("--hot-min", type=int, default=None)
    arguments = parser.parse_args()

    engine = run_beats(read_beats(arguments.beats), hot_min=arguments.hot_min)
    for result in engine.results:
        print(result.line())
    for record in engine.passes:
        print("pass", record.line(), file=sys.stderr)


if __name__ == "__main__":
    main()
