import itertools
import random
import time
from collections import Counter

from . import allocation as alloc
from . import plan, streams

DRAIN_BOUND = 509

# value, gain shift, result
SCALING = [
    (-3, -1, -2), (3, -1, 2), (-1, -1, -1), (1, -1, 1), (128, -8, 1), (-128, -8, -1), (127, -8, 0),
    (-32768, -8, -128), (32767, 7, 32767), (-32768, 1, -32768), (-1, 7, -128), (300, 7, 32767),
    (-300, 7, -32768), (1234, 0, 1234),
]
ROW_BOUND = 256
QUEUE_BOUND = 1
SIZES = plan.SIZES


def vector(sizes):
    counts = Counter(sizes)
    return tuple(counts[s] for s in SIZES)


def add(a, b):
    return tuple(x + y for x, y in zip(a, b))


def sum_sets(*sets):
    result = {(0,) * len(SIZES)}
    for s in sets:
        result = {add(a, b) for a in result for b in s}
    return result


def unit(size):
    return vector([size])


ZERO = vector([])


def loads_of(counts, lanes):
    walk = [size for size, n in zip(SIZES, counts) for _ in range(n)]
    return alloc.lane_loads(walk, lanes)


def rows_of(loads):
    return sum(alloc.ceil4(n) for n in loads)


# SIG-B SUBFIELD COMBINATIONS
def sigb_classes():
    classes = {}
    for code in range(256):
        try:
            kind, layout = alloc.decode_subfield(code)
        except alloc.Rejected:
            continue
        key = (kind, tuple(layout) if layout else None)
        classes.setdefault(key, 0)
        classes[key] += 1
    return classes


def class_vector(kind, layout):
    if kind == "20":
        return vector([s for s in layout if s])
    if kind in ("242", "484", "996"):
        return unit(int(kind))
    return ZERO


def sigb_vectors(shared_users=True):
    """Count vectors of every accepted SIG-B combination, with the number of code combinations
    (four subfields and the centre bit) behind each."""
    classes = sigb_classes()
    half = Counter()
    for (kind_a, layout_a), n_a in classes.items():
        for (kind_b, layout_b), n_b in classes.items():
            big_a, big_b = kind_a.startswith("484") or kind_a.startswith("996"), kind_b.startswith("484") or kind_b.startswith("996")
            if big_a or big_b:
                continue
            half[add(class_vector(kind_a, layout_a), class_vector(kind_b, layout_b))] += n_a * n_b
    full_sizes = Counter()
    for size in ("484", "996"):
        with_users = sum(m for (k, _), m in classes.items() if k == size)
        without = sum(m for (k, _), m in classes.items() if k == size + "-")
        subchannels = 2 if size == "484" else 4
        if shared_users:
            counts = {unit(int(size)): (with_users + without) ** subchannels - without ** subchannels,
                      ZERO: without ** subchannels}
        else:
            counts = {unit(int(size)): with_users ** subchannels, ZERO: without ** subchannels}
        if size == "484":
            half.update(counts)
        else:
            full_sizes.update(counts)
    full = Counter()
    for va, na in half.items():
        for vb, nb in half.items():
            base = add(va, vb)
            full[base] += na * nb
            full[add(base, unit(26))] += na * nb
    full.update(full_sizes)
    return full


# TRIGGER LISTS
def trigger_vectors():
    """Count vectors of every set of non-overlapping RUs. The RUs nest, so every such set is a
    choice in the hierarchy 996, 484, 242, 106, 52 and 26."""
    twenty_six = {ZERO, unit(26)}
    pair = sum_sets(twenty_six, twenty_six) | {unit(52)}
    quarter = sum_sets(pair, pair) | {unit(106)}
    channel = sum_sets(quarter, twenty_six, quarter) | {unit(242)}
    half = sum_sets(channel, channel) | {unit(484)}
    full = sum_sets(half, twenty_six, half) | {unit(996)}
    full.discard(ZERO)
    return full


# TONE-LEVEL SAMPLES
VALID_CODES = [c for c in range(256) if not (116 <= c <= 127 or c >= 216)]


def random_sigb(rng):
    """Each subchannel of a 484 or 996-tone RU draws its own code, with or without users. A draw
    without such an RU takes the generator's numbers as before, which keeps the bench's random
    SIG-B cases and with them the workload runs' stimulus."""
    if rng.random() < 0.05:
        return {b: rng.choice([115] + list(range(208, 216))) for b in range(4)}, 0
    subfields = {}
    for half in (0, 2):
        if rng.random() < 0.15:
            for band in (half, half + 1):
                subfields[band] = rng.choice([114] + list(range(200, 208)))
        else:
            for band in (half, half + 1):
                subfields[band] = rng.choice([c for c in VALID_CODES if c < 114 or 128 <= c < 200] + [113])
    return subfields, rng.randrange(2)


