import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import decode
import lzjh

INITIAL_STATE = 0x0C04


def break_model(mode):
    # LZJH_TEST_BREAK damages the model inside this process only, to show that the tests catch it
    if mode == "hash":
        lzjh.trie_hash = lambda parent, character: (parent ^ character) & 0xFF
    elif mode == "bitorder":
        put = lzjh.BitWriter.put

        def put_reversed(writer, value, width):
            mirrored = int(format(value, "0%db" % width)[::-1], 2)
            put(writer, mirrored, width)

        lzjh.BitWriter.put = put_reversed
    elif mode:
        raise SystemExit("unknown LZJH_TEST_BREAK value %s" % mode)


def round_trip(packets, encoder=None, decoder=None):
    encoder = encoder or lzjh.ChannelEncoder()
    decoder = decoder or decode.ChannelDecoder()
    for number, packet in enumerate(packets):
        output = encoder.encode_packet(packet)
        result = decoder.decode_packet(output)
        if result != packet:
            raise AssertionError("packet %d of length %d decodes wrongly" % (number, len(packet)))
    return encoder


def split(data, sizes):
    packets = []
    start = 0
    while start < len(data):
        size = sizes() if callable(sizes) else sizes
        packets.append(data[start:start + size])
        start += size
    return packets


def text(generator, size):
    words = [b"packet", b"flow", b"error", b"queue", b"port", b"link", b"up", b"down",
             b"drop", b"rx", b"tx", b"=", b"0", b"1", b"200", b"timeout", b"session"]
    output = bytearray()
    while len(output) < size:
        output += generator.choice(words) + generator.choice([b" ", b" ", b", ", b"\n"])
    return bytes(output[:size])


def encode_one(data):
    return lzjh.ChannelEncoder().encode_packet(data)


def test_single_byte():
    # ordinal 0x41 is bits 0,1,0,0,0,0,0,1,0, then FLUSH is 1,1,0,0,0,0,0
    assert encode_one(b"A") == bytes([0x82, 0x06])


