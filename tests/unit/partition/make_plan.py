"""Write the partition testbench plan: shadow operations, binds and packets with their expected results.

The plan is either a random scenario or the runs of a case in tests/cases, each run on a
lane of its own after a shadow turnaround. Every number in the plan is hexadecimal.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import lzjh

LANES = 2
CHANNELS = 8
CONTEXT_WORDS = 384

# flags of a case's packet table, as written by the case generator
FLAG_RESTART = 1 << 8
FLAG_RUN_FIRST = 1 << 9

# styles of a rebind, matched by the testbench
BIND_IDLE = 0
BIND_BUSY = 1
BIND_SAME_CYCLE = 2

WORDS = [b"packet", b"flow", b"error", b"queue", b"port", b"link", b"up", b"down",
         b"drop", b"rx", b"tx", b"=", b"0", b"1", b"200", b"timeout", b"session"]


class Plan:

    def __init__(self, generator):
        self.generator = generator
        self.lines = []
        self.encoders = {}
        self.known = {}
        self.lane_channel = [None] * LANES
        self.shadow = None

    def packet_data(self):
        generator = self.generator
        size = generator.choice([1, 2, 3, generator.randint(1, 64), generator.randint(1, 64),
                                 generator.randint(64, 400)])
        kind = generator.randrange(4)
        if kind == 0:
            return bytes(generator.getrandbits(8) for _ in range(size))
        if kind == 1:
            return bytes(generator.choice(b"ab") for _ in range(size))
        if kind == 2:
            pattern = bytes(generator.getrandbits(8) for _ in range(generator.randint(1, 5)))
            return (pattern * size)[:size]
        output = bytearray()
        while len(output) < size:
            output += generator.choice(WORDS) + generator.choice([b" ", b", ", b"\n"])
        return bytes(output[:size])

    def encoder(self, channel):
        if channel not in self.encoders:
            self.encoders[channel] = lzjh.ChannelEncoder()
            self.known[channel] = False
        return self.encoders[channel]

    def packet(self, lane, data, expected=None):
        output = self.encoder(self.lane_channel[lane]).encode_packet(data)
        if expected is not None and output != expected:
            raise SystemExit("the model and the case disagree")
        self.lines.append("packet %x %x %x" % (lane, len(data), len(output)))
        self.lines.append(" ".join("%02x" % byte for byte in data))
        self.lines.append(" ".join("%02x" % byte for byte in output))

    def packets(self, lane, count):
        for _ in range(count):
            self.packet(lane, self.packet_data())

    def prime(self, channel):
        # a channel seen before the test starts carries a context made by earlier traffic
        encoder = self.encoder(channel)
        total = self.generator.choice([200, 1500, 5000])
        while total > 0:
            data = self.packet_data()
            encoder.encode_packet(data)
            total -= len(data)

    def shadow_operation(self, unload, load, clear, load_channel):
        self.lines.append("shadow %d %d %d" % (unload, load, clear))
        if load:
            self.lines.extend("%016x" % word for word in self.encoder(load_channel).context_words())
        if unload:
            self.lines.extend("%016x" % word for word in self.encoders[self.shadow].context_words())

    def turnaround(self, channel, fresh):
        # a restarted channel can be the one that leaves the shadow, so it restarts after its unload
        if self.shadow is not None and self.generator.random() < 0.7:
            self.shadow_operation(1, int(not fresh), int(fresh), channel)
        else:
            if self.shadow is not None:
                self.shadow_operation(1, 0, 0, None)
            self.shadow_operation(0, int(not fresh), int(fresh), channel)
        if fresh:
            self.encoder(channel).restart()
        self.known[channel] = True

    def bind(self, lane, channel, style):
        old_channel = self.lane_channel[lane]
        new_state = self.encoder(channel).state_word()
        if old_channel is None:
            self.lines.append("bind %x %08x 0 00000000 %x" % (lane, new_state, style))
        else:
            old_state = self.encoder(old_channel).state_word()
            self.lines.append("bind %x %08x 1 %08x %x" % (lane, new_state, old_state, style))
        self.lane_channel[lane] = channel
        self.shadow_next = old_channel

    def round(self):
        generator = self.generator
        lane = generator.randrange(LANES)
        busy = {self.shadow, *self.lane_channel}
        channel = generator.choice([number for number in range(CHANNELS) if number not in busy])
        self.encoder(channel)
        fresh = not self.known[channel] and generator.random() < 0.5
        if not fresh and not self.known[channel]:
            self.prime(channel)

        # traffic that runs during the turnaround
        for other in range(LANES):
            if self.lane_channel[other] is not None:
                self.packets(other, generator.randint(1, 4))

        self.turnaround(channel, fresh)

        # rebind
        style = generator.choice([BIND_IDLE, BIND_BUSY, BIND_SAME_CYCLE])
        if style == BIND_BUSY and self.lane_channel[lane] is not None:
            self.packets(lane, generator.randint(1, 3))
        self.bind(lane, channel, style)
        self.packets(lane, generator.randint(1, 3))
        self.lines.append("waitend")
        self.shadow = self.shadow_next

    def evict(self, lane):
        # the lane's channel leaves through the shadow, while the lane runs one packet of an empty channel
        spare = CHANNELS + 256 + len(self.encoders)
        self.turnaround(spare, True)
        self.bind(lane, spare, BIND_IDLE)
        self.packet(lane, b"spare")
        self.lines.append("waitend")
        self.shadow = self.shadow_next

    def case(self, prefix):
        table = read_hex(prefix + ".packets.hex")
        data = bytes(read_hex(prefix + ".input.hex"))
        expect = bytes(read_hex(prefix + ".expect.hex"))
        lane = 0
        for entry in table:
            flags = entry >> 128
            input_offset = (entry >> 96) & 0xFFFFFFFF
            input_length = (entry >> 64) & 0xFFFFFFFF
            expect_offset = (entry >> 32) & 0xFFFFFFFF
            expect_length = entry & 0xFFFFFFFF
            if flags & FLAG_RUN_FIRST:
                if self.lane_channel[lane] is not None:
                    self.lines.append("idle")
                channel = flags & 0xFF
                if channel in self.lane_channel:
                    self.evict(self.lane_channel.index(channel))
                self.turnaround(channel, bool(flags & FLAG_RESTART))
                self.bind(lane, channel, BIND_IDLE)
                self.lines.append("waitend")
                self.shadow = self.shadow_next
                run_lane = lane
                lane = (lane + 1) % LANES
            self.packet(run_lane, data[input_offset:input_offset + input_length],
                        expect[expect_offset:expect_offset + expect_length])

    def finish(self):
        # every channel still on a lane leaves through the shadow, so its final context is checked
        self.lines.append("idle")
        for lane in range(LANES):
            if self.lane_channel[lane] is not None:
                self.evict(lane)
        if self.shadow is not None:
            self.shadow_operation(1, 0, 0, None)
        self.lines.append("end")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=24)
    parser.add_argument("--case", help="case file prefix, such as tests/cases/directed")
    parser.add_argument("output")
    arguments = parser.parse_args()
    plan = Plan(random.Random(arguments.seed))
    if arguments.case:
        plan.case(arguments.case)
    else:
        for _ in range(arguments.rounds):
            plan.round()
    plan.finish()
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(plan.lines) + "\n")


if __name__ == "__main__":
    main()
