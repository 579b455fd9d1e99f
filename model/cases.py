import random

from . import allocation as alloc
from . import check, plan, streams

HEADER_WORDS = 64
CASE_WORDS = HEADER_WORDS + 1024
SIGB, TRIGGER = 1, 2

# HEADER WORDS
WORD_NUMBER, WORD_KIND, WORD_ACCEPTED, WORD_LANES, WORD_CENTRE, WORD_USER_COUNT = range(6)
WORD_SUBFIELD = 6        # four words, bit 8 set when the band is sent
WORD_ACCEPTED_UNSHARED = 10  # accepted when 114 and 115 are RUs without users (releases 1.0 to 1.3)
WORD_USER = 12           # USER[0..36] as written to the register
WORD_SIGB_GAIN = 52      # four gains per word, user 4w in the low nibble


def nibble(gain):
    return gain & 0xF


def user_register(index, user, gain):
    return (nibble(gain) << 16) | (user << 8) | index


def sigb_case(name, subfields, centre, gains):
    return dict(name=name, kind=SIGB, subfields=subfields, centre=centre, gains=gains)


def trigger_case(name, entries, count=None):
    return dict(name=name, kind=TRIGGER, entries=entries, count=len(entries) if count is None else count)


def case_list(rng):
    def gains():
        return [rng.randrange(-8, 8) for _ in range(40)]

    index = check.trigger_index
    all_gains = [(-8 + n) % 16 - 8 for n in range(40)]

    def with_52(pairs):
        covered = set().union(*(plan.positions(52, q) for q in pairs))
        rus = [(52, q) for q in pairs] + [(26, n) for n in range(1, 38) if n not in covered]
        return [(index(size, n), 63 - k, k % 16 - 8) for k, (size, n) in enumerate(rus)]

    cases = [
        sigb_case("sigb 106, 52 and 26-tone RUs with the centre RU", {0: 2, 1: 64, 2: 128, 3: 15}, 1, all_gains),
        sigb_case("sigb 242-tone RUs, one without users", {0: 192, 1: 113, 2: 195, 3: 199}, 1, gains()),
        sigb_case("sigb 484-tone RU and an empty 484", {0: 201, 1: 203, 2: 114, 3: 114}, 1, gains()),
        sigb_case("sigb 996-tone RU", {0: 208, 1: 209, 2: 210, 3: 215}, 0, gains()),
        trigger_case("trigger 37 26-tone RUs, every gain",
                     [(index(26, n), rng.randrange(64), (n % 16) - 8) for n in range(1, 38)]),
        trigger_case("trigger 996-tone RU", [(index(996, 1), 45, 2)]),
        trigger_case("trigger 242-tone RUs and the centre RU, listed out of order",
                     [(index(242, 3), 7, -1), (index(26, 19), 60, 7), (index(242, 1), 12, 0),
                      (index(242, 4), 33, -8), (index(242, 2), 2, 1)]),
        trigger_case("trigger 484 and 106-tone RUs with gaps",
                     [(index(106, 8), 9, -2), (index(484, 1), 21, 3), (index(106, 5), 22, -3)]),
        sigb_case("sigb 52-tone RUs", {0: 112, 1: 15, 2: 112, 3: 3}, 0, gains()),
    ]
    for n in range(4):
        while True:
            subfields, centre = check.random_sigb(rng)
            try:
                alloc.sigb_rus(subfields, centre)
                break
            except alloc.Rejected:
                pass
        cases.append(sigb_case("random sigb %d" % n, subfields, centre, gains()))
    for n in range(4):
        entries = []
        while not entries:
            entries = check.random_trigger(rng, rng.choice((1.0, 0.8)))
        cases.append(trigger_case("random trigger %d" % n, entries))
    cases += [
        sigb_case("reject reserved subfield 120", {0: 0, 1: 120, 2: 0, 3: 0}, 0, gains()),
        sigb_case("reject reserved subfield 230", {0: 0, 1: 0, 2: 230, 3: 0}, 1, gains()),
        sigb_case("reject missing subchannel 2", {0: 0, 1: 0, 3: 0}, 0, gains()),
        sigb_case("reject 484 on one subchannel", {0: 200, 1: 0, 2: 0, 3: 0}, 0, gains()),
        sigb_case("reject 996 on three subchannels", {0: 208, 1: 208, 2: 208, 3: 192}, 0, gains()),
        sigb_case("reject 996 with the centre RU", {0: 208, 1: 208, 2: 208, 3: 208}, 1, gains()),
        trigger_case("reject USER_COUNT 0", [(index(26, 1), 1, 0)], count=0),
        trigger_case("reject USER_COUNT 38", [(index(26, n), n, 0) for n in range(1, 38)], count=38),
        trigger_case("reject RU index 68", [(index(26, 1), 1, 0), (68, 2, 0)]),
        trigger_case("reject overlapping RUs", [(index(106, 1), 1, 0), (index(26, 2), 2, 0)]),
        trigger_case("reject 484 over a 242", [(index(242, 4), 1, 0), (index(484, 2), 2, 0)]),
    ]
    # Directed cases follow the random ones, so that the generator's draws above stay the same.
    collide = [(106, 1), (106, 2), (26, 10), (26, 11), (26, 12), (26, 14), (106, 4), (26, 19), (242, 3),
               (52, 13), (52, 14), (106, 8)]
    cases += [
        trigger_case("trigger 242, 106, 52 and 26-tone RUs, with three lanes colliding in banks 0 and 3",
                     [(index(size, n), 10 + k, (5 * k) % 16 - 8) for k, (size, n) in enumerate(collide)]),
        trigger_case("trigger two 52-tone RUs and 33 26-tone RUs", with_52([3, 12])),
        trigger_case("trigger one 52-tone RU and 35 26-tone RUs", with_52([8])),
    ]

    # 484 and 996-tone RUs whose subchannels differ on users
    cases += [
        sigb_case("sigb 484 of 114 and 200, 242 and 26-tone RUs", {0: 114, 1: 200, 2: 192, 3: 15}, 1, gains()),
        sigb_case("sigb 484 of 200 and 114, empty 484", {0: 200, 1: 114, 2: 114, 3: 114}, 0, gains()),
        sigb_case("sigb empty 484, 484 of 114 and 203", {0: 114, 1: 114, 2: 114, 3: 203}, 1, gains()),
        sigb_case("sigb 106-tone RUs, 484 of 201 and 114", {0: 0, 1: 96, 2: 201, 3: 114}, 0, gains()),
        sigb_case("sigb 106 and 26-tone RUs, empty 242, 484 of 114 and 200", {0: 64, 1: 113, 2: 114, 3: 200}, 1, gains()),
        sigb_case("sigb two empty 484s and the centre RU", {0: 114, 1: 114, 2: 114, 3: 114}, 1, gains()),
        sigb_case("sigb 996 of 115, 115, 208 and 115", {0: 115, 1: 115, 2: 208, 3: 115}, 0, gains()),
        sigb_case("sigb 996 of 213, 115, 115 and 115", {0: 213, 1: 115, 2: 115, 3: 115}, 0, gains()),
        sigb_case("sigb empty 996", {0: 115, 1: 115, 2: 115, 3: 115}, 0, gains()),
        sigb_case("reject 114 beside 192", {0: 114, 1: 192, 2: 0, 3: 0}, 0, gains()),
        sigb_case("reject 114 beside 112", {0: 0, 1: 0, 2: 112, 3: 114}, 1, gains()),
        sigb_case("reject 205 beside 113", {0: 113, 1: 205, 2: 0, 3: 0}, 0, gains()),
        sigb_case("reject 114 beside three 115s", {0: 115, 1: 114, 2: 115, 3: 115}, 0, gains()),
        sigb_case("reject 115, 115 and 208 beside 192", {0: 115, 1: 115, 2: 208, 3: 192}, 0, gains()),
        sigb_case("reject three 115s beside 15", {0: 15, 1: 115, 2: 115, 3: 115}, 0, gains()),
        sigb_case("reject empty 996 with the centre RU", {0: 115, 1: 115, 2: 115, 3: 115}, 1, gains()),
        sigb_case("reject 996 of 115, 115, 208 and 115 with the centre RU", {0: 115, 1: 115, 2: 208, 3: 115}, 1, gains()),
    ]
    return cases