def test_two_bytes():
    # ordinal a (9 bits), ordinal b (9 bits), FLUSH (7 bits), 7 bits padding
    encoder = lzjh.ChannelEncoder()
    assert encoder.encode_packet(b"ab") == bytes([0xC2, 0x88, 0x0D, 0x00])
    assert encoder.state_word() == 0x4C05

    # node ab is codeword 4 at address 1 in row h(0x261, 0x62) = 0x62 ^ 0x0B ^ 0x80
    words = encoder.context_words()
    rows = [words[3 * (row // 2) + 2 * (row % 2)] for row in range(256)]
    assert rows[0xE9] == 0x804C2C4040040000
    assert sum(1 for row in rows if row) == 1
    assert words[1] == 0x6261


def test_repeat_of_pending_insertion():
    # the third a hits node 4, made by the second a
    assert encode_one(b"aaa") == bytes([0xC2, 0x12, 0x06])


def test_extension():
    # ordinals a and b, codeword 4, extension of 2, FLUSH
    assert encode_one(b"ababab") == bytes([0xC2, 0x88, 0x25, 0x0A, 0x0C, 0x00])


def test_random():
    generator = random.Random(1)
    data = bytes(generator.getrandbits(8) for _ in range(60000))
    round_trip(split(data, lambda: generator.randint(1, 1500)))


def test_text():
    generator = random.Random(2)
    data = text(generator, 200000)
    encoder = round_trip(split(data, lambda: generator.randint(40, 1500)))
    assert encoder.stats["bytes_out"] * 3 < encoder.stats["bytes_in"] * 2


def test_long_repeats():
    generator = random.Random(3)
    block = bytes(generator.getrandbits(8) for _ in range(300))
    encoder = round_trip(split(block * 40, 1500))
    assert encoder.stats["extension_bytes"] > 8000
    encoder = round_trip([b"xyz" * 1366])
    assert encoder.stats["extension_bytes"] > 4000


def test_self_overlap():
    for pattern in [b"a", b"ab", b"abc", b"abcd", b"abcabd"]:
        for size in [1, 2, 3, 5, 8, 40, 255, 256, 257, 600, 1500, 4096]:
            encoder = round_trip([(pattern * size)[:size]])
        assert encoder.stats["extensions"] > 0
    encoder = round_trip(split(b"a" * 20000, 1500))
    assert encoder.stats["extension_bytes"] > 15000


def test_packet_lengths():
    generator = random.Random(4)
    encoder = lzjh.ChannelEncoder()
    decoder = decode.ChannelDecoder()
    for size in range(1, 25):
        for kind in range(3):
            if kind == 0:
                packet = bytes(generator.getrandbits(8) for _ in range(size))
            elif kind == 1:
                packet = bytes(generator.choice(b"ab") for _ in range(size))
            else:
                packet = text(generator, size)
            round_trip([packet])
            round_trip([packet], encoder, decoder)


def test_dictionary_across_packets():
    generator = random.Random(5)
    data = text(generator, 60000)
    packets = split(data, 40)
    carried = round_trip(packets).stats["bytes_out"]
    separate = sum(len(encode_one(packet)) for packet in packets)
    assert carried < separate * 0.8


def test_restart():
    generator = random.Random(6)
    encoder = lzjh.ChannelEncoder()
    decoder = decode.ChannelDecoder()
    first = text(generator, 3000)
    round_trip(split(first, 700), encoder, decoder)
    assert encoder.state_word() != INITIAL_STATE
    encoder.restart()
    decoder.restart()
    assert encoder.state_word() == INITIAL_STATE
    assert not any(encoder.context_words())
    output = encoder.encode_packet(first[:900])
    assert output == encode_one(first[:900])
    assert decoder.decode_packet(output) == first[:900]
    round_trip([first[900:1500]], encoder, decoder)


def test_context_reload():
    generator = random.Random(7)
    data = text(generator, 40000)
    packets = split(data, lambda: generator.randint(40, 1500))
    straight = lzjh.ChannelEncoder()
    moved = lzjh.ChannelEncoder()
    for packet in packets:
        state = moved.state_word()
        words = moved.context_words()
        moved = lzjh.ChannelEncoder()
        moved.load(state, words)
        assert moved.encode_packet(packet) == straight.encode_packet(packet)


def test_pointer_read():
    # node PQ is hit 1024 bytes after it was made, so its extension reads the byte at the write pointer
    encoder = round_trip([b"PQ" + b"z" * 1022, b"PQr" + b"z" * 10])
    assert encoder.stats["pointer_reads"] == 1
    assert encoder.stats["extensions"] == 5


def test_tag_wrap():
    generator = random.Random(8)
    encoder = lzjh.ChannelEncoder()
    decoder = decode.ChannelDecoder()
    while encoder.stats["reinits"] < 300:
        packet = bytes(generator.getrandbits(8) for _ in range(1500))
        round_trip([packet], encoder, decoder)
    assert encoder.generation == encoder.stats["reinits"] % 256
    assert decoder.generation == encoder.generation
    round_trip(split(text(generator, 20000), 500), encoder, decoder)


def expect_error(data, decoder=None):
    decoder = decoder or decode.ChannelDecoder()
    try:
        decoder.decode_packet(data)
    except decode.StreamError:
        return
    raise AssertionError("stream %s accepted" % data.hex())


def test_malformed_streams():
    # ETM: 1, 000000
    expect_error(bytes([0x01]))

    # REINIT with an empty dictionary: 1, 110000, then FLUSH
    expect_error(bytes([0x87, 0x01]))

    # codeword 4 never defined: 1, 001000, 0, then FLUSH
    expect_error(bytes([0x09, 0x03]))

    # padding bit set after FLUSH in the stream of ab
    expect_error(bytes([0xC2, 0x88, 0x0D, 0x02]))

    # byte after FLUSH
    expect_error(bytes([0x82, 0x06, 0x00]))

    # no FLUSH
    expect_error(bytes([0x82]))

    # the stream of aaa with a STEPUP that codeword 4 does not need
    expect_error(bytes([0xC2, 0x0A, 0x09, 0x06, 0x00]))

    # the same streams without the fault decode
    assert decode.ChannelDecoder().decode_packet(bytes([0x82, 0x06])) == b"A"
    assert decode.ChannelDecoder().decode_packet(bytes([0xC2, 0x12, 0x06])) == b"aaa"


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    break_model(os.environ.get("LZJH_TEST_BREAK", ""))
    failed = []
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed.append(test.__name__)
            print("FAIL %s: %s: %s" % (test.__name__, type(error).__name__, error))
    print("model tests: %d passed, %d failed" % (len(TESTS) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
