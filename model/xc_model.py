import argparse
import random
import sys
from collections import namedtuple

PORTS = 32
SLOTS = 48
MAP_WORDS = 384
STAGES = 9
STAGE_ELEMENTS = (16, 16, 16, 16, 16, 8, 12, 14, 15)
SETTINGS_BITS = 141
WORD_BITS = 160
PIECE_LOW = (0, 17, 29, 35, 52, 58, 70, 87, 96, 109, 116, 125)
PIECE_STAGE = (1, 2, 2, 3, 4, 4, 5, 6, 7, 8, 8, 9)
MEMORY_LOW = (0, 29, 58, 87, 116, 141)

PARITY_ERROR = 1
DUPLICATE_ERROR = 2
ROUTE_ERROR = 3

# one loop per block at levels 1 to 4
FEWEST_LOOPS = 1 + 2 + 4 + 8

Routing = namedtuple("Routing", "settings loops fixed")


def odd_parity(value):
    return bin(value).count("1") & 1


# map entries and words

def encode_entry(select, equipped, reserved=0):
    entry = (select & 31) | (equipped & 1) << 5 | (reserved & 1) << 6
    return entry | (odd_parity(entry) ^ 1) << 7


def decode_entry(entry):
    select = entry & 31
    equipped = entry >> 5 & 1
    reserved = entry >> 6 & 1
    parity_good = odd_parity(entry & 0xFF) == 1
    return select, equipped, reserved, parity_good


