"""Alkes-MMS reference model"""

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
BLOCK_BEATS = 512
BEAT_BYTES = 32
HISTORY_ROWS = 256
LONG_DISTANCE = 4096

SLICES = 8
SLICE_BLOCKS = 4
DECISION_QUEUE = 8
INGRESS_BEATS = 2
TAG_BLOCKS = 4096
AGE_FIELD_MASK = (1 << 24) - 1
DEDUP_WINDOW_RESET = 0xFFFFFF

CRC64_POLY = 0xC96C5795D7870F42
CRC64_MASK = 0xFFFFFFFFFFFFFFFF


def gear_entry(value):
    x = ((value + 1) * 0x9E3779B1) & MASK32
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & MASK32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    return x


GEAR = [gear_entry(v) for v in range(256)]


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC64_POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC64_TABLE = _crc_table()


def crc64_xz(data):
    crc = CRC64_MASK
    for byte in data:
        crc = CRC64_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ CRC64_MASK


def rolling_hash(data):
    hashes = []
    h = 0
    for byte in data:
        h = (2 * h + GEAR[byte]) & MASK32
        hashes.append(h)
    return hashes


def looked_up_positions(group):
    base = 4 * group
    if group % 2 == 0:
        return (base, base + 1)
    return (base, base + 2)


def match_length(data, p, q):
    limit = (q % 16) + 1
    length = 0
    while length < limit and data[q - length] == data[p - length]:
        length += 1
    return length


