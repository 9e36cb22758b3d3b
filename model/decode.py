class StreamError(Exception):
    pass


class BitReader:

    def __init__(self, data):
        self.data = data
        self.position = 0

    def read(self, width):
        value = 0
        for bit in range(width):
            byte = self.position >> 3
            if byte >= len(self.data):
                raise StreamError("stream ends before FLUSH")
            value |= ((self.data[byte] >> (self.position & 7)) & 1) << bit
            self.position += 1
        return value

    def finish(self):
        if self.position & 7:
            if self.read(8 - (self.position & 7)):
                raise StreamError("padding after FLUSH is not zero")
        if self.position >> 3 != len(self.data):
            raise StreamError("data after FLUSH")


class ChannelDecoder:

    def __init__(self):
        self.restart()

    def restart(self):
        self.history = bytearray(1024)
        self.pointer = 0
        self._reset_table()
        self.generation = 0

    def _reset_table(self):
        self.strings = {}
        self.addresses = {}
        self.next_codeword = 4
        self.size = 6

    def _append(self, output, byte):
        self.history[self.pointer] = byte
        self.pointer = (self.pointer + 1) % 1024
        output.append(byte)

    def _enter(self, string):
        if self.next_codeword > 509:
            raise StreamError("dictionary full without REINIT")
        self.strings[self.next_codeword] = string
        self.addresses[self.next_codeword] = self.pointer
        self.next_codeword += 1

    def decode_packet(self, data):
        reader = BitReader(bytes(data))
        output = bytearray()

        # pending is the string of the last token, which waits for the byte after it
        pending = None
        stepped = False
        reinit_due = False

        while True:
            if reader.read(1) == 0:
                if stepped or reinit_due:
                    raise StreamError("ordinal after STEPUP or where REINIT is due")
                byte = reader.read(8)
                if pending is not None:
                    self._enter(pending + bytes([byte]))
                self._append(output, byte)
                pending = bytes([byte])
                continue

            code = reader.read(self.size)

            # control codes
            if code == 0:
                raise StreamError("ETM received")
            if code in (1, 3) and stepped:
                raise StreamError("control code after STEPUP")
            if code == 1:
                break
            if code == 2:
                if self.size == 9:
                    raise StreamError("STEPUP beyond 9 bits")
                self.size += 1
                stepped = True
                continue
            if code == 3:
                if self.next_codeword != 510:
                    raise StreamError("REINIT before the dictionary is full")
                self._reset_table()
                self.generation = (self.generation + 1) % 256
                pending = None
                reinit_due = False
                continue

            # dictionary codeword
            if reinit_due:
                raise StreamError("codeword where REINIT is due")
            if stepped and code < (1 << (self.size - 1)):
                raise StreamError("STEPUP not needed")
            stepped = False
            start = self.pointer
            if code in self.strings:
                string = self.strings[code]
                address = self.addresses[code]
            elif code == self.next_codeword and pending is not None:
                string = pending + pending[:1]
                address = start
            else:
                raise StreamError("codeword %d not defined" % code)
            if pending is not None:
                self._enter(pending + string[:1])
            for byte in string:
                self._append(output, byte)
            pending = string

            # extension
            if reader.read(1):
                length = reader.read(8)
                if length == 0:
                    raise StreamError("extension of length 0")
                extension_start = self.pointer
                for offset in range(length):
                    self._append(output, self.history[(address + 1 + offset) % 1024])
                if self.next_codeword > 509:
                    reinit_due = True
                else:
                    self.strings[self.next_codeword] = string + bytes([output[-length]])
                    self.addresses[self.next_codeword] = extension_start
                    self.next_codeword += 1
                pending = None

        if reinit_due:
            raise StreamError("FLUSH where REINIT is due")
        reader.finish()
        return bytes(output)
