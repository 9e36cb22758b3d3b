HISTORY_SIZE = 1024
TRIE_ROWS = 256
FIRST_CODEWORD = 4
CODEWORD_LIMIT = 510
CODEWORD_SIZE_INITIAL = 6
EXTENSION_MAX = 255
ORDINAL_KEY_BASE = 512

CODE_FLUSH = 1
CODE_STEPUP = 2
CODE_REINIT = 3

HISTORY_WORDS = 128
CONTEXT_WORDS = HISTORY_WORDS + TRIE_ROWS


def trie_hash(parent, character):
    rotated = ((parent & 0x1F) << 3) | ((parent >> 5) & 0x7)
    high = ((parent >> 8) & 0x3) << 6
    return character ^ rotated ^ high


def trie_row(generation, parent, character, codeword, address):
    return ((1 << 63)
            | (generation << 55)
            | (parent << 45)
            | (character << 37)
            | (codeword << 28)
            | (address << 18))


def row_match(generation, parent, character):
    # bits 63:37 of a row that hits
    return (1 << 26) | (generation << 18) | (parent << 8) | character


class BitWriter:

    def __init__(self):
        self.output = bytearray()
        self.buffer = 0
        self.count = 0

    def put(self, value, width):
        self.buffer |= value << self.count
        self.count += width
        while self.count >= 8:
            self.output.append(self.buffer & 0xFF)
            self.buffer >>= 8
            self.count -= 8

    def finish(self):
        if self.count:
            self.output.append(self.buffer)
        self.buffer = 0
        self.count = 0
        return bytes(self.output)


class ChannelEncoder:

    def __init__(self):
        self.stats = dict.fromkeys(
            ["packets", "bytes_in", "bytes_out", "ordinals", "codewords",
             "extensions", "extension_bytes", "stepups", "reinits",
             "pointer_reads"], 0)
        self.restart()

    def restart(self):
        self.history = bytearray(HISTORY_SIZE)
        self.rows = [0] * TRIE_ROWS
        self.next_codeword = FIRST_CODEWORD
        self.codeword_size = CODEWORD_SIZE_INITIAL
        self.write_pointer = 0
        self.generation = 0

    def state_word(self):
        return (self.next_codeword
                | (self.codeword_size << 9)
                | (self.write_pointer << 13)
                | (self.generation << 23))

    def context_words(self):
        history = [int.from_bytes(self.history[8 * w:8 * w + 8], "little")
                   for w in range(HISTORY_WORDS)]
        words = []
        for group in range(HISTORY_WORDS):
            words += [self.rows[2 * group], history[group], self.rows[2 * group + 1]]
        return words

    def load(self, state, words):
        if state >> 31 or len(words) != CONTEXT_WORDS:
            raise ValueError("bad encoder state or context")
        self.next_codeword = state & 0x1FF
        self.codeword_size = (state >> 9) & 0xF
        self.write_pointer = (state >> 13) & 0x3FF
        self.generation = (state >> 23) & 0xFF
        self.history = bytearray(b"".join(
            w.to_bytes(8, "little") for w in words[1::3]))
        self.rows = [words[3 * (row // 2) + 2 * (row % 2)] for row in range(TRIE_ROWS)]

    def _send_codeword(self, writer, codeword):
        while codeword >= (1 << self.codeword_size):
            writer.put(1 | (CODE_STEPUP << 1), 1 + self.codeword_size)
            self.codeword_size += 1
            self.stats["stepups"] += 1
        writer.put(1 | (codeword << 1), 1 + self.codeword_size)

    def _send_string(self, writer, key):
        if key >= ORDINAL_KEY_BASE:
            writer.put((key - ORDINAL_KEY_BASE) << 1, 9)
            self.stats["ordinals"] += 1
        else:
            self._send_codeword(writer, key)
            self.stats["codewords"] += 1

    def encode_packet(self, data):
        data = bytes(data)
        size = len(data)
        writer = BitWriter()
        history = self.history
        rows = self.rows
        stats = self.stats
        pointer = self.write_pointer
        key = None
        address = 0
        index = 0

        while index < size:
            byte = data[index]

            # start a string
            if key is None:
                key = ORDINAL_KEY_BASE + byte
                history[pointer] = byte
                pointer = (pointer + 1) & 0x3FF
                index += 1
                continue

            # trie lookup
            row = rows[trie_hash(key, byte)]
            if row >> 37 == row_match(self.generation, key, byte):
                key = (row >> 28) & 0x1FF
                address = (row >> 18) & 0x3FF
                history[pointer] = byte
                pointer = (pointer + 1) & 0x3FF
                index += 1
                continue

            # miss
            self._send_string(writer, key)
            length = 0
            insert_address = pointer
            if key < ORDINAL_KEY_BASE:
                limit = min(EXTENSION_MAX, size - index)
                source = address + 1
                while length < limit:
                    source_address = (source + length) & 0x3FF
                    if source_address == pointer:
                        stats["pointer_reads"] += 1
                    if data[index + length] != history[source_address]:
                        break
                    history[pointer] = data[index + length]
                    pointer = (pointer + 1) & 0x3FF
                    length += 1
                if length:
                    writer.put(1 | (length << 1), 9)
                    stats["extensions"] += 1
                    stats["extension_bytes"] += length
                else:
                    writer.put(0, 1)

            # dictionary update
            if self.next_codeword < CODEWORD_LIMIT:
                rows[trie_hash(key, byte)] = trie_row(
                    self.generation, key, byte, self.next_codeword,
                    insert_address)
                self.next_codeword += 1
            else:
                writer.put(1 | (CODE_REINIT << 1), 1 + self.codeword_size)
                self.generation = (self.generation + 1) & 0xFF
                self.next_codeword = FIRST_CODEWORD
                self.codeword_size = CODEWORD_SIZE_INITIAL
                rows[self.generation] = 0
                stats["reinits"] += 1

            # continue after the extension or from the missed byte
            if length:
                index += length
                key = None
            else:
                key = ORDINAL_KEY_BASE + byte
                history[pointer] = byte
                pointer = (pointer + 1) & 0x3FF
                index += 1

        # end of packet
        if key is not None:
            self._send_string(writer, key)
            if key < ORDINAL_KEY_BASE:
                writer.put(0, 1)
        writer.put(1 | (CODE_FLUSH << 1), 1 + self.codeword_size)
        output = writer.finish()

        self.write_pointer = pointer
        stats["packets"] += 1
        stats["bytes_in"] += size
        stats["bytes_out"] += len(output)
        return output