def local_matcher(data, hashes):
    """Return (M, D, S) of one block."""
    tables = ({}, {})
    drops = 0
    skips = 0
    matched = 0
    frontier = -1
    for group in range(len(data) // 4):
        first, second = looked_up_positions(group)

        # drop the second lookup on a table conflict
        positions = [first]
        if (hashes[first] >> 24) & 1 == (hashes[second] >> 24) & 1:
            drops += 1
        else:
            positions.append(second)

        writes_row = group % 4 == 3
        for p in positions:
            h = hashes[p]
            table = tables[(h >> 24) & 1]
            index = h >> 25
            check = (h >> 8) & 0xFFFF
            entry = table.get(index)
            table[index] = (p, check)
            if entry is None or entry[1] != check:
                continue
            q = entry[0]

            # skip on the history write or an overwritten row
            if writes_row or q // 16 < p // 16 - HISTORY_ROWS:
                skips += 1
                continue

            length = match_length(data, p, q)
            if length > 0:
                matched += p - max(frontier, p - length)
                frontier = p
    return matched, drops, skips


def long_range_sampler(hashes, tables=None):
    """Return C of one block.

    The analysis of a block always starts from empty tables. Tables passed in
    hold the entries of an earlier block, so that a case generator can check
    that entries left by that block would change C.
    """
    if tables is None:
        tables = ({}, {})
    last_sample = None
    run = None
    covered = 0
    for p, h in enumerate(hashes):
        if h & 0x3F != 0:
            continue
        if last_sample is not None and p - last_sample <= 8:
            continue
        last_sample = p

        table = tables[(h >> 6) & 1]
        index = h >> 24
        check = (h >> 8) & 0xFFFF
        entry = table.get(index)
        table[index] = (p, check)
        candidate = entry is not None and entry[1] == check
        offset = p - entry[0] if candidate else 0
        if candidate and offset > LONG_DISTANCE:
            if run is not None and run[0] == offset:
                covered += p - run[1]
            run = (offset, p)
        else:
            run = None
    return covered


def analyse_block(data):
    """Counts and fingerprint of one block of whole beats."""
    data = bytes(data)
    if len(data) % BEAT_BYTES or not 0 < len(data) <= BLOCK_BEATS * BEAT_BYTES:
        raise ValueError("a block holds 1 to 512 whole beats")
    hashes = rolling_hash(data)
    matched, drops, skips = local_matcher(data, hashes)
    return {
        "fp": crc64_xz(data),
        "n": len(data),
        "m": matched,
        "c": long_range_sampler(hashes),
        "d": drops,
        "s": skips,
    }


def choose_mode(n, m, c, cost_literal, cost_match, cost_long):
    """Mode without a dedup hit: 0 local LZ, 1 long-range."""
    local_cost = (n - m) * cost_literal + m * cost_match
    long_cost = (n - c) * cost_literal + c * cost_long
    return 1 if long_cost < local_cost else 0


def lookup_age(serial, stored_serial):
    """Signed age when within the 24-bit range, else None."""
    age = (serial - stored_serial) & MASK48
    if age >= 1 << 47:
        age -= 1 << 48
    if -(1 << 23) <= age < (1 << 23):
        return age
    return None


def window_stands(age, window=DEDUP_WINDOW_RESET):
    """A hit stands while its age, as the decision's 24-bit field, is at most the window."""
    return (age & AGE_FIELD_MASK) <= window


def merged_lookup(serial, stored_serials, window=DEDUP_WINDOW_RESET):
    """Age of the hit that stands, or None for a miss.

    stored_serials are the serials of the valid bank entries that hold the
    looked-up fingerprint. The smallest age wins the merge, and the window is
    applied to the winner alone, so an older hit never stands in for it.
    """
    ages = [lookup_age(serial, stored) for stored in stored_serials]
    ages = [age for age in ages if age is not None]
    if not ages:
        return None
    age = min(ages)
    return age if window_stands(age, window) else None


def decision_fields(n, m, c, age, costs):
    """Mode and detail of a decision, given the age of a standing hit or None."""
    if age is not None:
        return 2, age & AGE_FIELD_MASK
    mode = choose_mode(n, m, c, *costs)
    return mode, c if mode == 1 else m


def held_egress_stall(beat_counts):
    """Index of the first block that an idle engine refuses while out_ready is 0.

    Each slice holds at most SLICE_BLOCKS blocks until their decisions enter
    the queue, the queue holds DECISION_QUEUE decisions, and the ingress holds
    INGRESS_BEATS beats that no slice has taken yet. With one-beat blocks
    every limit is reached, so the index is exact. Returns None when every
    block is taken.
    """
    if any(beats != 1 for beats in beat_counts):
        raise ValueError("the stall point is exact for one-beat blocks only")
    limit = DECISION_QUEUE + SLICES * SLICE_BLOCKS + INGRESS_BEATS
    return limit if len(beat_counts) > limit else None


def self_test():
    assert crc64_xz(b"123456789") == 0x995DC9BBDF1939FA
    assert lookup_age(5, 3) == 2
    assert lookup_age(3, 5) == -2
    assert lookup_age((1 << 23) - 1, 0) == (1 << 23) - 1
    assert lookup_age(1 << 23, 0) is None
    assert lookup_age(0, 1 << 23) == -(1 << 23)
    assert lookup_age(0, (1 << 23) + 1) is None
    assert lookup_age(0, MASK48) == 1
    assert window_stands(-1)
    assert window_stands(-1, 0xFFFFFF)
    assert not window_stands(-1, 0xFFFFFE)
    assert not window_stands(-3, (1 << 23) - 1)
    assert window_stands(-(1 << 23), 1 << 23)
    assert window_stands(0, 0)
    assert not window_stands(1, 0)
    assert merged_lookup(105, [100], 5) == 5
    assert merged_lookup(106, [100], 5) is None
    assert merged_lookup(100, [100], 0) == 0
    assert merged_lookup(100, [100, 101], 0x100) is None
    assert merged_lookup(100, [100], 0x100) == 0
    assert merged_lookup(100, [100, 101]) == -1
    assert decision_fields(32, 0, 0, -1, (8, 2, 3)) == (2, 0xFFFFFF)
    assert decision_fields(64, 40, 0, None, (8, 2, 3)) == (0, 40)
    assert held_egress_stall([1] * 42) is None
    assert held_egress_stall([1] * 43) == 42


if __name__ == "__main__":
    self_test()
    print("crc64_xz(123456789) = 0x%016X" % crc64_xz(b"123456789"))
    print("G[0..3] = " + " ".join("%08X" % GEAR[v] for v in range(4)))
    print("model self-test passed")
