import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import decode
import lzjh

GENERATOR = "model/gen_cases.py"
PACKET_MIN = 40
PACKET_MAX = 1500
RUN_MIN = 4096

FLAG_RESTART = 1 << 8
FLAG_RUN_FIRST = 1 << 9
FLAG_RUN_LAST = 1 << 10


def split_sizes(generator, total):
    sizes = []
    while total > PACKET_MAX:
        size = generator.randint(PACKET_MIN, min(PACKET_MAX, total - PACKET_MIN))
        sizes.append(size)
        total -= size
    return sizes + [total]


def cut(data, sizes):
    packets = []
    start = 0
    for size in sizes:
        packets.append(data[start:start + size])
        start += size
    return packets


class Traffic:

    units = ["pktio", "flowtab", "qos", "nat", "ipsec", "bgpd", "lldp", "fan", "dma"]
    levels = ["info", "info", "info", "notice", "warn", "err", "debug"]
    verbs = ["opened", "closed", "resized", "rejected", "queued", "expired", "restored",
             "changed", "retried", "dropped"]
    objects = ["session", "queue", "tunnel", "neighbor", "flow", "port", "buffer", "route"]
    states = ["up", "down", "idle", "active", "established", "degraded"]

    def __init__(self, seed, weights):
        self.random = random.Random(seed)
        self.weights = weights
        self.time = self.random.randint(100000, 900000) * 1000
        self.sequence = self.random.randint(0, 60000)
        self.node = "edge-%02d" % self.random.randint(1, 40)
        self.counters = [self.random.randint(0, 10 ** 7) for _ in range(4)]
        self.flows = [self._flow() for _ in range(self.random.randint(2, 6))]

    def _flow(self):
        pick = self.random
        return {
            "mac": bytes(pick.getrandbits(8) for _ in range(12)),
            "source": bytes([10, pick.randint(0, 3), pick.randint(0, 255), pick.randint(1, 254)]),
            "destination": bytes([192, 168, pick.randint(0, 15), pick.randint(1, 254)]),
            "ports": (pick.randint(1024, 65535), pick.choice([53, 123, 161, 443, 4789, 514])),
        }

    def _tick(self):
        self.time += self.random.randint(1, 2500)
        self.sequence = (self.sequence + 1) & 0xFFFF
        for index in range(len(self.counters)):
            self.counters[index] += self.random.randint(0, 3000)

    def header(self):
        pick = self.random
        flow = pick.choice(self.flows)
        payload = (self.sequence.to_bytes(4, "big")
                   + (self.time & 0xFFFFFFFF).to_bytes(4, "big")
                   + bytes(pick.choice([0, 0, 0, 1, 2, 255]) for _ in range(pick.randint(4, 24))))
        total = 28 + len(payload)
        ip = bytearray([0x45, 0x00]) + total.to_bytes(2, "big") + self.sequence.to_bytes(2, "big")
        ip += bytes([0x40, 0x00, 64, 17, 0, 0]) + flow["source"] + flow["destination"]
        checksum = sum(int.from_bytes(ip[k:k + 2], "big") for k in range(0, 20, 2))
        checksum = (checksum & 0xFFFF) + (checksum >> 16)
        ip[10:12] = (~checksum & 0xFFFF).to_bytes(2, "big")
        udp = (flow["ports"][0].to_bytes(2, "big") + flow["ports"][1].to_bytes(2, "big")
               + (8 + len(payload)).to_bytes(2, "big") + bytes(2))
        return flow["mac"] + b"\x08\x00" + bytes(ip) + udp + payload

    def telemetry(self):
        pick = self.random
        fields = [
            '"seq":%d' % self.sequence,
            '"ts":%d.%03d' % (self.time // 1000, self.time % 1000),
            '"node":"%s"' % self.node,
            '"if":"eth%d"' % pick.randint(0, 7),
            '"rx_pkts":%d' % self.counters[0],
            '"tx_pkts":%d' % self.counters[1],
            '"rx_bytes":%d' % self.counters[2],
            '"drops":%d' % pick.choice([0, 0, 0, 0, 1, 3, 17]),
            '"temp_c":%.1f' % pick.uniform(35.0, 72.0),
            '"state":"%s"' % pick.choice(self.states),
        ]
        return ("{" + ",".join(fields[:pick.randint(5, len(fields))]) + "}\n").encode()

    def log(self):
        pick = self.random
        address = "10.%d.%d.%d" % (pick.randint(0, 3), pick.randint(0, 255), pick.randint(1, 254))
        line = "%d.%03d %s %s[%d]: %s %s %s" % (
            self.time // 1000, self.time % 1000, pick.choice(self.levels),
            pick.choice(self.units), 1000 + pick.randint(0, 30), pick.choice(self.objects),
            address, pick.choice(self.verbs))
        if pick.random() < 0.5:
            line += " id=%d len=%d" % (self.sequence, pick.randint(40, 1500))
        return (line + "\n").encode()

    def binary(self):
        return bytes(self.random.getrandbits(8) for _ in range(self.random.randint(8, 64)))

    def packet(self, size):
        kinds = [self.header, self.telemetry, self.log, self.binary]
        data = bytearray()
        while len(data) < size:
            self._tick()
            data += self.random.choices(kinds, self.weights)[0]()
        return bytes(data[:size])

    def run(self):
        packets = []
        total = 0
        target = self.random.randint(RUN_MIN, 2 * RUN_MIN)
        while total < target:
            size = self.random.choice([self.random.randint(PACKET_MIN, 200),
                                       self.random.randint(PACKET_MIN, PACKET_MAX),
                                       PACKET_MAX])
            packets.append(self.packet(size))
            total += size
        return packets


def workload():
    channels = [3, 18, 34, 49, 66, 80, 97, 113, 130, 146, 161, 175, 193, 208, 226, 251]
    profiles = [[6, 1, 1, 1], [1, 6, 1, 1], [1, 1, 6, 1], [3, 3, 3, 1]]
    groups = []
    for index, channel in enumerate(channels):
        traffic = Traffic(1000 + channel, profiles[index % len(profiles)])
        groups.append((channel, [(True, traffic.run()), (False, traffic.run())]))
    return groups


def incompressible():
    generator = random.Random(2000)
    groups = []
    for channel in [5, 37, 69, 101, 134, 165, 199, 230]:
        data = bytes(generator.getrandbits(8) for _ in range(RUN_MIN))
        groups.append((channel, [(True, cut(data, split_sizes(generator, RUN_MIN)))]))
    return groups


def directed():
    generator = random.Random(3000)
    traffic = Traffic(3001, [1, 1, 1, 1])
    groups = []

    # packet lengths 1 to 16, then 16 down to 1
    short = [traffic.packet(size) for size in range(1, 17)]
    groups.append((0, [(True, short), (False, short[::-1])]))

    # packet lengths 17 to 24, sent twice
    medium = [traffic.packet(size) for size in range(17, 25)]
    groups.append((31, [(True, medium), (False, medium)]))

    # runs of one byte value
    sizes = [1, 2, 3, 4, 5, 6, 7, 8, 9, 255, 256, 257, 258, 1500]
    groups.append((63, [(True, [b"a" * size for size in sizes]),
                        (False, [b"a" * PACKET_MAX, b"b" * PACKET_MAX, b"a" * 40])]))

    # 4 KB of a 3-byte pattern, in one packet and in three
    first = (b"xyz" * 1366)[:RUN_MIN]
    second = (b"k9Q" * 1366)[:RUN_MIN]
    groups.append((95, [(True, [first]), (False, cut(second, [1500, 1500, 1096]))]))

    # repeats that overlap their own input, periods 1 to 8
    overlap = []
    for period in range(1, 9):
        pattern = bytes(generator.getrandbits(8) for _ in range(period))
        for size in [period + 1, 2 * period + 3, 300]:
            overlap.append(pattern * (size // period) + pattern[:size % period])
    groups.append((127, [(True, overlap)]))

    # a 4 KB run after a restart
    before = [traffic.packet(size) for size in [300, 700, 1000]]
    after = [traffic.packet(size) for size in split_sizes(generator, RUN_MIN)]
    groups.append((159, [(True, before), (True, after)]))

    # a node hit 1024 bytes after it was made, so its extension compares the byte at the write pointer
    groups.append((191, [(True, [b"PQ" + b"z" * 1022, b"PQr" + b"z" * 10, b"PQz" * 5]),
                         (True, [b"PQ" + b"z" * 1022, b"PQzzzzr" + b"q" * 8])]))

    # text in small and large packets
    groups.append((255, [(True, [traffic.packet(size) for size in split_sizes(generator, 8192)])]))
    return groups


def de_bruijn():
    # every ordered byte pair once, so within a generation every lookup misses
    sequence = bytearray()
    for first in range(256):
        sequence.append(first)
        for second in range(first + 1, 256):
            sequence += bytes([first, second])
    return bytes(sequence)


def tagwrap(reinits=257):
    source = de_bruijn() * 3
    encoder = lzjh.ChannelEncoder()
    packets = []
    start = 0
    while encoder.stats["reinits"] < reinits:
        state = encoder.state_word()
        words = encoder.context_words()
        before = encoder.stats["reinits"]
        packet = source[start:start + PACKET_MAX]
        encoder.encode_packet(packet)
        if encoder.stats["reinits"] >= reinits:
            packet = shortest(state, words, packet, reinits - before)
        packets.append(packet)
        start += len(packet)
    return [(200, [(True, packets)])]


def shortest(state, words, packet, needed):
    low = 1
    high = len(packet)
    while low < high:
        middle = (low + high) // 2
        trial = lzjh.ChannelEncoder()
        trial.load(state, words)
        trial.encode_packet(packet[:middle])
        if trial.stats["reinits"] >= needed:
            high = middle
        else:
            low = middle + 1
    return packet[:low]


def build(groups):
    table = []
    input_bytes = bytearray()
    expect_bytes = bytearray()
    totals = dict.fromkeys(["reinits", "extension_bytes", "pointer_reads"], 0)

    for channel, runs in groups:
        encoder = lzjh.ChannelEncoder()
        decoder = decode.ChannelDecoder()
        for restart, packets in runs:
            if restart:
                encoder.restart()
                decoder.restart()

            # the context leaves and returns between runs
            moved = lzjh.ChannelEncoder()
            moved.load(encoder.state_word(), encoder.context_words())
            moved.stats = encoder.stats
            encoder = moved

            for index, packet in enumerate(packets):
                output = encoder.encode_packet(packet)
                if decoder.decode_packet(output) != packet:
                    raise SystemExit("channel %d: packet %d does not decode to its input"
                                     % (channel, index))
                flags = channel
                if restart and index == 0:
                    flags |= FLAG_RESTART
                if index == 0:
                    flags |= FLAG_RUN_FIRST
                if index == len(packets) - 1:
                    flags |= FLAG_RUN_LAST
                table.append((flags, len(input_bytes), len(packet), len(expect_bytes), len(output)))
                input_bytes += packet
                expect_bytes += output
        for name in totals:
            totals[name] += encoder.stats[name]
    return table, bytes(input_bytes), bytes(expect_bytes), totals


def write_hex(path, values, digits):
    with open(path, "w") as file:
        file.write("// generated by %s\n" % GENERATOR)
        for value in values:
            file.write("%0*x\n" % (digits, value))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    cases = [("workload", workload), ("incompressible", incompressible),
             ("directed", directed), ("tagwrap", tagwrap)]

    print("%-15s %8s %9s %9s %6s %8s %10s %8s" % (
        "case", "packets", "bytes in", "bytes out", "ratio", "reinits", "extension", "pointer"))
    for name, groups in cases:
        table, input_bytes, expect_bytes, totals = build(groups())
        prefix = os.path.join(folder, name)
        entries = [(flags << 128) | (input_offset << 96) | (input_length << 64)
                   | (expect_offset << 32) | expect_length
                   for flags, input_offset, input_length, expect_offset, expect_length in table]
        write_hex(prefix + ".packets.hex", entries, 40)
        write_hex(prefix + ".input.hex", input_bytes, 2)
        write_hex(prefix + ".expect.hex", expect_bytes, 2)
        write_hex(prefix + ".count.hex", [len(table)], 8)
        print("%-15s %8d %9d %9d %6.3f %8d %10d %8d" % (
            name, len(table), len(input_bytes), len(expect_bytes),
            len(input_bytes) / len(expect_bytes), totals["reinits"],
            totals["extension_bytes"], totals["pointer_reads"]))


if __name__ == "__main__":
    main()
