SIZES = (996, 484, 242, 106, 52, 26)
DATA_TONES = {26: 24, 52: 48, 106: 102, 242: 234, 484: 468, 996: 980}
PILOTS_PER_RU = {26: 2, 52: 4, 106: 4, 242: 8, 484: 16, 996: 16}

# 80 MHZ TONE PLAN, SUBCARRIERS
RU26 = [
    [(-499, -474)], [(-473, -448)], [(-445, -420)], [(-419, -394)], [(-392, -367)],
    [(-365, -340)], [(-339, -314)], [(-311, -286)], [(-285, -260)], [(-257, -232)],
    [(-231, -206)], [(-203, -178)], [(-177, -152)], [(-150, -125)], [(-123, -98)],
    [(-97, -72)], [(-69, -44)], [(-43, -18)], [(-16, -4), (4, 16)], [(18, 43)],
    [(44, 69)], [(72, 97)], [(98, 123)], [(125, 150)], [(152, 177)],
    [(178, 203)], [(206, 231)], [(232, 257)], [(260, 285)], [(286, 311)],
    [(314, 339)], [(340, 365)], [(367, 392)], [(394, 419)], [(420, 445)],
    [(448, 473)], [(474, 499)],
]
RU52 = [
    [(-499, -448)], [(-445, -394)], [(-365, -314)], [(-311, -260)],
    [(-257, -206)], [(-203, -152)], [(-123, -72)], [(-69, -18)],
    [(18, 69)], [(72, 123)], [(152, 203)], [(206, 257)],
    [(260, 311)], [(314, 365)], [(394, 445)], [(448, 499)],
]
RU106 = [
    [(-499, -394)], [(-365, -260)], [(-257, -152)], [(-123, -18)],
    [(18, 123)], [(152, 257)], [(260, 365)], [(394, 499)],
]
RU242 = [[(-500, -259)], [(-258, -17)], [(17, 258)], [(259, 500)]]
RU484 = [[(-500, -17)], [(17, 500)]]
RU996 = [[(-500, -3), (3, 500)]]
RANGES = {26: RU26, 52: RU52, 106: RU106, 242: RU242, 484: RU484, 996: RU996}
CENTRE_RU = 19

# PILOT SUBCARRIERS, BOTH SIGNS
PILOTS_SMALL = (
    10, 24, 38, 50, 64, 78, 92, 104, 118, 130, 144, 158, 172, 184, 198, 212, 226, 238, 252,
    266, 280, 292, 306, 320, 334, 346, 360, 372, 386, 400, 414, 426, 440, 454, 468, 480, 494,
)
PILOTS_MEDIUM = (24, 50, 92, 118, 158, 184, 226, 252, 266, 292, 334, 360, 400, 426, 468, 494)
PILOTS_996 = (24, 92, 158, 226, 266, 334, 400, 468)


def pilot_pattern(size):
    if size in (26, 52):
        return 0
    if size == 996:
        return 2
    return 1


def pilot_set(size):
    half = (PILOTS_SMALL, PILOTS_MEDIUM, PILOTS_996)[pilot_pattern(size)]
    return frozenset(half) | frozenset(-s for s in half)


def tone(subcarrier):
    return subcarrier + 512


def ru_subcarriers(size, index):
    return [s for low, high in RANGES[size][index - 1] for s in range(low, high + 1)]


def ru_tones(size, index):
    """Return (data tones, pilot tones) of one RU, both as tone indices in ascending order."""
    pilots = pilot_set(size)
    data, pilot = [], []
    for s in ru_subcarriers(size, index):
        (pilot if s in pilots else data).append(tone(s))
    return data, pilot


def positions(size, index):
    """The 26-tone positions (1 to 37) that an RU covers, for the overlap check."""
    if size == 996:
        return frozenset(range(1, 38))
    if size == 484:
        return frozenset(range(1, 19)) if index == 1 else frozenset(range(20, 38))
    if size == 26:
        return frozenset([index])
    if size == 242:
        return frozenset(position_80(index - 1, k) for k in range(1, 10))
    if size == 52:
        channel, q = divmod(index - 1, 4)
        return frozenset(position_80(channel, k) for k in ((1, 2), (3, 4), (6, 7), (8, 9))[q])
    channel, p = divmod(index - 1, 2)
    return frozenset(position_80(channel, k) for k in ((1, 2, 3, 4), (6, 7, 8, 9))[p])


def position_80(channel, k):
    return 9 * channel + k + (1 if channel >= 2 else 0)


def count(size):
    return len(RANGES[size])


def self_check():
    for size in SIZES:
        for index in range(1, count(size) + 1):
            data, pilot = ru_tones(size, index)
            assert len(data) + len(pilot) == size, (size, index)
            assert len(pilot) == PILOTS_PER_RU[size], (size, index)
            assert len(data) == DATA_TONES[size], (size, index)
            assert all(t % 2 == 0 for t in pilot), (size, index)
            covered = set()
            for p in positions(size, index):
                covered.update(ru_subcarriers(26, p))
            assert covered <= set(ru_subcarriers(size, index)), (size, index)
