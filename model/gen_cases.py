#!/usr/bin/env python3
"""Alkes-MMS bench cases"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import alkes_model as model  # noqa: E402

BEAT = model.BEAT_BYTES
FULL = model.BLOCK_BEATS

# Beat word, 76 hex digits: data 255:0, stream 258:256, last 259, first 260,
# end marker 261, stall mark 262, idle mark 263, idle cycles before the beat
# 279:264, reset mark 280, block index 303:288.
# Block word, 40 hex digits: fingerprint 63:0, M 79:64, C 95:80, D 111:96,
# S 127:112, beat count 143:128, stream 146:144, short 147, lost tlast 148.
# Step word of the window case, 42 hex digits: kind 3:0, window write 4, serial
# write 5, window 31:8, serial 79:32, stop beat 95:80, checked block 111:96,
# mode 115:112, other mode 119:116 (15 for none), detail 143:120, other detail
# 167:144. The last line is all zero.


class Case:
    def __init__(self, name):
        self.name = name
        self.blocks = []
        self.beats = []
        self.steps = []

    def block(self, stream, data, tlast=True):
        """Add one block and return its index and beats in order."""
        beats = len(data) // BEAT
        assert len(data) % BEAT == 0 and 0 < beats <= FULL
        assert tlast or beats == FULL
        result = model.analyse_block(data)
        index = len(self.blocks)
        self.blocks.append({
            "stream": stream,
            "beats": beats,
            "short": int(tlast and beats < FULL),
            "lost": int(not tlast),
            **result,
        })
        words = []
        for k in range(beats):
            words.append({
                "data": data[k * BEAT:(k + 1) * BEAT],
                "stream": stream,
                "last": int(tlast and k == beats - 1),
                "first": int(k == 0),
                "gap": 0,
                "block": index,
                "stall": 0,
                "idle": 0,
                "reset": 0,
            })
        return words

    def append(self, words):
        self.beats.extend(words)

    def interleave(self, queues, rng=None, gap_chance=0.0, max_gap=0):
        """Send queues of beats one beat at a time in round-robin order."""
        queues = [list(q) for q in queues if q]
        while queues:
            for queue in list(queues):
                word = queue.pop(0)
                if rng is not None and rng.random() < gap_chance:
                    word["gap"] = rng.randint(1, max_gap)
                self.beats.append(word)
                if not queue:
                    queues.remove(queue)

    def write(self, folder):
        beat_path = os.path.join(folder, self.name + ".beats.hex")
        block_path = os.path.join(folder, self.name + ".blocks.hex")
        with open(beat_path, "w") as out:
            for word in self.beats:
                value = int.from_bytes(word["data"], "little")
                value |= word["stream"] << 256
                value |= word["last"] << 259
                value |= word["first"] << 260
                value |= word.get("stall", 0) << 262
                value |= word.get("idle", 0) << 263
                value |= word["gap"] << 264
                value |= word.get("reset", 0) << 280
                value |= word["block"] << 288
                out.write("%076x\n" % value)
            out.write("%076x\n" % (1 << 261))
        with open(block_path, "w") as out:
            for block in self.blocks:
                value = block["fp"]
                value |= block["m"] << 64
                value |= block["c"] << 80
                value |= block["d"] << 96
                value |= block["s"] << 112
                value |= block["beats"] << 128
                value |= block["stream"] << 144
                value |= block["short"] << 147
                value |= block["lost"] << 148
                out.write("%040x\n" % value)
        if self.steps:
            with open(os.path.join(folder, self.name + ".steps.hex"), "w") as out:
                for step in self.steps + [None]:
                    out.write("%042x\n" % (step_word(step) if step else 0))
        return beat_path, block_path


def step_word(step):
    other_mode, other_detail = step.get("other", (15, 0))
    value = step["kind"]
    value |= int("window" in step) << 4
    value |= int("serial" in step) << 5
    value |= step.get("window", 0) << 8
    value |= step.get("serial", 0) << 32
    value |= step["stop"] << 80
    value |= step["block"] << 96
    value |= step["mode"] << 112
    value |= other_mode << 116
    value |= step["detail"] << 120
    value |= other_detail << 144
    return value


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def fresh_block(rng, beats, used):
    """Random block whose fingerprint bits 7:0 differ from every index in used."""
    while True:
        data = random_bytes(rng, beats * BEAT)
        index = model.crc64_xz(data) & 0xFF
        if index not in used:
            used.add(index)
            return data


def flip_basis(size):
    """Changes to the last 8 bytes of a block that flip one fingerprint bit each."""
    zero = model.crc64_xz(bytes(size))
    rows = []
    for j in range(64):
        change = 1 << j
        data = bytes(size - 8) + change.to_bytes(8, "little")
        rows.append((model.crc64_xz(data) ^ zero, change))

    # reduce to one change per fingerprint bit
    basis = {}
    for bit in range(64):
        pivot = next(i for i, row in enumerate(rows) if row[0] >> bit & 1)
        pick = rows.pop(pivot)
        rows = [(r[0] ^ pick[0], r[1] ^ pick[1]) if r[0] >> bit & 1 else r for r in rows]
        for other in basis:
            if basis[other][0] >> bit & 1:
                basis[other] = (basis[other][0] ^ pick[0], basis[other][1] ^ pick[1])
        basis[bit] = pick
    return {bit: basis[bit][1] for bit in basis}


def flip_fingerprint(data, change):
    tail = int.from_bytes(data[-8:], "little") ^ change
    return data[:-8] + tail.to_bytes(8, "little")


def lz_block(rng, size, residues):
    """Literal runs and copies, with copy distances cycling through residues mod 8."""
    data = bytearray(random_bytes(rng, 64))
    turn = 0
    while len(data) < size:
        data += random_bytes(rng, rng.randint(0, 24))
        pos = len(data)
        residue = residues[turn % len(residues)]
        turn += 1
        top = min(4095, pos)
        if top < 8:
            continue
        if rng.random() < 0.3:
            distance = rng.randint(max(4, top - 300), top)
        elif rng.random() < 0.3:
            distance = rng.randint(4, 40)
        else:
            distance = rng.randint(4, top)
        distance += (residue - distance) % 8
        if distance > top:
            distance -= 8
        if distance < 4:
            continue
        length = rng.randint(36, 160)
        for _ in range(length):
            data.append(data[len(data) - distance])
    return bytes(data[:size])


def island_block(rng, distances, size):
    """Random islands on constant filler, each repeated once at its own distance."""
    data = bytearray([0x41]) * size
    for k, distance in enumerate(distances):
        start = 80 * k
        island = random_bytes(rng, 64)
        data[start:start + 64] = island
        data[start + distance:start + distance + 64] = island
    return bytes(data)


def periodic(rng, period, size, pattern=None):
    if pattern is None:
        pattern = random_bytes(rng, period)
    return bytes(pattern[i % period] for i in range(size))


def long_block(rng, period, beats):
    """Local repeats in one period, which then recurs beyond the history."""
    residues = list(range(8))
    rng.shuffle(residues)
    return periodic(rng, period, beats * BEAT, lz_block(rng, period, residues))


def case_workload(rng):
    """Eight streams of random data with unaligned block starts."""
    case = Case("workload")
    blocks_per_stream = []
    for stream in range(8):
        first = rng.randint(32, 480)
        lengths = [first, FULL, FULL, FULL - first]
        blocks_per_stream.append(lengths)
    # number blocks in the order in which their first beats go out
    streams = [[] for _ in range(8)]
    for round_index in range(4):
        for stream in range(8):
            beats = blocks_per_stream[stream][round_index]
            streams[stream].append(random_bytes(rng, beats * BEAT))
    pending = [list(s) for s in streams]
    current = [[] for _ in range(8)]
    while any(pending) or any(current):
        for stream in range(8):
            if not current[stream] and pending[stream]:
                current[stream] = case.block(stream, pending[stream].pop(0))
            if current[stream]:
                case.beats.append(current[stream].pop(0))
    return case


def case_identical(rng):
    """Dedup hits, back to back and across slices."""
    case = Case("identical")
    a = random_bytes(rng, 64 * BEAT)
    for _ in range(3):
        case.append(case.block(0, a))

    # the same block on four streams at once, so in four slices
    b = random_bytes(rng, 128 * BEAT)
    case.interleave([case.block(s, b) for s in (1, 2, 3, 4)])

    # one-beat and short copies on the other streams, mixed with new blocks
    c = random_bytes(rng, BEAT)
    queues = []
    for s in (5, 6, 7, 0):
        words = case.block(s, c)
        words += case.block(s, random_bytes(rng, 8 * BEAT))
        words += case.block(s, c)
        queues.append(words)
    case.interleave(queues)

    # a fifth and sixth copy of b after a random block
    queues = [case.block(2, random_bytes(rng, 16 * BEAT)) + case.block(2, b),
              case.block(3, b)]
    case.interleave(queues)

    # a pair of full blocks on two streams, one after the other
    d = random_bytes(rng, FULL * BEAT)
    case.append(case.block(6, d))
    case.append(case.block(7, d))

    # two constant blocks
    z = bytes(32 * BEAT)
    case.interleave([case.block(1, z), case.block(5, z)])

    # send eight originals open at once, so that every bank holds one, then
    # their copies on other streams, with no other bank index in between
    for shift in (3, 5):
        used = set()
        originals = [fresh_block(rng, 12 + 2 * s, used) for s in range(8)]
        case.interleave([case.block(s, originals[s]) for s in range(8)])
        queues = []
        for s in range(8):
            words = case.block((s + shift) % 8, fresh_block(rng, 2, used))
            words += case.block((s + shift) % 8, originals[s])
            queues.append(words)
        case.interleave(queues)

    # Each link of a chain differs from the one before in one fingerprint bit
    # above the bank index, so it must miss. Eight links are open at once, so
    # every bank holds a previous link, and an idle gap lets every lookup of a
    # round finish before the next round starts.
    basis = flip_basis(2 * BEAT)
    used = set()
    links = [fresh_block(rng, 2, used) for _ in range(8)]
    for turn in range(57):
        queues = []
        for s in range(8):
            if turn > 0:
                bit = 8 + (turn - 1 + 7 * s) % 56
                links[s] = flip_fingerprint(links[s], basis[bit])
                assert model.crc64_xz(links[s]) & 0xFF in used
            queues.append(case.block(s, links[s]))
        queues[0][0]["gap"] = 120
        case.interleave(queues)

    # send an exact copy of each last link
    case.interleave([case.block((s + 2) % 8, links[s]) for s in range(8)])
    return case


def case_repeats(rng):
    """Compressible data with repeats at every distance residue mod 8."""
    case = Case("repeats")
    queues = []
    for stream in range(8):
        residues = list(range(8))
        rng.shuffle(residues)
        queues.append(case.block(stream, lz_block(rng, FULL * BEAT, residues)))
    case.interleave(queues)

    # one residue per block, shorter blocks, all slices busy
    queues = []
    for residue in range(8):
        data = lz_block(rng, (48 + 4 * residue) * BEAT, [residue])
        queues.append(case.block(residue, data))
    case.interleave(queues)

    # repeats around the oldest history row, 4,072 to 4,111 bytes back
    queues = []
    for k in range(8):
        distances = [4072 + 5 * k + j for j in range(5)]
        rng.shuffle(distances)
        queues.append(case.block(k, island_block(rng, distances, 144 * BEAT)))
    case.interleave(queues)
    return case


def case_shifted(rng):
    """Shifted repeats across two streams, long-range repeats within a block."""
    case = Case("shifted")
    for _ in range(2):
        # block a carries a long-range repeat of its own at 5,000 bytes
        base = random_bytes(rng, 5000)
        a = periodic(rng, 5000, 256 * BEAT, base)
        # block b repeats a at an offset of 6,000 bytes and itself at 4,500
        tail = random_bytes(rng, 4500)
        b = bytearray(a[6000:])
        b += periodic(rng, 4500, 256 * BEAT - len(b), tail)
        case.append(case.block(0, a))
        case.append(case.block(1, bytes(b)))

        # seven fillers bring a round-robin distributor back to a's slice
        for s in range(7):
            case.append(case.block(2 + s % 6, random_bytes(rng, BEAT)))
    # a block that repeats the previous b exactly 4,097 bytes later
    c = bytearray(random_bytes(rng, 4097))
    c += b[:256 * BEAT - 4097]
    case.append(case.block(3, bytes(c)))

    # long-range and local repeats in every slice
    queues = []
    for stream in range(8):
        period = 4100 + 350 * stream + rng.randrange(64)
        queues.append(case.block(stream, long_block(rng, period, 320 + 8 * stream)))
    case.interleave(queues)
    return case


def case_constant(rng):
    """Constant and short-period data."""
    case = Case("constant")
    settled = [v for v in range(256) if (-model.GEAR[v]) & 0x3F == 0]
    values = settled + [0x00, 0xFF, 0x41]
    queues = [[] for _ in range(8)]
    for k, value in enumerate(values):
        queues[k % 8] += case.block(k % 8, bytes([value]) * (64 + 32 * k) * BEAT)
    for k, period in enumerate((2, 3, 5, 7, 8, 16, 17, 64, 100, 1000, 4099)):
        beats = 96 if period < 1000 else 320
        queues[(k + 3) % 8] += case.block((k + 3) % 8, periodic(rng, period, beats * BEAT))
    case.interleave(queues)
    return case


def case_tlast(rng):
    """Early and lost in_tlast."""
    case = Case("tlast")
    queues = []

    # two lost blocks back to back, then a short tail
    words = case.block(0, random_bytes(rng, FULL * BEAT), tlast=False)
    words += case.block(0, periodic(rng, 300, FULL * BEAT), tlast=False)
    words += case.block(0, random_bytes(rng, 88 * BEAT))
    queues.append(words)

    # tlast on beats 1, 511, 512 and 2
    words = case.block(1, random_bytes(rng, BEAT))
    words += case.block(1, lz_block(rng, 511 * BEAT, list(range(8))))
    words += case.block(1, random_bytes(rng, FULL * BEAT))
    words += case.block(1, random_bytes(rng, 2 * BEAT))
    queues.append(words)

    # one-beat blocks only
    words = []
    for _ in range(24):
        words += case.block(2, random_bytes(rng, BEAT))
    queues.append(words)
    case.interleave(queues, rng, gap_chance=0.02, max_gap=5)
    return case


def case_mixed(rng):
    """Short blocks on eight streams, many of one beat, some repeated."""
    case = Case("mixed")
    queues = [[] for _ in range(8)]
    earlier = []
    indexes = set()
    for k in range(300):
        stream = rng.randrange(8)
        if earlier and rng.random() < 0.3:
            data = rng.choice(earlier)
        else:
            roll = rng.random()
            if roll < 0.6:
                beats = 1
            elif roll < 0.9:
                beats = rng.randint(2, 8)
            else:
                beats = rng.randint(16, 40)

            # keep one fingerprint per bank entry, so that no insert evicts another block
            while True:
                data = random_bytes(rng, beats * BEAT)
                index = model.crc64_xz(data) & 0xFF
                if index not in indexes:
                    break
            indexes.add(index)
            earlier.append(data)
        queues[stream] += case.block(stream, data)
    case.interleave(queues, rng, gap_chance=0.03, max_gap=3)
    return case


def case_single(rng):
    """One-beat blocks of one stream beside long blocks, alone, and on two streams."""
    case = Case("single")

    # bind one-beat blocks to the one slice that seven long blocks leave free
    used = set()
    queues = [[]]
    for _ in range(40):
        queues[0] += case.block(0, fresh_block(rng, 1, used))
    for s in range(1, 8):
        queues.append(case.block(s, fresh_block(rng, 48, used)))
    case.interleave(queues)

    used = set()
    earlier = []
    for k in range(160):
        if k % 9 == 8:
            data = earlier[-rng.randint(1, 3)]
        else:
            data = fresh_block(rng, 1 if k % 5 else 2, used)
            earlier.append(data)
        case.append(case.block(0, data))
    used = set()
    queues = [[], []]
    for k in range(64):
        queues[k % 2] += case.block(3 + 4 * (k % 2), fresh_block(rng, 1, used))
    case.interleave(queues)
    return case


def case_apb(rng):
    """Blocks for the register run, sent one at a time."""
    case = Case("apb")
    # pairs of one-beat blocks for the serial jumps
    for _ in range(6):
        data = random_bytes(rng, BEAT)
        case.append(case.block(0, data))
        case.append(case.block(1, data))

    # blocks with both local and long-range matches for the cost settings
    for k in range(4):
        head = lz_block(rng, 2048, list(range(8)))
        period = 4200 + 100 * k
        tail = periodic(rng, period, 256 * BEAT - len(head))
        case.append(case.block(k % 8, head + tail))
    return case


def window_hash(data):
    """Gear hash at the last byte of data, from the 32 bytes that end there."""
    h = 0
    for byte in data[-32:]:
        h = (2 * h + model.GEAR[byte]) & model.MASK32
    return h


def quiet_extend(rng, data, count):
    """Append random bytes at which no position is sampled."""
    data = bytearray(data)
    h = window_hash(data)
    for _ in range(count):
        while True:
            byte = rng.getrandbits(8)
            following = (2 * h + model.GEAR[byte]) & model.MASK32
            if following & 0x3F:
                break
        data.append(byte)
        h = following
    return data


GEAR_BY_LOW = {}
for _value in range(256):
    GEAR_BY_LOW.setdefault(model.GEAR[_value] & 0x3F, []).append(_value)


def row_sweep_block(rng, beats, start=40, spacing=16):
    """Quiet bytes with a sample every 16 positions, sample k in sample-table row k."""
    data = quiet_extend(rng, b"", start - 1)
    for row in range(256):
        position = start + spacing * row
        prefix = data[:position - 2]
        while True:
            data = quiet_extend(rng, prefix, position - 1 - len(prefix))
            h = window_hash(data)

            # choose the last two bytes so that only the second is sampled, in this row
            choice = None
            for first in rng.sample(range(256), 256):
                middle = (2 * h + model.GEAR[first]) & model.MASK32
                if not middle & 0x3F:
                    continue
                for second in GEAR_BY_LOW.get(-2 * middle & 0x3F, []):
                    if ((2 * middle + model.GEAR[second]) & model.MASK32) >> 24 == row:
                        choice = (first, second)
                        break
                if choice:
                    break
            if choice:
                data += bytes(choice)
                break
    data = quiet_extend(rng, data, beats * BEAT - len(data))

    # check the samples and their rows against the model's rule
    hashes = model.rolling_hash(data)
    sampled = [p for p, h in enumerate(hashes) if h & 0x3F == 0]
    assert sampled == [start + spacing * row for row in range(256)]
    assert [hashes[p] >> 24 for p in sampled] == list(range(256))
    return bytes(data)


def stale_cover(earlier, later):
    """C of later if the sample tables still held the entries of earlier."""
    tables = ({}, {})
    model.long_range_sampler(model.rolling_hash(earlier), tables)
    return model.long_range_sampler(model.rolling_hash(later), tables)


def stale_pair(rng, beats):
    """A row-sweep block and a later one that repeats it 5,000 bytes in."""
    earlier = row_sweep_block(rng, 129)
    later = quiet_extend(rng, b"", 5000) + earlier
    later = bytes(quiet_extend(rng, later, beats * BEAT - len(later)))
    fresh = model.analyse_block(later)["c"]
    assert stale_cover(earlier, later) - fresh >= 200 * 16
    return earlier, later


def steer(case, rng, target, blocks):
    """Send blocks of stream 0 to one slice, holding the other seven open.

    The distributor binds a new block to the lowest-numbered free slice. From an
    idle engine, the holders' first beats and the first target block's first
    beat, in slice order, leave only the target slice free for stream 0 until
    the holders' second beats close them.
    """
    holders = [case.block(s, random_bytes(rng, 2 * BEAT)) for s in range(1, 8)]
    first = case.block(0, blocks[0])
    assert len(first) > 1
    words = [h[0] for h in holders[:target]] + first[:1] + [h[0] for h in holders[target:]] + first[1:]
    for data in blocks[1:]:
        words += case.block(0, data)
    words += [h[1] for h in holders]
    words[0]["idle"] = 1
    case.append(words)
    return words


def case_wrap(rng):
    """Block limit, stale sample rows after a reset and after a block tag wrap."""
    case = Case("wrap")

    # one-beat blocks from an idle engine while the egress is held
    # Idle cycles between the blocks let a slice sit with one block to spare,
    # which it must still take.
    words = []
    for k in range(48):
        words += case.block(k % 8, random_bytes(rng, BEAT))
        words[-1]["gap"] = 3
    words[0]["idle"] = 1
    words[model.held_egress_stall([1] * 48)]["stall"] = 1
    case.append(words)

    # After a core reset one row-sweep block opens slice 0 and the other follows
    # a holder in slice 4. After the next reset their repeats take the same
    # places, so each repeat carries its block's tag and would find the earlier
    # entries in any row that the reset's sweep left.
    pairs = [stale_pair(rng, 320) for _ in range(2)]
    for target, pair in zip((0, 4), pairs):
        words = steer(case, rng, target, [pair[0]])
        if target == 0:
            words[0]["reset"] = 1
    for target, pair in zip((0, 4), pairs):
        # send a block with long-range cover and another right behind it in the same slice
        follow = periodic(rng, 4500 + 100 * target, FULL * BEAT)
        counts = model.analyse_block(follow)
        assert model.choose_mode(FULL * BEAT, counts["m"], counts["c"], 8, 2, 3) == 1
        words = steer(case, rng, target, [pair[1], follow, random_bytes(rng, 8 * BEAT)])
        if target == 0:
            words[0]["reset"] = 1

    # The row-sweep block and its repeat are 4,096 blocks apart in slice 0, so
    # they carry the same tag, and the table clearing at the tag wrap between
    # them must hide the first from the second.
    earlier, later = stale_pair(rng, 320)
    fillers = [bytes(quiet_extend(rng, b"", BEAT)) for _ in range(model.TAG_BLOCKS - 1)]
    steer(case, rng, 0, [earlier] + fillers + [later])
    return case


# kinds of window step
STEP_SEND = 1
STEP_BEFORE = 2
STEP_AFTER_CORE = 3
STEP_AFTER_APB = 4
STEP_RESET = 5

# costs at reset, which the window case keeps
COSTS = (8, 2, 3)


class WindowRun:
    """Window steps with the model's decision for the checked block of each."""

    def __init__(self, case, rng):
        self.case = case
        self.rng = rng
        self.used = set()
        self.serial = 0
        self.window = model.DEDUP_WINDOW_RESET
        self.inserted = {}
        self.stream = 0

    def fresh(self, beats, local=False):
        """A block with a bank index of its own, of local repeats or random bytes."""
        self.stream = (self.stream + 1) % 8
        while True:
            if local:
                data = lz_block(self.rng, beats * BEAT, list(range(8)))
            else:
                data = random_bytes(self.rng, beats * BEAT)
            index = model.crc64_xz(data) & 0xFF
            if index not in self.used:
                self.used.add(index)
                return self.case.block(self.stream, data)

    def repeat(self, words):
        """The same block again, on another stream."""
        self.stream = (self.stream + 1) % 8
        return self.case.block(self.stream, b"".join(word["data"] for word in words))

    def outcome(self, block, serial, window):
        """Mode and detail of a lookup, which must not depend on the slices that took earlier copies."""
        info = self.case.blocks[block]
        serials = self.inserted.get(info["fp"], [])

        # Only the latest copy is sure to be held, and an earlier one with a smaller age may win the merge.
        results = {model.merged_lookup(serial, serials[-1:], window)}
        if serials:
            latest = model.lookup_age(serial, serials[-1])
            for stored in serials[:-1]:
                age = model.lookup_age(serial, stored)
                if age is not None and (latest is None or age < latest):
                    results.add(model.merged_lookup(serial, [stored, serials[-1]], window))
        assert len(results) == 1, "lookup of block %d depends on the bank placement" % block
        return model.decision_fields(info["n"], info["m"], info["c"], results.pop(), COSTS)

    def send(self, words, kind=STEP_SEND, window=None, serial=None, timed=None):
        """Send beats as one step, checked on the block that ends last."""
        step = {"kind": kind}
        if window is not None:
            self.window = window
            step["window"] = window
        if serial is not None:
            self.serial = serial & model.MASK48
            step["serial"] = self.serial
        serials = {}
        for word in words:
            if word["first"]:
                serials[word["block"]] = self.serial
                self.serial = (self.serial + 1) & model.MASK48

        # look up and insert in the order in which the blocks end
        for word in words:
            if not word["last"]:
                continue
            block = word["block"]
            if timed is None:
                result = self.outcome(block, serials[block], self.window)
            else:
                result = self.outcome(block, serials[block], timed)
                other = self.outcome(block, serials[block], self.window)
            fp = self.case.blocks[block]["fp"]
            self.inserted.setdefault(fp, []).append(serials[block])
        self.case.append(words)
        step["stop"] = len(self.case.beats)
        step["block"] = block
        step["mode"], step["detail"] = result

        # A write that completes before the issue applies, one that reaches the
        # core after it does not, and one in progress at the issue may do either.
        if timed is not None:
            step["window"] = timed
            if kind == STEP_AFTER_CORE:
                step["mode"], step["detail"] = other
            elif kind == STEP_AFTER_APB and other != result:
                step["other"] = other
            self.window = timed
        self.case.steps.append(step)
        return step

    def pair(self, age, base, window=None):
        """An original at serial base, then its repeat at base plus age."""
        original = self.fresh(8, local=True)
        self.send(original, window=window, serial=base)
        return self.send(self.repeat(original), serial=base + age)

    def timed(self, kind, base, age, before, after):
        """A repeat behind eight queued decisions, with a window write timed against its lookup."""
        original = self.fresh(8, local=True)
        self.send(original, window=before, serial=base)
        words = []
        for _ in range(model.DECISION_QUEUE):
            words += self.fresh(1)
        words += self.repeat(original)
        return self.send(words, kind=kind, serial=base + age - model.DECISION_QUEUE, timed=after)

    def reset(self, window):
        self.case.steps.append({"kind": STEP_RESET, "window": window, "stop": len(self.case.beats),
                                "block": 0, "mode": 0, "detail": 0})
        self.serial = 0
        self.window = model.DEDUP_WINDOW_RESET
        self.inserted = {}


