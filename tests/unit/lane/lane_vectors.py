#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import lzjh  # noqa: E402

WORDS = ("the of and to in is that for it as with was on be by this are from at or an "
         "which have not had but were all their one can has more been will there would "
         "lane channel packet history dictionary string codeword extension engine clock "
         "memory word byte table search insert match length pointer state stream").split()


def text(rng, size):
    out = bytearray()
    while len(out) < size:
        word = rng.choice(WORDS)
        if rng.random() < 0.1:
            word = word.capitalize()
        out += word.encode() + (b". " if rng.random() < 0.08 else b" ")
    return bytes(out[:size])


def noise(rng, size):
    return bytes(rng.randrange(256) for _ in range(size))


# trie rows that keep one row through its clear, as a lane that clears it too late would see them
class KeptRow(list):

    def __init__(self, rows, index):
        super().__init__(rows)
        self.index = index

    def __setitem__(self, index, value):
        if index == self.index and value == 0:
            return
        super().__setitem__(index, value)


def wrap_encoder(rng, generation):
    # the last codeword of generation - 1 is used, so the next miss reinitializes into generation
    encoder = lzjh.ChannelEncoder()
    encoder.history = bytearray(noise(rng, lzjh.HISTORY_SIZE))
    encoder.write_pointer = rng.randrange(lzjh.HISTORY_SIZE)
    encoder.generation = (generation - 1) & 0xFF
    encoder.next_codeword = lzjh.CODEWORD_LIMIT
    encoder.codeword_size = 9
    for _ in range(160):
        encoder.rows[rng.randrange(lzjh.TRIE_ROWS)] = lzjh.trie_row(
            encoder.generation, rng.randrange(1024), rng.randrange(256),
            rng.randrange(lzjh.FIRST_CODEWORD, lzjh.CODEWORD_LIMIT), rng.randrange(lzjh.HISTORY_SIZE))
    return encoder


def character_for(parent, row):
    return row ^ lzjh.trie_hash(parent, 0)


def stale_packets(rng, generation, kind, delay):
    # the packets, and the key of the stale lookup
    first = rng.randrange(256)
    second = rng.randrange(256)
    if kind == "ordinal":
        data = [first, second]
        while len(data) < 2 + delay:
            data.append(rng.randrange(256))
        parent = lzjh.ORDINAL_KEY_BASE + data[-1]
        data.append(character_for(parent, generation))
        return [bytes(data)], parent
    if kind == "node":
        # second third second third makes node 4, which then looks up the last byte
        third = rng.randrange(256)
        parent = lzjh.FIRST_CODEWORD
        return [bytes([first, second, third, second, third, character_for(parent, generation)])], parent
    # the reinitialization ends the first packet, and the second packet's first lookup is stale
    start = rng.randrange(256)
    parent = lzjh.ORDINAL_KEY_BASE + start
    return [bytes([first, second]), bytes([start, character_for(parent, generation)])], parent


def stale_row_case(writer, rng, channel, generation, kind, delay, mode):
    # row G holds a key of tag G, which a lane that reads the row before its clear would hit
    for _ in range(1000):
        encoder = wrap_encoder(rng, generation)
        packets, parent = stale_packets(rng, generation, kind, delay)
        stale = lzjh.trie_row(generation, parent, packets[-1][-1], rng.randrange(lzjh.FIRST_CODEWORD, 64),
                              rng.randrange(lzjh.HISTORY_SIZE))
        encoder.rows[generation] = stale
        right = lzjh.ChannelEncoder()
        right.load(encoder.state_word(), encoder.context_words())
        late = lzjh.ChannelEncoder()
        late.load(encoder.state_word(), encoder.context_words())
        late.rows = KeptRow(late.rows, generation)
        outputs = [right.encode_packet(packet) for packet in packets]
        late_outputs = [late.encode_packet(packet) for packet in packets]
        if right.stats["reinits"] == 1 and outputs != late_outputs:
            break
    else:
        raise SystemExit("no stale-row case for generation %d, %s, delay %d" % (generation, kind, delay))
    writer.bind(channel, encoder)
    for packet in packets:
        writer.packet(packet, mode=mode)
    writer.check()