def random_tiling(rng, present=0.85):
    """A random set of non-overlapping RUs as (size, index), each RU present with the given odds."""
    rus = []

    def leaf(size, index):
        if rng.random() < present:
            rus.append((size, index))

    def pair(channel, q):
        if rng.random() < 0.4:
            leaf(52, 4 * channel + q)
        else:
            first = ((1, 2), (3, 4), (6, 7), (8, 9))[q - 1]
            for k in first:
                leaf(26, plan.position_80(channel, k))

    def quarter(channel, p):
        if rng.random() < 0.3:
            leaf(106, 2 * channel + p)
        else:
            for q in ((1, 2), (3, 4))[p - 1]:
                pair(channel, q)

    def channel(c):
        if rng.random() < 0.15:
            leaf(242, c + 1)
        else:
            quarter(c, 1)
            leaf(26, plan.position_80(c, 5))
            quarter(c, 2)

    def half(h):
        if rng.random() < 0.15:
            leaf(484, h + 1)
        else:
            channel(2 * h)
            channel(2 * h + 1)

    if rng.random() < 0.05:
        leaf(996, 1)
    else:
        half(0)
        leaf(26, plan.CENTRE_RU)
        half(1)
    return rus


def trigger_index(size, number):
    return {26: -1, 52: 36, 106: 52, 242: 60, 484: 64, 996: 66}[size] + number


def random_trigger(rng, present=0.85):
    rus = random_tiling(rng, present)
    rng.shuffle(rus)
    return [(trigger_index(s, n), rng.randrange(64), rng.randrange(-8, 8)) for s, n in rus]


def uniform_triggers():
    lists = []
    for size in SIZES:
        entries = [(trigger_index(size, n), n - 1, 0) for n in range(1, plan.count(size) + 1)]
        lists.append(entries)
        if size in (52, 106, 242, 484):
            lists.append(entries + [(trigger_index(26, plan.CENTRE_RU), 63, 0)])
    return lists


# 484 AND 996-TONE CODES
# Codes around the 484 and 996-tone RUs on every subchannel, with and without the centre bit.
EDGE_CODES = (0, 112, 113, 114, 115, 192, 200, 207, 208, 215)


def edge_combinations(mixes, out=print):
    """Every combination of the edge codes that release 1.4 accepts must have its RU size mix among
    the counted ones, and every one that the release 1.3 decode accepts must decode to the same RUs
    and users in release 1.4."""
    failures = []
    accepted = unshared = 0
    for codes in itertools.product(EDGE_CODES, repeat=4):
        subfields = dict(enumerate(codes))
        for centre in (0, 1):
            try:
                rus = alloc.number_sigb_users(alloc.sigb_rus(subfields, centre), list(range(40)))
                accepted += 1
                if vector(ru.size for ru in rus if ru.has_users) not in mixes:
                    failures.append("codes %r, centre %d: RU size mix not counted" % (codes, centre))
            except alloc.Rejected:
                rus = None
            try:
                old = alloc.number_sigb_users(alloc.sigb_rus(subfields, centre, shared_users=False), list(range(40)))
                unshared += 1
            except alloc.Rejected:
                continue
            if rus != old:
                failures.append("codes %r, centre %d: the release 1.3 decode gives other RUs or users" % (codes, centre))
    out("codes %s on four subchannels: %d of %d accepted, %d by the release 1.3 decode"
        % (", ".join(map(str, EDGE_CODES)), accepted, 2 * len(EDGE_CODES) ** 4, unshared))
    return failures[:3]


class Worst:
    def __init__(self):
        self.value = None
        self.where = None

    def update(self, value, where):
        if self.value is None or value > self.value:
            self.value, self.where = value, where


