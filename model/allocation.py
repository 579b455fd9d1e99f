from dataclasses import dataclass, field

from . import plan

NULL, DATA, PILOT = 0, 1, 2


class Rejected(Exception):
    pass


@dataclass
class Ru:
    size: int
    index: int
    user: int = 0
    gain: int = 0
    has_users: bool = True

    @property
    def first_tone(self):
        return plan.tone(plan.RANGES[self.size][self.index - 1][0][0])


@dataclass
class Part:
    ru: Ru
    number: int
    tones: list
    lane: int = 0
    lane_start: int = 0


@dataclass
class Allocation:
    lanes: int
    rus: list
    parts: list = field(default_factory=list)
    tone_class: list = field(default_factory=list)
    tone_lane: list = field(default_factory=list)
    tone_index: list = field(default_factory=list)
    tone_user: list = field(default_factory=list)
    tone_gain: list = field(default_factory=list)
    lane_count: list = field(default_factory=list)
    row_base: list = field(default_factory=list)

    def rows(self):
        return self.row_base[-1] + ceil4(self.lane_count[-1])

    def bank_row(self, t):
        lane, j = self.tone_lane[t], self.tone_index[t]
        return (lane + j) % 4, self.row_base[lane] + j // 4


def ceil4(n):
    return (n + 3) // 4


# HE-SIG-B RU ALLOCATION SUBFIELD
# Each 20 MHz layout is a list of RU sizes in tone order, 0 standing for the unused centre position.
LAYOUTS_0_15 = [
    [26] * 9,
    [26] * 7 + [52],
    [26] * 5 + [52, 26, 26],
    [26] * 5 + [52, 52],
    [26, 26, 52] + [26] * 5,
    [26, 26, 52, 26, 26, 26, 52],
    [26, 26, 52, 26, 52, 26, 26],
    [26, 26, 52, 26, 52, 52],
    [52] + [26] * 7,
    [52] + [26] * 5 + [52],
    [52, 26, 26, 26, 52, 26, 26],
    [52, 26, 26, 26, 52, 52],
    [52, 52] + [26] * 5,
    [52, 52, 26, 26, 26, 52],
    [52, 52, 26, 52, 26, 26],
    [52, 52, 26, 52, 52],
]
LAYOUTS_BY_EIGHT = {
    16: [52, 52, 0, 106],
    24: [106, 0, 52, 52],
    32: [26] * 5 + [106],
    40: [26, 26, 52, 26, 106],
    48: [52, 26, 26, 26, 106],
    56: [52, 52, 26, 106],
    64: [106] + [26] * 5,
    72: [106, 26, 26, 26, 52],
    80: [106, 26, 52, 26, 26],
    88: [106, 26, 52, 52],
}


def decode_subfield(code):
    """Return (kind, layout): kind is '20', '242', '484' or '996', each with a trailing '-' when
    the subfield gives the RU no users of its own; layout is the 20 MHz list of sizes for kind '20'."""
    if code < 16:
        return "20", LAYOUTS_0_15[code]
    if code < 96:
        return "20", LAYOUTS_BY_EIGHT[code & ~7]
    if code < 112:
        return "20", [106, 0, 106]
    if code == 112:
        return "20", [52, 52, 0, 52, 52]
    if code == 113:
        return "242-", None
    if code == 114:
        return "484-", None
    if code == 115:
        return "996-", None
    if code < 128:
        raise Rejected("reserved subfield %d" % code)
    if code < 192:
        return "20", [106, 26, 106]
    if code < 200:
        return "242", None
    if code < 208:
        return "484", None
    if code < 216:
        return "996", None
    raise Rejected("reserved subfield %d" % code)


def place_20(channel, layout):
    rus = []
    position = 1
    for size in layout:
        if size == 0:
            position += 1
            continue
        if size == 26:
            rus.append(Ru(26, plan.position_80(channel, position)))
            position += 1
        elif size == 52:
            q = {1: 1, 3: 2, 6: 3, 8: 4}[position]
            rus.append(Ru(52, 4 * channel + q))
            position += 2
        else:
            p = {1: 1, 6: 2}[position]
            rus.append(Ru(106, 2 * channel + p))
            position += 4
    if position != 10:
        raise AssertionError("layout does not fill 9 positions: %r" % (layout,))
    return rus