class Writer:

    def __init__(self, stream):
        self.stream = stream
        self.encoders = {}
        self.bytes_total = 0

    def context(self, encoder):
        # slot rows from the interleaved context
        words = encoder.context_words()
        for word in words[1::3]:
            self.stream.write("%08x\n%08x\n" % (word & 0xFFFFFFFF, word >> 32))
        for row in range(lzjh.TRIE_ROWS):
            self.stream.write("%016x\n" % words[3 * (row // 2) + 2 * (row % 2)])

    def bind(self, channel, encoder=None):
        if channel not in self.encoders:
            self.encoders[channel] = encoder or lzjh.ChannelEncoder()
        encoder = self.encoders[channel]
        self.current = encoder
        self.pending = "bind"

    def packet(self, data, mode="random"):
        encoder = self.current
        if self.pending == "bind":
            self.stream.write("bind %08x\n" % encoder.state_word())
            self.context(encoder)
        else:
            self.stream.write("resume\n")
        self.pending = "resume"
        expected = encoder.encode_packet(data)
        self.bytes_total += len(data)
        self.stream.write("packet %s %d %s\n" % (mode, len(data), " ".join("%02x" % b for b in data)))
        self.stream.write("expect %d %s\n" % (len(expected), " ".join("%02x" % b for b in expected)))
        self.stream.write("state %08x\n" % encoder.state_word())

    def check(self):
        self.stream.write("check\n")
        self.context(self.current)

    def measure(self, name):
        self.stream.write("measure %s\n" % name)

    def report(self, name):
        self.stream.write("report %s\n" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    with open(arguments.output, "w") as stream:
        writer = Writer(stream)

        # fresh channel, short packets and directed strings
        writer.bind(0)
        for size in range(1, 25):
            writer.packet(text(rng, size))
        for data in (b"aaa", b"a", b"aaaa", b"ab" * 9, b"abcabcabcabcabc", b"a" * 40,
                     b"a" * 300, b"xyz" * 120, b"abcde" * 80, b"ab", b"ba", b"aaa"):
            writer.packet(data)
        for size in range(1, 25):
            writer.packet(text(rng, size))
        for period in range(1, 12):
            writer.packet(noise(rng, period) * (600 // period))
        writer.check()

        # many packets on one channel, through several dictionary restarts
        writer.bind(1)
        for _ in range(300):
            writer.packet(text(rng, rng.randrange(1, 48)))
        for _ in range(60):
            writer.packet(noise(rng, rng.randrange(1, 40)))
        writer.check()

        # non-initial start state
        warm = lzjh.ChannelEncoder()
        for _ in range(150):
            warm.encode_packet(text(rng, rng.randrange(1, 64)))
        writer.bind(2, warm)
        for _ in range(40):
            writer.packet(text(rng, rng.randrange(1, 64)))
        writer.check()

        # channels taking turns on the lane
        for turn in range(6):
            writer.bind(3 + turn % 3)
            for _ in range(rng.randrange(1, 6)):
                writer.packet(text(rng, rng.randrange(1, 80)))
            writer.check()

        # long repeats with rare differences
        writer.bind(6)
        for _ in range(20):
            base = text(rng, rng.randrange(20, 200))
            data = bytearray(base * rng.randrange(2, 6))
            for _ in range(rng.randrange(0, 3)):
                data[rng.randrange(len(data))] = rng.randrange(256)
            writer.packet(bytes(data))
        writer.check()

        # throughput without gaps or backpressure
        writer.bind(7)
        writer.measure("text")
        for _ in range(64):
            writer.packet(text(rng, 64), mode="fast")
        writer.report("text")
        writer.check()
        writer.bind(8)
        writer.measure("incompressible")
        for _ in range(64):
            writer.packet(noise(rng, 64), mode="fast")
        writer.report("incompressible")
        writer.check()
        writer.bind(10)
        writer.measure("repeats")
        for _ in range(16):
            base = text(rng, rng.randrange(24, 64))
            writer.packet((base * 8)[:256], mode="fast")
        writer.report("repeats")
        writer.check()
        writer.bind(9)
        writer.measure("latency")
        writer.packet(text(rng, 8), mode="fast")
        writer.report("latency")
        writer.check()

        # a reinitialization into the tag of a stale row, then a lookup of its key at once or a few bytes later
        channel = 100
        for generation in (0, 1, 128, 255):
            for delay in (0, 1, 2, 3, 5):
                stale_row_case(writer, rng, channel, generation, "ordinal", delay, "fast")
                channel += 1
        for generation in (0, 77):
            for kind in ("ordinal", "node", "packet"):
                for mode in ("fast", "random"):
                    stale_row_case(writer, rng, channel, generation, kind, 0, mode)
                    channel += 1
        stale_cases = channel - 100

        stream.write("finish\n")

    reinits = sum(e.stats["reinits"] for e in writer.encoders.values())
    pointer_reads = sum(e.stats["pointer_reads"] for e in writer.encoders.values())
    print("%d input bytes, %d dictionary restarts, %d reads at the write pointer"
          % (writer.bytes_total, reinits, pointer_reads))
    print("%d reinitializations over a stale row, each with output that a late clear would change" % stale_cases)


if __name__ == "__main__":
    main()