def map_words(slots):
    words = []
    for entries in slots:
        for j in range(PORTS // 4):
            word = 0
            for b in range(4):
                word |= entries[4 * j + b] << 8 * b
            words.append(word)
    return words


def map_slots(words):
    slots = []
    for slot in range(SLOTS):
        entries = []
        for j in range(PORTS // 4):
            word = words[8 * slot + j]
            entries += [word >> 8 * b & 0xFF for b in range(4)]
        slots.append(entries)
    return slots


# slot check and completion

def check_slot(entries):
    owner = {}
    for output, entry in enumerate(entries):
        select, equipped, _, parity_good = decode_entry(entry)
        if not parity_good:
            return PARITY_ERROR, output
        if equipped:
            if select in owner:
                return DUPLICATE_ERROR, output
            owner[select] = output
    return 0, 0


def complete(entries):
    selects = []
    for entry in entries:
        select, equipped, _, _ = decode_entry(entry)
        selects.append(select if equipped else None)
    used = set(select for select in selects if select is not None)
    unused = iter(sorted(set(range(PORTS)) - used))
    return [next(unused) if select is None else select for select in selects]


def inverse(permutation):
    result = [0] * len(permutation)
    for output, source in enumerate(permutation):
        result[source] = output
    return result


# looping

def colour_block(source):
    destination = inverse(source)
    colour = [None] * len(source)
    lengths = []
    for start in range(0, len(source), 2):
        if colour[start] is not None:
            continue
        colour[start] = 0
        output = start
        length = 0
        while True:
            partner = output ^ 1
            colour[partner] = colour[output] ^ 1
            length += 1
            following = destination[source[partner] ^ 1]
            if colour[following] is not None:
                # a loop closes on its own start, anything else is a bug
                assert following == start
                break
            colour[following] = colour[output]
            output = following
        lengths.append(length)
    return colour, lengths


def route(permutation):
    settings = [0] * STAGES
    loops = {level: [] for level in range(1, 5)}
    fixed = []
    blocks = [list(permutation)]

    for level in range(1, 5):
        size = 64 >> level
        half = size // 2
        next_blocks = []
        for block, source in enumerate(blocks):
            colour, lengths = colour_block(source)
            loops[level] += lengths
            destination = inverse(source)

            for element in range(half):
                if colour[destination[2 * element]]:
                    settings[level - 1] |= 1 << (block * half + element)

            fixed.append(colour[0])
            for element in range(1, half):
                if colour[2 * element]:
                    settings[9 - level] |= 1 << (block * (half - 1) + element - 1)

            upper = [0] * half
            lower = [0] * half
            for output in range(size):
                subnetwork = lower if colour[output] else upper
                subnetwork[output >> 1] = source[output] >> 1
            next_blocks += [upper, lower]
        blocks = next_blocks

    for block, source in enumerate(blocks):
        if source[0] != 0:
            settings[4] |= 1 << block
    return Routing(settings, loops, fixed)


def loop_count(permutation):
    return sum(len(lengths) for lengths in route(permutation).loops.values())


def longest_loop_permutation(rng):
    # a plain descent by transpositions can stall, so start afresh after 4000 trials
    while True:
        permutation = list(range(PORTS))
        rng.shuffle(permutation)
        count = loop_count(permutation)
        for trial in range(4000):
            if count == FEWEST_LOOPS:
                return permutation
            first, second = rng.sample(range(PORTS), 2)
            permutation[first], permutation[second] = permutation[second], permutation[first]
            changed = loop_count(permutation)
            if changed <= count:
                count = changed
            else:
                permutation[first], permutation[second] = permutation[second], permutation[first]


# network evaluation

def apply_stage(stage, elements, lanes):
    result = [None] * PORTS
    if stage == 5:
        for element in range(16):
            upper, lower = lanes[2 * element], lanes[2 * element + 1]
            if elements >> element & 1:
                upper, lower = lower, upper
            result[2 * element], result[2 * element + 1] = upper, lower
        return result

    level = stage if stage < 5 else 10 - stage
    size = 64 >> level
    half = size // 2
    for block in range(PORTS // size):
        base = block * size
        for element in range(half):
            if stage < 5:
                crossed = elements >> (block * half + element) & 1
                upper, lower = lanes[base + 2 * element], lanes[base + 2 * element + 1]
                if crossed:
                    upper, lower = lower, upper
                result[base + element], result[base + half + element] = upper, lower
            else:
                crossed = element > 0 and elements >> (block * (half - 1) + element - 1) & 1
                upper, lower = lanes[base + element], lanes[base + half + element]
                if crossed:
                    upper, lower = lower, upper
                result[base + 2 * element], result[base + 2 * element + 1] = upper, lower
    return result


def evaluate(settings, lanes):
    for stage in range(1, STAGES + 1):
        lanes = apply_stage(stage, settings[stage - 1], lanes)
    return lanes


# settings word

def piece_high(piece):
    if piece == len(PIECE_LOW) - 1:
        return SETTINGS_BITS - 1
    return PIECE_LOW[piece + 1] - 1


def settings_bus(settings):
    bus = 0
    taken = [0] * STAGES
    for piece, stage in enumerate(PIECE_STAGE):
        low = PIECE_LOW[piece]
        high = piece_high(piece)
        width = high - low
        bits = settings[stage - 1] >> taken[stage - 1] & ((1 << width) - 1)
        taken[stage - 1] += width
        bus |= bits << low
        bus |= (odd_parity(bits) ^ 1) << high
    return bus


def bus_settings(bus):
    settings = [0] * STAGES
    taken = [0] * STAGES
    for piece, stage in enumerate(PIECE_STAGE):
        low = PIECE_LOW[piece]
        width = piece_high(piece) - low
        settings[stage - 1] |= (bus >> low & ((1 << width) - 1)) << taken[stage - 1]
        taken[stage - 1] += width
    return settings


def address_check(address):
    check = 0
    for column in range(7):
        if address >> column & 1:
            check ^= column + 1
    return check


def settings_word(settings, page, slot):
    address = page << 6 | slot
    bus = settings_bus(settings)
    word = 0
    for memory in range(4):
        piece = bus >> MEMORY_LOW[memory] & ((1 << 29) - 1)
        word |= (piece | address_check(address) << 29) << 32 * memory
    word |= (bus >> MEMORY_LOW[4] | address << 25) << 128
    return word


def word_memory(word, memory):
    return word >> 32 * memory & 0xFFFFFFFF


def word_bus(word):
    bus = 0
    for memory in range(4):
        bus |= (word_memory(word, memory) & ((1 << 29) - 1)) << MEMORY_LOW[memory]
    bus |= (word_memory(word, 4) & ((1 << 25) - 1)) << MEMORY_LOW[4]
    return bus


def word_settings(word):
    return bus_settings(word_bus(word))


# fill of one page

def route_check(word, permutation):
    lanes = evaluate(word_settings(word), list(range(PORTS)))
    for output in range(PORTS):
        if lanes[output] != permutation[output]:
            return ROUTE_ERROR, output
    return 0, 0


def status_word(code, slot, output, equipped):
    if code:
        return 1 << 6 | code << 8 | slot << 16 | output << 24
    return int(equipped) << 2


def fill(slots, page):
    permutations = []
    words = []
    for slot, entries in enumerate(slots):
        code, output = check_slot(entries)
        if not code:
            permutation = complete(entries)
            word = settings_word(route(permutation).settings, page, slot)
            code, output = route_check(word, permutation)
        if code:
            return status_word(code, slot, output, False), None, None
        permutations.append(permutation)
        words.append(word)
    equipped = any(decode_entry(entry)[1] for entries in slots for entry in entries)
    return status_word(0, 0, 0, equipped), permutations, words


# self-check

class Checker:
    def __init__(self):
        self.failures = []
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures.append(message)


def random_slot(rng):
    count = rng.randint(0, PORTS)
    outputs = rng.sample(range(PORTS), count)
    inputs = rng.sample(range(PORTS), count)
    entries = [encode_entry(rng.randrange(PORTS), 0, rng.randrange(2)) for output in range(PORTS)]
    for output, select in zip(outputs, inputs):
        entries[output] = encode_entry(select, 1, rng.randrange(2))
    return entries


def full_slot(permutation):
    return [encode_entry(select, 1) for select in permutation]


def corner_slots(rng):
    corners = {
        "identity": full_slot(range(PORTS)),
        "reversal": full_slot([PORTS - 1 - output for output in range(PORTS)]),
        "pair swap": full_slot([output ^ 1 for output in range(PORTS)]),
        "rotation": full_slot([(output + 1) % PORTS for output in range(PORTS)]),
        "bit reversal": full_slot([int(format(output, "05b")[::-1], 2) for output in range(PORTS)]),
        "nothing equipped": [encode_entry(0, 0) for output in range(PORTS)],
    }
    single = [encode_entry(0, 0)] * PORTS
    single[5] = encode_entry(17, 1)
    corners["one connection"] = single
    for index in range(8):
        permutation = list(range(PORTS))
        rng.shuffle(permutation)
        corners["all equipped %d" % index] = full_slot(permutation)
    for index in range(16):
        corners["longest loops %d" % index] = full_slot(longest_loop_permutation(rng))
    return corners


def check_layout(checker):
    totals = [0] * STAGES
    for piece, stage in enumerate(PIECE_STAGE):
        low = PIECE_LOW[piece]
        high = piece_high(piece)
        totals[stage - 1] += high - low
        memory = max(m for m in range(5) if MEMORY_LOW[m] <= low)
        checker.expect(high < MEMORY_LOW[memory + 1], "piece %d crosses a memory" % piece)
        checker.expect((stage <= 5) == (high <= 86), "piece %d on the wrong side of bit 87" % piece)
    checker.expect(tuple(totals) == STAGE_ELEMENTS, "pieces hold %s element bits" % totals)


def check_address(checker):
    differences = [1 << q for q in range(7)]
    differences += [1 << q | 1 << r for q in range(7) for r in range(q + 1, 7)]
    pairs = 0
    for address in range(128):
        for difference in differences:
            pairs += 1
            checker.expect(address_check(address) != address_check(address ^ difference),
                           "address check of %d and %d" % (address, address ^ difference))
    return pairs


def check_entries(checker, rng):
    for entry in range(256):
        select, equipped, reserved, parity_good = decode_entry(entry)
        checker.expect(parity_good == (encode_entry(select, equipped, reserved) == entry),
                       "entry %02x parity" % entry)
    slots = [random_slot(rng) for slot in range(SLOTS)]
    words = map_words(slots)
    checker.expect(len(words) == MAP_WORDS and map_slots(words) == slots, "map word layout")
    checker.expect(words[8 * 3 + 2] >> 8 & 0xFF == slots[3][9], "map word 26 byte 1")

    good = [encode_entry(output, 1) for output in range(PORTS)]
    cases = []
    entries = list(good)
    entries[12] = encode_entry(3, 1)
    cases.append((entries, (DUPLICATE_ERROR, 12)))
    entries = list(good)
    entries[9] = encode_entry(2, 1) ^ 0x80
    entries[15] = encode_entry(0, 1)
    cases.append((entries, (PARITY_ERROR, 9)))
    entries = list(good)
    entries[4] = encode_entry(20, 1) ^ 0x01
    entries[20] = encode_entry(4, 0)
    cases.append((entries, (PARITY_ERROR, 4)))
    entries = list(good)
    entries[20] = encode_entry(4, 0)
    entries[30] = encode_entry(4, 0, 1)
    cases.append((entries, (0, 0)))
    entries = list(good)
    entries[6] = encode_entry(7, 1) ^ 0x40
    entries[7] = encode_entry(7, 1)
    cases.append((entries, (PARITY_ERROR, 6)))
    for entries, expected in cases:
        found = check_slot(entries)
        checker.expect(found == expected, "slot check gave %s, expected %s" % (found, expected))


def check_routing(checker, name, entries, page, slot, flip, rng):
    found = check_slot(entries)
    checker.expect(found == (0, 0), "%s: slot check gave %s" % (name, found))
    permutation = complete(entries)
    checker.expect(sorted(permutation) == list(range(PORTS)), "%s: completion is no permutation" % name)
    unequipped = []
    for output, entry in enumerate(entries):
        select, equipped, _, _ = decode_entry(entry)
        if equipped:
            checker.expect(permutation[output] == select, "%s: output %d lost its select" % (name, output))
        else:
            unequipped.append(permutation[output])
    checker.expect(unequipped == sorted(unequipped), "%s: completion out of order" % name)

    routing = route(permutation)
    checker.expect(not any(routing.fixed), "%s: a fixed element would cross" % name)
    settings = list(routing.settings)
    if flip:
        settings[flip[0] - 1] ^= 1 << flip[1]
    word = settings_word(settings, page, slot)
    checker.expect(0 <= word < 1 << WORD_BITS, "%s: word too wide" % name)
    checker.expect(word_settings(word) == settings, "%s: settings do not survive the word" % name)

    bus = word_bus(word)
    for piece in range(len(PIECE_LOW)):
        bits = bus >> PIECE_LOW[piece] & ((1 << (piece_high(piece) - PIECE_LOW[piece] + 1)) - 1)
        checker.expect(odd_parity(bits) == 1, "%s: parity piece %d is even" % (name, piece))
    address = page << 6 | slot
    checker.expect(word_memory(word, 4) >> 25 == address, "%s: tag" % name)
    for memory in range(4):
        checker.expect(word_memory(word, memory) >> 29 == address_check(address),
                       "%s: address check in memory %d" % (name, memory))

    lanes = evaluate(word_settings(word), list(range(PORTS)))
    checker.expect(lanes == permutation, "%s: route mismatch at outputs %s" % (
        name, [output for output in range(PORTS) if lanes[output] != permutation[output]]))
    data = [rng.getrandbits(36) for port in range(PORTS)]
    checker.expect(evaluate(settings, data) == [data[source] for source in permutation],
                   "%s: data not carried" % name)
    return routing


def self_check(flip):
    rng = random.Random(1)
    checker = Checker()

    check_layout(checker)
    pairs = check_address(checker)
    check_entries(checker, rng)

    longest = {level: 0 for level in range(1, 5)}
    corners = corner_slots(rng)
    routed = 0
    for name, entries in corners.items():
        routing = check_routing(checker, name, entries, rng.randrange(2), rng.randrange(SLOTS), flip, rng)
        routed += 1
        for level, lengths in routing.loops.items():
            longest[level] = max([longest[level]] + lengths)
    random_maps = 600
    for index in range(random_maps):
        check_routing(checker, "random %d" % index, random_slot(rng), rng.randrange(2),
                      rng.randrange(SLOTS), flip, rng)
        routed += 1

    print("corner slot maps      %d" % len(corners))
    print("random slot maps      %d" % random_maps)
    print("slot maps routed      %d" % routed)
    print("longest loops         %s elements at levels 1-4" %
          ", ".join(str(longest[level]) for level in range(1, 5)))
    print("address pairs checked %d" % pairs)
    print("checks                %d" % checker.checks)
    print("failures              %d" % len(checker.failures))
    for message in checker.failures[:10]:
        print("  " + message)
    return not checker.failures


def main():
    parser = argparse.ArgumentParser(description="Pikake-XC reference model self-check")
    parser.add_argument("--flip-element", nargs=2, type=int, metavar=("STAGE", "ELEMENT"),
                        help="invert one element bit of every routed slot, so the check must fail")
    arguments = parser.parse_args()
    flip = arguments.flip_element
    if flip and not (1 <= flip[0] <= STAGES and 0 <= flip[1] < STAGE_ELEMENTS[flip[0] - 1]):
        parser.error("no element %d in stage %d" % (flip[1], flip[0]))
    sys.exit(0 if self_check(flip) else 1)


if __name__ == "__main__":
    main()