def sigb_rus(subfields, centre, shared_users=True):
    """subfields maps band to code, as the last repeat of each band left it. With shared_users,
    codes 114 and 115 signal a 484 or 996-tone RU whose users may come from the other content
    channel (release 1.4). Without it they are RUs without users, and every subchannel of the RU
    must give the same kind (releases 1.0 to 1.3)."""
    for band in range(4):
        if band not in subfields:
            raise Rejected("subchannel %d missing" % band)
    kinds = {band: decode_subfield(subfields[band]) for band in range(4)}

    def signalled(bands, size):
        if shared_users:
            return all(kinds[b][0].startswith(size) for b in bands)
        return all(kinds[b][0] == kinds[bands[0]][0] for b in bands)

    def with_users(bands):
        return any(not kinds[b][0].endswith("-") for b in bands)

    rus = []
    for band in range(4):
        kind, layout = kinds[band]
        if kind == "20":
            rus.extend(place_20(band, layout))
        elif kind.startswith("242"):
            rus.append(Ru(242, band + 1, has_users=not kind.endswith("-")))
        elif kind.startswith("484"):
            pair = [band & 2, (band & 2) + 1]
            if not signalled(pair, "484"):
                raise Rejected("484-tone RU not signalled on both subchannels")
            if band % 2 == 0:
                rus.append(Ru(484, band // 2 + 1, has_users=with_users(pair)))
        else:
            if not signalled(range(4), "996"):
                raise Rejected("996-tone RU not signalled on all subchannels")
            if band == 0:
                rus.append(Ru(996, 1, has_users=with_users(range(4))))
    if centre:
        rus.append(Ru(26, plan.CENTRE_RU))
    check_overlap(rus)
    return rus


def number_sigb_users(rus, sigb_gain):
    number = 0
    for ru in sorted(rus, key=lambda r: r.first_tone):
        if ru.has_users:
            ru.user = number
            ru.gain = sigb_gain[number]
            number += 1
    return rus


def ru_from_index(index):
    if index > 67:
        raise Rejected("RU index %d" % index)
    for size, low, high in ((26, 0, 36), (52, 37, 52), (106, 53, 60), (242, 61, 64), (484, 65, 66), (996, 67, 67)):
        if low <= index <= high:
            return size, index - low + 1


def trigger_rus(entries, count):
    """entries holds (RU index, user tag, gain) of USER[0] on, of which USER_COUNT are used."""
    if not 1 <= count <= 37:
        raise Rejected("USER_COUNT %d" % count)
    rus = []
    for index, user, gain in entries[:count]:
        size, number = ru_from_index(index)
        rus.append(Ru(size, number, user, gain))
    check_overlap(rus)
    return rus


def check_overlap(rus):
    taken = set()
    for ru in rus:
        covered = plan.positions(ru.size, ru.index)
        if taken & covered:
            raise Rejected("overlapping RUs")
        taken |= covered


# SPLIT AND LANE ASSIGNMENT
def part_sizes(size, lanes):
    data = plan.DATA_TONES[size]
    if size == 484:
        return [data // 2, data // 2]
    if size == 996:
        base, extra = divmod(data, lanes)
        return [base + 1 if i < extra else base for i in range(lanes)]
    return [data]


def lane_loads(sizes_in_order, lanes):
    """Lane loads after largest-first assignment of RUs given as sizes in walking order."""
    load = [0] * lanes
    for size in sizes_in_order:
        for n in part_sizes(size, lanes):
            lane = min(range(lanes), key=lambda l: (load[l], l))
            load[lane] += n
    return load


def build(rus, lanes):
    allocation = Allocation(lanes, rus)
    load = [0] * lanes
    walk = sorted((ru for ru in rus if ru.has_users), key=lambda r: (-r.size, r.index))
    for ru in walk:
        data, _ = plan.ru_tones(ru.size, ru.index)
        start = 0
        used = set()
        for n in part_sizes(ru.size, lanes):
            lane = min(range(lanes), key=lambda l: (load[l], l))
            assert lane not in used
            used.add(lane)
            allocation.parts.append(Part(ru, len(allocation.parts), data[start:start + n], lane))
            load[lane] += n
            start += n

    allocation.tone_class = [NULL] * 1024
    allocation.tone_lane = [0] * 1024
    allocation.tone_index = [0] * 1024
    allocation.tone_user = [0] * 1024
    allocation.tone_gain = [0] * 1024
    for ru in rus:
        if not ru.has_users:
            continue
        _, pilots = plan.ru_tones(ru.size, ru.index)
        for t in pilots:
            allocation.tone_class[t] = PILOT
            allocation.tone_user[t] = ru.user
            allocation.tone_gain[t] = ru.gain
    for part in allocation.parts:
        for t in part.tones:
            allocation.tone_class[t] = DATA
            allocation.tone_lane[t] = part.lane
            allocation.tone_user[t] = part.ru.user
            allocation.tone_gain[t] = part.ru.gain

    running = [0] * lanes
    starts = {}
    for t in range(1024):
        if allocation.tone_class[t] == DATA:
            lane = allocation.tone_lane[t]
            allocation.tone_index[t] = running[lane]
            running[lane] += 1
    for part in allocation.parts:
        part.lane_start = allocation.tone_index[part.tones[0]]
    allocation.lane_count = running
    base = 0
    for lane in range(lanes):
        allocation.row_base.append(base)
        base += ceil4(running[lane])
    assert running == load
    return allocation


def from_sigb(subfields, centre, sigb_gain, lanes, shared_users=True):
    rus = number_sigb_users(sigb_rus(subfields, centre, shared_users), sigb_gain)
    return build(rus, lanes)


def from_trigger(entries, lanes, count=None):
    return build(trigger_rus(entries, len(entries) if count is None else count), lanes)
