from .allocation import DATA, PILOT

CHAINS = 8


def scale(value, gain):
    if gain > 0:
        return max(-32768, min(32767, value << gain))
    if gain < 0:
        shift = -gain
        magnitude = (abs(value) + (1 << (shift - 1))) >> shift
        return -magnitude if value < 0 else magnitude
    return value


def components(word):
    for k in range(2 * CHAINS):
        value = (word >> (16 * k)) & 0xFFFF
        yield value - 0x10000 if value & 0x8000 else value


def pack(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * k)
    return word


def scale_tone(word, gain):
    return pack(scale(v, gain) for v in components(word))


def expected_streams(allocation, symbol):
    """symbol is a list of 1024 tone words. Returns the lanes' lists and the pilot list, each
    entry (tone, user, data, first, last) or (tone, user, data) for pilots."""
    lanes = [[] for _ in range(allocation.lanes)]
    pilots = []
    for t in range(1024):
        kind = allocation.tone_class[t]
        if kind == DATA:
            lane = allocation.tone_lane[t]
            lanes[lane].append([t, allocation.tone_user[t], scale_tone(symbol[t], allocation.tone_gain[t]), 0, 0])
        elif kind == PILOT:
            pilots.append((t, allocation.tone_user[t], symbol[t]))
    for stream in lanes:
        if stream:
            stream[0][3] = 1
            stream[-1][4] = 1
    return [[tuple(e) for e in stream] for stream in lanes], pilots


def write_queues(allocation):
    """Bank writes over one symbol of back-to-back beats, each bank taking one write per cycle.
    Returns the most writes waiting at once over all banks, the number waiting after the last
    beat, the number of beats whose two tones share a bank, and the number of beats that need
    the bank of a write still waiting from the beat before."""
    backlog = [0, 0, 0, 0]
    deepest = 0
    collisions = 0
    conflicts = 0
    for beat in range(512):
        arrivals = [0, 0, 0, 0]
        for t in (2 * beat, 2 * beat + 1):
            if allocation.tone_class[t] == DATA:
                arrivals[allocation.bank_row(t)[0]] += 1
        conflicts += sum(1 for k in range(4) if backlog[k] and arrivals[k])
        collisions += sum(1 for k in range(4) if arrivals[k] == 2)
        for k in range(4):
            backlog[k] = max(0, backlog[k] + arrivals[k] - 1)
        deepest = max(deepest, sum(backlog))
    return deepest, sum(backlog), collisions, conflicts


def collisions(allocation):
    """The beats whose two data tones fall in one bank, each as (beat, bank)."""
    hits = []
    for beat in range(512):
        t0, t1 = 2 * beat, 2 * beat + 1
        if allocation.tone_class[t0] == DATA and allocation.tone_class[t1] == DATA:
            bank = allocation.bank_row(t0)[0]
            if bank == allocation.bank_row(t1)[0]:
                hits.append((beat, bank))
    return hits


def pilots_per_beat(allocation):
    return max(sum(allocation.tone_class[t] == PILOT for t in (2 * b, 2 * b + 1)) for b in range(512))


def addresses_unique(allocation):
    seen = set()
    for t in range(1024):
        if allocation.tone_class[t] == DATA:
            seen.add(allocation.bank_row(t))
    return len(seen) == sum(allocation.lane_count)


def read_banks_distinct(allocation):
    for j in range(max(allocation.lane_count, default=0)):
        banks = [(lane + j) % 4 for lane in range(allocation.lanes) if j < allocation.lane_count[lane]]
        if len(set(banks)) != len(banks):
            return False
    return True