def build(case, lanes, shared_users=True):
    try:
        if case["kind"] == SIGB:
            return alloc.from_sigb(case["subfields"], case["centre"], case["gains"], lanes, shared_users)
        return alloc.from_trigger(case["entries"], lanes, case["count"])
    except alloc.Rejected:
        return None


def same_map(a, b):
    fields = ("tone_class", "tone_lane", "tone_user", "tone_gain")
    return all(getattr(a, f) == getattr(b, f) for f in fields)


def case_words(number, case, lanes):
    allocation = build(case, lanes)
    unshared = build(case, lanes, shared_users=False)
    if unshared and not (allocation and same_map(allocation, unshared)):
        raise AssertionError("case %d: the release 1.3 decode gives another map" % number)
    header = [0] * HEADER_WORDS
    header[WORD_NUMBER] = number
    header[WORD_KIND] = case["kind"]
    header[WORD_ACCEPTED] = int(allocation is not None)
    header[WORD_ACCEPTED_UNSHARED] = int(unshared is not None)
    header[WORD_LANES] = lanes
    if case["kind"] == SIGB:
        header[WORD_CENTRE] = case["centre"]
        for band, code in case["subfields"].items():
            header[WORD_SUBFIELD + band] = 0x100 | code
        for user, gain in enumerate(case["gains"]):
            header[WORD_SIGB_GAIN + user // 4] |= nibble(gain) << (4 * (user % 4))
    else:
        header[WORD_USER_COUNT] = case["count"]
        for n, entry in enumerate(case["entries"][:37]):
            header[WORD_USER + n] = user_register(*entry)
    tones = [0] * 1024
    if allocation:
        for t in range(1024):
            tones[t] = ((allocation.tone_class[t] << 16) | (allocation.tone_lane[t] << 12)
                        | (allocation.tone_user[t] << 4) | nibble(allocation.tone_gain[t]))
    return header + tones, allocation, unshared


def show(lanes, seed=2, out=print):
    """Each accepted case's lane loads, the lane of each RU table entry and the beats whose data
    tones collide, as (beat, bank)."""
    rng = random.Random(seed)
    for number, case in enumerate(case_list(rng)):
        allocation = build(case, lanes)
        if allocation is None:
            continue
        out("case %d: %s" % (number, case["name"]))
        out("  lanes %s, entry lanes %s" % (allocation.lane_count, "".join(str(p.lane) for p in allocation.parts)))
        hits = streams.collisions(allocation)
        banks = sorted({bank for _, bank in hits})
        out("  collisions in banks %s: %s" % (banks, hits) if hits else "  no collisions")


def write(path, lanes, seed=2):
    rng = random.Random(seed)
    lines = ["// generated by python3 -m model cases --lanes %d" % lanes]
    for number, case in enumerate(case_list(rng)):
        words, allocation, unshared = case_words(number, case, lanes)
        loads = "lanes %s" % allocation.lane_count if allocation else "rejected"
        if bool(allocation) != bool(unshared):
            loads += ", rejected by the release 1.3 decode"
        lines.append("// case %d: %s, %s" % (number, case["name"], loads))
        lines.extend("%05x" % w for w in words)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