def case_window(rng):
    """Dedup window edges, timed window writes and a core reset, one lookup at a time."""
    case = Case("window")
    run = WindowRun(case, rng)
    hits = []

    # an age at the window and one above it
    hits.append(run.pair(5, 0x1000, window=5))
    hits.append(run.pair(6, 0x2000))

    # a negative age, below and at the window
    hits.append(run.pair(-3, 0x3010, window=(1 << 23) - 1))
    hits.append(run.pair(-3, 0x4010, window=0xFFFFFD))
    hits.append(run.pair(-3, 0x5010, window=0xFFFFFC))

    # a window of 0 with a serial written back
    hits.append(run.pair(0, 0x6000, window=0))
    hits.append(run.pair(1, 0x7000))
    hits.append(run.pair(-1, 0x8001))

    # Only the winner of the merge counts. The copy with the next serial goes to
    # another slice, whose bank then answers with age -1, above the window, while
    # the first copy's bank answers with age 0.
    original = run.fresh(8, local=True)
    run.send(original, window=0x100, serial=0x9010)
    holder = run.fresh(2)
    copy = run.repeat(original)
    hits.append(run.send([holder[0], copy[0], holder[1]] + copy[1:], serial=0x9010))
    hits.append(run.send(run.repeat(original), serial=0x9010))

    # window writes against the lookup's issue, each of which decides between a hit and a miss
    hits.append(run.timed(STEP_BEFORE, 0xA000, 0x108, 0x200, 0x10))
    hits.append(run.timed(STEP_AFTER_CORE, 0xB000, 0x108, 0x10, 0x200))
    hits.append(run.timed(STEP_AFTER_APB, 0xC000, 0x108, 0x200, 0x10))

    # a core reset with the window programmed, after which every hit stands
    run.reset(0x10)
    hits.append(run.pair((1 << 23) - 1, 0x10000))
    hits.append(run.pair(-(1 << 23), 0x900000))
    hits.append(run.pair(-1, 0x2001))
    hits.append(run.pair(0x11, 0x3000))

    # the outcomes that the case is built around
    stands = [step["detail"] if step["mode"] == 2 else None for step in hits]
    assert stands == [5, None, None, 0xFFFFFD, None, 0, None, None, 1, None, None, None, None,
                      0x7FFFFF, 0x800000, 0xFFFFFF, 0x11]
    assert hits[12]["other"] == (2, 0x108)
    assert all(step["detail"] for step in hits if step["mode"] != 2)
    return case


CASES = [case_workload, case_identical, case_repeats, case_shifted,
         case_constant, case_tlast, case_mixed, case_single, case_apb, case_wrap,
         case_window]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=20261)
    args = parser.parse_args()
    model.self_test()
    os.makedirs(args.out, exist_ok=True)
    for maker in CASES:
        rng = random.Random("%d-%s" % (args.seed, maker.__name__))
        case = maker(rng)
        case.write(args.out)
        blocks = case.blocks
        print("%-10s %5d beats %4d blocks  M %7d  C %7d  D %7d  S %6d" % (
            case.name, len(case.beats), len(blocks),
            sum(b["m"] for b in blocks), sum(b["c"] for b in blocks),
            sum(b["d"] for b in blocks), sum(b["s"] for b in blocks)))


if __name__ == "__main__":
    main()
