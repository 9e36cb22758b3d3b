#!/usr/bin/env python3
"""Compare the top smoke test's output packets with the reference model, channel by channel."""

import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from decode import ChannelDecoder  # noqa: E402
from lzjh import ChannelEncoder  # noqa: E402


def read_packets(name):
    """Packets per channel in order; a channel reset appears as None."""
    packets = defaultdict(list)
    for line in Path(name).read_text().splitlines():
        fields = line.split()
        if fields[0] == "reset":
            packets[int(fields[1])].append(None)
        else:
            packets[int(fields[0])].append(bytes(int(value, 16) for value in fields[1:]))
    return packets


def main():
    inputs = read_packets(sys.argv[1])
    outputs = read_packets(sys.argv[2])
    failures = 0
    for channel in sorted(set(inputs) | set(outputs)):
        events = inputs.get(channel, [])
        sent = [packet for packet in events if packet is not None]
        seen = outputs.get(channel, [])
        if len(sent) != len(seen):
            print(f"channel {channel}: {len(sent)} packets sent, {len(seen)} received")
            failures += 1
            continue
        encoder = ChannelEncoder()
        decoder = ChannelDecoder()
        streams = iter(seen)
        for number, data in enumerate(events):
            if data is None:
                encoder = ChannelEncoder()
                decoder = ChannelDecoder()
                continue
            stream = next(streams)
            expected = encoder.encode_packet(data)
            if stream != expected:
                print(f"channel {channel} packet {number}: {stream.hex()} differs from the model's {expected.hex()}")
                failures += 1
            elif decoder.decode_packet(stream) != data:
                print(f"channel {channel} packet {number}: does not decode to its input")
                failures += 1
    packets = sum(len([packet for packet in value if packet is not None]) for value in inputs.values())
    print(f"{packets} packets on {len(inputs)} channels, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
