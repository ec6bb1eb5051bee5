"""Writes the testbench cases in tests/cases from the reference model, with fixed seeds."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hj_model
from hj_model import KIND_HOT_MATCH, KIND_HOT_SPILL, PASS_BUILD, PASS_NONE, PASS_PROBE, PASS_SKETCH

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SIZES = hj_model.read_package()
HASH = hj_model.Hash(SIZES)


class Case:
    def __init__(self, name, seed, hot_min=None):
        self.name = name
        self.rng = random.Random(seed)
        self.hot_min = hot_min
        self.beats = []
        self.used_keys = set()

    def raw_beat(self, tuser, tlast, tkeep, tdata, gap=0):
        self.beats.append((gap, tuser, int(tlast), tkeep, tdata))

    def beat(self, tuser, tuples, tlast, gap=0):
        tdata = 0
        tkeep = 0
        for index, item in enumerate(tuples):
            if item is None:
                continue
            key, row = item
            tdata |= (row << 32 | key) << (64 * index)
            tkeep |= 0xFF << (8 * index)
        self.raw_beat(tuser, tlast, tkeep, tdata, gap)

    def run_pass(self, tuser, tuples, per_beat=4, gap=0):
        if not tuples:
            self.beat(tuser, [], True, gap)
            return
        chunks = [tuples[start:start + per_beat] for start in range(0, len(tuples), per_beat)]
        for number, chunk in enumerate(chunks):
            self.beat(tuser, chunk, number == len(chunks) - 1, gap)

    def new_key(self, lane=None, bucket=None, like=None):
        while True:
            key = self.rng.getrandbits(32)
            if key in self.used_keys:
                continue
            if like is not None and HASH.value(key) != HASH.value(like):
                continue
            if lane is not None and HASH.lane(key) != lane:
                continue
            if bucket is not None and HASH.bucket(key) != bucket:
                continue
            self.used_keys.add(key)
            return key

    def new_keys(self, count):
        return [self.new_key() for _ in range(count)]


def rows_for(keys, base):
    return [(key, (base + index) & 0xFFFFFFFF) for index, key in enumerate(keys)]


def owner(key):
    return HASH.lane(key), HASH.bucket(key)


def kinds(engine, pass_index):
    counts = [0, 0, 0, 0]
    for result in engine.results:
        if result.pass_index == pass_index:
            counts[result.kind] += 1
    return counts


def hot_keys_after(engine):
    return [run.key for run in engine.runs]


def check(condition, message):
    if not condition:
        raise SystemExit(f"case check failed: {message}")


# cases

def workload():
    case = Case("workload", 1)
    per_lane = 4096 // SIZES.lanes
    keys = []
    lane_keys = [[] for _ in range(SIZES.lanes)]
    bucket_fill = {}
    while len(keys) < 4096:
        key = case.new_key()
        lane, bucket = owner(key)
        if len(lane_keys[lane]) == per_lane or bucket_fill.get((lane, bucket), 0) == 3:
            continue
        bucket_fill[(lane, bucket)] = bucket_fill.get((lane, bucket), 0) + 1
        keys.append(key)
        lane_keys[lane].append(key)

    build = rows_for(keys, 0x10000000)
    case.run_pass(PASS_SKETCH, build)
    case.run_pass(PASS_BUILD, build)

    # each pair of beats serves every lane once
    for keys_of_lane in lane_keys:
        case.rng.shuffle(keys_of_lane)
    probes = []
    for pair in range(per_lane):
        order = case.rng.sample(range(SIZES.lanes), SIZES.lanes)
        probes.extend(lane_keys[lane][pair] for lane in order)
    case.run_pass(PASS_PROBE, rows_for(probes, 0x20000000))

    def verify(engine):
        check(engine.passes[0].hot_keys == 0, "workload has hot keys")
        check(engine.passes[1].results == 0, "workload build spills")
        check(kinds(engine, 2) == [4096, 0, 0, 0], "workload probe is not one match each")
        for start in range(0, 4096, 4):
            lanes = {HASH.lane(key) for key in probes[start:start + 4]}
            check(len(lanes) == 4, "workload beat with a repeated lane")
    return case, verify


def latency():
    case = Case("latency", 2)
    keys = [case.new_key(lane=index % SIZES.lanes) for index in range(16)]
    build = rows_for(keys, 0x11000000)
    case.run_pass(PASS_SKETCH, build, per_beat=1)
    case.run_pass(PASS_BUILD, build, per_beat=1)
    case.run_pass(PASS_PROBE, rows_for(keys, 0x21000000), per_beat=1, gap=40)

    def verify(engine):
        check(engine.passes[0].hot_keys == 0, "latency has hot keys")
        check(kinds(engine, 2) == [16, 0, 0, 0], "latency probes are not one cold match each")
    return case, verify


def sketch_repeat():
    case = Case("sketch_repeat", 3)

    def join(pass_base, repeat_beats, distinct_count, build_counts):
        repeated, second, third = case.new_keys(3)
        distinct = case.new_keys(distinct_count)
        sketch = [repeated] * (4 * repeat_beats) + [second, third] * (2 * repeat_beats) + distinct
        case.run_pass(PASS_SKETCH, rows_for(sketch, 0x30000000 + pass_base))

        build_keys = ([repeated] * build_counts[0] + [second] * build_counts[1]
                      + [third] * build_counts[2] + distinct[:32])
        case.rng.shuffle(build_keys)
        case.run_pass(PASS_BUILD, rows_for(build_keys, 0x31000000 + pass_base))

        probe_keys = [repeated, second, third] + distinct[:4] + [case.new_key()]
        case.run_pass(PASS_PROBE, rows_for(probe_keys, 0x32000000 + pass_base))
        return repeated, second, third

    # one key takes the whole hot table, so the alternating keys stay cold
    join(0, 64, 256, (20, 3, 3))
    # smaller runs, so three keys are hot
    second_keys = join(0x1000, 16, 64, (70, 20, 40))

    def verify(engine):
        check(engine.passes[0].hot_keys == 1, "sketch_repeat first join is not one hot key")
        check(engine.passes[3].hot_keys == 3, "sketch_repeat second join is not three hot keys")
        check(kinds(engine, 2) == [10, 20, 0, 0], "sketch_repeat first probe")
        check(kinds(engine, 4)[KIND_HOT_SPILL] == 14, "sketch_repeat second build spills")
        check(hot_keys_after(engine) == list(second_keys), "sketch_repeat hot set")
    return case, verify


def sketch_sorted():
    case = Case("sketch_sorted", 4)

    # every heavy key stays above the guarantee of N / SKETCH_ENTRIES
    total = 125 * SIZES.sketch_entries
    light_total = total - 200 - 150 - 130
    counts = {}
    remaining = light_total
    while remaining > 0:
        key = case.new_key()
        if key < 0x00100000:
            continue
        copies = min(case.rng.randint(1, 4), remaining)
        counts[key] = copies
        remaining -= copies

    # heaviest key first in key order, the others in the middle and near the end
    ordered = sorted(counts)
    heavy_200 = 0x00000100
    heavy_150 = ordered[len(ordered) // 2] + 1
    heavy_130 = ordered[len(ordered) * 9 // 10] + 1
    for key in (heavy_150, heavy_130):
        check(key not in counts, "sketch_sorted heavy key collides")
    counts[heavy_200] = 200
    counts[heavy_150] = 150
    counts[heavy_130] = 130
    tuples_sorted = []
    for key in sorted(counts):
        tuples_sorted.extend([key] * counts[key])
    check(len(tuples_sorted) == total, "sketch_sorted size")
    build = rows_for(tuples_sorted, 0x40000000)
    case.run_pass(PASS_SKETCH, build)
    case.run_pass(PASS_BUILD, build)

    light = ordered[::150][:20]
    # each hot key eight times, so that every lane serves it
    probe_keys = [heavy_200, heavy_150, heavy_130] * 8 + light + [0x00000001]
    case.run_pass(PASS_PROBE, rows_for(probe_keys, 0x41000000))

    def verify(engine):
        held = {key: (count, error) for key, count, error in engine.sketch.entries() if count > 0}
        for key, copies in ((heavy_200, 200), (heavy_150, 150), (heavy_130, 130)):
            check(key in held, f"sketch_sorted lost {key:08x}")
            count, error = held[key]
            check(count - error == copies, f"sketch_sorted count less error of {key:08x}")
        check(hot_keys_after(engine)[:2] == [heavy_200, heavy_150],
              "sketch_sorted heavy keys not hot")
        probe_results = [result for result in engine.results if result.pass_index == 2]
        hot_200 = sum(1 for result in probe_results
                      if result.key == heavy_200 and result.kind == KIND_HOT_MATCH)
        check(hot_200 == 8 * 200, "sketch_sorted heaviest key run")
    return case, verify


def spills():
    case = Case("spills", 5)
    heavy = case.new_key()
    second = case.new_key()
    crowded = [case.new_key()]
    while len(crowded) < 6:
        crowded.append(case.new_key(like=crowded[0]))
    filler = case.new_keys(40)
    rng = case.rng

    # first join, one run of 256
    sketch = [heavy] * 300 + [second] * 10 + crowded + filler
    rng.shuffle(sketch)
    case.run_pass(PASS_SKETCH, rows_for(sketch, 0x50000000))
    build = [heavy] * 300 + crowded + [second] * 3 + filler[:20]
    rng.shuffle(build)
    case.run_pass(PASS_BUILD, rows_for(build, 0x51000000))
    more = [heavy] * 20 + case.new_keys(8)
    rng.shuffle(more)
    case.run_pass(PASS_BUILD, rows_for(more, 0x52000000))
    probe = [heavy] + crowded + [second, case.new_key()] + filler[:2]
    case.run_pass(PASS_PROBE, rows_for(probe, 0x53000000))

    # second join, second run cut at the table's end
    sketch = [heavy] * 200 + [second] * 100 + filler[:20]
    rng.shuffle(sketch)
    case.run_pass(PASS_SKETCH, rows_for(sketch, 0x54000000))
    build = [second] * 100 + [heavy] * 10 + [crowded[0]]
    rng.shuffle(build)
    case.run_pass(PASS_BUILD, rows_for(build, 0x55000000))
    probe = [second, heavy, crowded[0], crowded[1]]
    case.run_pass(PASS_PROBE, rows_for(probe, 0x56000000))

    def verify(engine):
        check(engine.passes[0].hot_keys == 1, "spills first join hot set")
        check(kinds(engine, 1) == [0, 0, 2, 44], "spills first build")
        check(kinds(engine, 2) == [0, 0, 0, 20], "spills second build")
        probe_kinds = kinds(engine, 3)
        check(probe_kinds == [4 + 3 + 2, 256, 0, 0], f"spills first probe {probe_kinds}")
        check(engine.passes[4].hot_keys == 2, "spills second join hot set")
        check([(run.base, run.length) for run in engine.runs] == [(0, 200), (200, 56)],
              "spills second join runs")
        check(kinds(engine, 5) == [0, 0, 0, 44], "spills third build")
        check(kinds(engine, 6) == [1, 66, 0, 0], "spills second probe")
    return case, verify


def skew():
    case = Case("skew", 6)
    rng = case.rng
    hot = case.new_keys(4)
    per_lane = 96
    cold_by_lane = [[] for _ in range(SIZES.lanes)]
    for lane in range(SIZES.lanes):
        bucket_fill = {}
        while len(cold_by_lane[lane]) < per_lane:
            key = case.new_key(lane=lane)
            bucket = HASH.bucket(key)
            if bucket_fill.get(bucket, 0) == SIZES.slots:
                case.used_keys.discard(key)
                continue
            bucket_fill[bucket] = bucket_fill.get(bucket, 0) + 1
            cold_by_lane[lane].append(key)

    # three lanes a beat, each lane three times in every eight beats
    beats = []
    taken = [0] * SIZES.lanes
    for group in range(256 // 8):
        order = rng.sample(range(8), 8)
        for position in range(8):
            lanes = [(order[position] + step) % 8 for step in range(3)]
            tuples = []
            for lane in lanes:
                tuples.append(cold_by_lane[lane][taken[lane]])
                taken[lane] += 1
            tuples.insert(rng.randrange(4), hot[len(beats) % 4])
            beats.append(tuples)
    build = rows_for([key for tuples in beats for key in tuples], 0x60000000)
    case.run_pass(PASS_SKETCH, build)
    case.run_pass(PASS_BUILD, build)

    probe_keys = []
    for index in range(16):
        lanes = rng.sample(range(8), 3)
        tuples = [cold_by_lane[lane][rng.randrange(per_lane)] for lane in lanes]
        tuples.insert(rng.randrange(4), hot[index % 4])
        probe_keys.extend(tuples)
    case.run_pass(PASS_PROBE, rows_for(probe_keys, 0x61000000))

    def verify(engine):
        check([(run.key, run.length) for run in engine.runs] == [(key, 64) for key in hot],
              "skew hot runs")
        check(engine.passes[1].results == 0, "skew build spills")
        check(engine.passes[1].build_cycle_bound == 512, "skew bound")
        check(kinds(engine, 2) == [48, 16 * 64, 0, 0], "skew probe")
        (CASES / "skew.bound").write_text(f"{engine.passes[1].build_cycle_bound}\n")
    return case, verify


def back_to_back():
    case = Case("back_to_back", 7)
    rng = case.rng
    long_key, short_key = case.new_keys(2)
    cold = case.new_keys(40)

    sketch = [long_key] * 200 + [short_key] * 30 + cold
    rng.shuffle(sketch)
    case.run_pass(PASS_SKETCH, rows_for(sketch, 0x70000000))
    build = [long_key] * 200 + [short_key] * 30 + cold
    rng.shuffle(build)
    case.run_pass(PASS_BUILD, rows_for(build, 0x71000000))

    # pass A ends with the long hot probe, pass B follows with no gap
    probe_a = cold[:15] + [long_key]
    case.run_pass(PASS_PROBE, rows_for(probe_a, 0x72000000))
    probe_b = [short_key, cold[20], cold[21], cold[22], cold[23], short_key, cold[24], cold[25]]
    case.run_pass(PASS_PROBE, rows_for(probe_b, 0x73000000))

    # clear and run setup behind a long hot probe
    probe_c = cold[26:33] + [long_key]
    case.run_pass(PASS_PROBE, rows_for(probe_c, 0x74000000))
    new_long = case.new_key()
    new_cold = case.new_keys(10)
    sketch = [new_long] * 50 + [long_key] * 20 + new_cold
    rng.shuffle(sketch)
    case.run_pass(PASS_SKETCH, rows_for(sketch, 0x75000000))
    build = [new_long] * 50 + [long_key] * 20 + new_cold + [cold[0]]
    rng.shuffle(build)
    case.run_pass(PASS_BUILD, rows_for(build, 0x76000000))
    # every old cold key again, so that each lane's clear is seen
    probe_f = [long_key, new_long, cold[0], cold[1], short_key, new_cold[0]] + cold[2:]
    case.run_pass(PASS_PROBE, rows_for(probe_f, 0x77000000))

    def verify(engine):
        check(engine.passes[1].results == 0, "back_to_back first build spills")
        last_a = [result for result in engine.results if result.pass_index == 2][-200:]
        check(all(result.key == long_key and result.kind == KIND_HOT_MATCH for result in last_a),
              "back_to_back pass A does not end with the long run")
        check(kinds(engine, 3) == [6, 60, 0, 0], "back_to_back pass B")
        check(kinds(engine, 4) == [7, 200, 0, 0], "back_to_back pass C")
        check(engine.passes[5].hot_keys == 2, "back_to_back second hot set")
        check(kinds(engine, 7) == [2, 70, 0, 0], "back_to_back last probe")
    return case, verify


def random_mix():
    case = Case("random", 8)
    rng = case.rng
    heavy = case.new_keys(6) + [0x00000000, 0xFFFFFFFF]
    case.used_keys.update(heavy)
    crowded = [case.new_key()]
    while len(crowded) < 6:
        crowded.append(case.new_key(like=crowded[0]))
    tail = case.new_keys(150)
    heavy_weights = [12, 9, 7, 5, 4, 3, 3, 2]

    def pick_key():
        draw = rng.random()
        if draw < 0.40:
            return rng.choices(heavy, heavy_weights)[0]
        if draw < 0.52:
            return rng.choice(crowded)
        if draw < 0.56:
            return rng.getrandbits(32)
        return rng.choice(tail)

    def pick_gap():
        draw = rng.random()
        if draw < 0.65:
            return 0
        if draw < 0.95:
            return rng.randint(1, 6)
        return rng.randint(20, 40)

    def filled_pass(tuser, beats):
        for number in range(beats):
            tkeep = 0
            tdata = 0
            for index in range(4):
                draw = rng.random()
                if draw < 0.80:
                    enables = 0xFF
                    word = rng.getrandbits(32) << 32 | pick_key()
                elif draw < 0.90:
                    enables = 0x00
                    word = rng.getrandbits(64)
                else:
                    enables = rng.randint(0x01, 0xFE)
                    word = rng.getrandbits(32) << 32 | pick_key()
                tkeep |= enables << (8 * index)
                tdata |= word << (64 * index)
            # tuser of a later beat is ignored
            beat_user = tuser if number == 0 else rng.randrange(4)
            case.raw_beat(beat_user, number == beats - 1, tkeep, tdata, pick_gap())

    def empty_pass(tuser):
        case.raw_beat(tuser, True, 0, 0, pick_gap())

    plan = [
        (PASS_PROBE, 20), (PASS_BUILD, 30), (PASS_PROBE, 25), (PASS_NONE, 10),
        (PASS_SKETCH, 40), (PASS_BUILD, 35), (PASS_PROBE, 30), (PASS_BUILD, 30),
        (PASS_PROBE, 30), (PASS_PROBE, 0), (PASS_SKETCH, 45), (PASS_PROBE, 15),
        (PASS_BUILD, 40), (PASS_NONE, 12), (PASS_PROBE, 30), (PASS_BUILD, 0),
        (PASS_NONE, 0), (PASS_SKETCH, 0), (PASS_PROBE, 15), (PASS_BUILD, 25),
        (PASS_PROBE, 20), (PASS_SKETCH, 50), (PASS_BUILD, 40), (PASS_BUILD, 25),
        (PASS_PROBE, 40),
    ]
    for tuser, beats in plan:
        if beats == 0:
            empty_pass(tuser)
        else:
            filled_pass(tuser, beats)

    def verify(engine):
        check(len(engine.passes) == len(plan), "random pass count")
        totals = [0, 0, 0, 0]
        for record in engine.passes:
            for kind, count in enumerate(kinds(engine, record.pass_index)):
                totals[kind] += count
        check(all(count > 0 for count in totals), f"random lacks a result kind {totals}")
        check(engine.passes[0].results == 0, "random probe before any build found something")
        check(engine.tkeep_errors > 0, "random has no malformed tuple")
        print(f"random: {engine.tkeep_errors} beats with a malformed tuple, kinds {totals}")
    return case, verify


def config_min():
    case = Case("config_min", 9, hot_min=50)
    rng = case.rng
    first, second = case.new_keys(2)
    others = case.new_keys(30)
    sketch = [first] * 60 + [second] * 30 + others
    rng.shuffle(sketch)
    case.run_pass(PASS_SKETCH, rows_for(sketch, 0x90000000))
    build = [first] * 60 + [second] * 6 + others
    rng.shuffle(build)
    case.run_pass(PASS_BUILD, rows_for(build, 0x91000000))
    case.run_pass(PASS_PROBE, rows_for([first, second] + others[:6], 0x92000000))

    def verify(engine):
        check(hot_keys_after(engine) == [first], "config_min hot set")
        check(kinds(engine, 1) == [0, 0, 2, 0], "config_min build")
        check(kinds(engine, 2) == [4 + 6, 60, 0, 0], "config_min probe")
        reset_engine = hj_model.run_beats(case.beats)
        check(hot_keys_after(reset_engine) == [first, second], "config_min at the reset HOT_MIN")
    return case, verify


def smoke():
    case = Case("smoke", 10)
    often, twice, once_a, once_b = case.new_keys(4)
    sketch = [often, often, twice, once_a, often, twice, once_b, often]
    case.run_pass(PASS_SKETCH, rows_for(sketch, 0xA0000000))
    build = rows_for([often, once_a, twice, often, once_b, often], 0xA1000000)
    case.beat(PASS_BUILD, build[0:4], False)
    case.beat(PASS_BUILD, [build[4], None, build[5], None], True)
    case.run_pass(PASS_PROBE, rows_for([often, twice, once_a, once_b, case.new_key()], 0xA2000000))
    case.run_pass(PASS_NONE, rows_for([often, once_a], 0xA3000000))
    case.run_pass(PASS_PROBE, [])

    def verify(engine):
        check(hot_keys_after(engine) == [often, twice], "smoke hot set")
        check(kinds(engine, 2) == [2, 4, 0, 0], "smoke probe")
    return case, verify


def write_case(case, verify):
    engine = hj_model.run_beats(case.beats, hot_min=case.hot_min)
    verify(engine)

    beats_path = CASES / f"{case.name}.beats"
    results_path = CASES / f"{case.name}.results"
    passes_path = CASES / f"{case.name}.passes"
    beats_path.write_text("".join(
        f"{gap} {tuser} {tlast} {tkeep:08x} {tdata:064x}\n"
        for gap, tuser, tlast, tkeep, tdata in case.beats))
    results_path.write_text("".join(result.line() + "\n" for result in engine.results))
    passes_path.write_text("".join(record.line() + "\n" for record in engine.passes))

    # read back what was written
    again = hj_model.run_beats(hj_model.read_beats(beats_path), hot_min=case.hot_min)
    check([result.line() for result in again.results] == results_path.read_text().splitlines(),
          f"{case.name} results differ on reading back")
    print(f"{case.name}: {len(case.beats)} beats, {len(engine.results)} results, "
          f"passes {[(record.pass_type, record.results, record.hot_keys) for record in engine.passes]}")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build_case in (smoke, workload, latency, sketch_repeat, sketch_sorted, spills, skew,
                       back_to_back, random_mix, config_min):
        write_case(*build_case())


if __name__ == "__main__":
    main()