def run(samples=1500, seed=1, out=print):
    started = time.time()
    failures = []
    plan.self_check()
    for value, gain, expected in SCALING:
        if streams.scale(value, gain) != expected:
            failures.append("scaling %d by %d gives %d" % (value, gain, streams.scale(value, gain)))

    every_pilot = set()
    for size in SIZES:
        for n in range(1, plan.count(size) + 1):
            every_pilot.update(plan.ru_tones(size, n)[1])
    out("pilot tones over all RUs: %d, all even: %s" % (len(every_pilot), all(t % 2 == 0 for t in every_pilot)))
    if not all(t % 2 == 0 for t in every_pilot):
        failures.append("odd pilot tone")

    sigb = sigb_vectors()
    unshared = sigb_vectors(shared_users=False)
    trigger = trigger_vectors()
    out("SIG-B: %d accepted subfield combinations (codes and centre bit), %d distinct RU size mixes"
        % (sum(sigb.values()), len(sigb)))
    out("SIG-B, releases 1.0 to 1.3: %d accepted combinations, %d distinct RU size mixes"
        % (sum(unshared.values()), len(unshared)))
    if any(unshared[v] > sigb[v] for v in unshared):
        failures.append("the release 1.3 decode accepts a mix more often than release 1.4's")
    failures += edge_combinations(sigb, out)
    out("trigger: %d distinct RU size mixes over every non-overlapping RU set" % len(trigger))
    missing = set(v for v in sigb if v != ZERO) - trigger
    if missing:
        failures.append("SIG-B mixes outside the trigger set: %r" % sorted(missing)[:3])

    out("")
    out("%-6s %-14s %-14s %-10s" % ("lanes", "busiest lane", "rows", "balanced"))
    for lanes in (2, 3, 4):
        busiest, rows = Worst(), Worst()
        for counts in trigger | set(sigb):
            loads = loads_of(counts, lanes)
            busiest.update(max(loads), counts)
            rows.update(rows_of(loads), counts)
        balanced = max(loads_of(unit(996), lanes))
        out("%-6d %-14s %-14s %-10d" % (lanes, "%d / %d" % (busiest.value, DRAIN_BOUND), "%d / %d" % (rows.value, ROW_BOUND), balanced))
        out("       busiest mix %s" % describe(busiest.where))
        if busiest.value > DRAIN_BOUND:
            failures.append("LANES %d: lane of %d tones" % (lanes, busiest.value))
        if rows.value > ROW_BOUND:
            failures.append("LANES %d: %d rows" % (lanes, rows.value))

    rng = random.Random(seed)
    allocations = []
    for entries in uniform_triggers():
        allocations.append(("trigger", entries))
    for _ in range(samples):
        try:
            subfields, centre = random_sigb(rng)
            alloc.sigb_rus(subfields, centre)
            allocations.append(("sigb", (subfields, centre)))
        except alloc.Rejected:
            pass
        entries = random_trigger(rng, rng.choice((1.0, 0.9, 0.6)))
        if entries:
            allocations.append(("trigger", entries))

    out("")
    out("tone level: %d allocations (%d uniform trigger lists, the rest random SIG-B and trigger)"
        % (len(allocations), len(uniform_triggers())))
    out("%-6s %-13s %-18s %-11s %-14s %-12s %-5s" % ("lanes", "queued writes", "left at last beat", "collisions", "next-beat hits", "pilots/beat", "rows"))
    for lanes in (2, 3, 4):
        depth, left, pilots, rows = Worst(), Worst(), Worst(), Worst()
        collisions = conflicts = 0
        for source, spec in allocations:
            if source == "sigb":
                a = alloc.from_sigb(spec[0], spec[1], [0] * 40, lanes)
            else:
                a = alloc.from_trigger(spec, lanes)
            deepest, remaining, collided, conflicted = streams.write_queues(a)
            collisions += collided
            conflicts += conflicted
            depth.update(deepest, (source, spec))
            left.update(remaining, (source, spec))
            pilots.update(streams.pilots_per_beat(a), (source, spec))
            rows.update(a.rows(), (source, spec))
            if not streams.addresses_unique(a) or not streams.read_banks_distinct(a):
                failures.append("LANES %d: bank conflict in %r" % (lanes, (source, spec)))
            if a.lane_count != loads_of(vector(ru.size for ru in a.rus if ru.has_users), lanes):
                failures.append("LANES %d: lane loads disagree for %r" % (lanes, (source, spec)))
        out("%-6d %-13s %-18d %-11d %-14d %-12d %-5d" % (lanes, "%d / %d" % (depth.value, QUEUE_BOUND), left.value, collisions, conflicts, pilots.value, rows.value))
        if depth.value > QUEUE_BOUND:
            failures.append("LANES %d: %d writes waiting at once" % (lanes, depth.value))
        if conflicts:
            failures.append("LANES %d: %d beats need the bank of the waiting write" % (lanes, conflicts))
        if left.value > 1:
            failures.append("LANES %d: %d queued writes after the last beat" % (lanes, left.value))
        if pilots.value > 1:
            failures.append("LANES %d: %d pilots in a beat" % (lanes, pilots.value))

    out("")
    out("%.1f s" % (time.time() - started))
    for failure in failures:
        out("FAIL " + failure)
    out("model check %s" % ("failed" if failures else "passed"))
    return not failures


def describe(counts):
    return " + ".join("%dx%d" % (n, size) for size, n in zip(SIZES, counts) if n) or "none"
