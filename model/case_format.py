"""Events of the bench's stim.hex and the lines of expect.hex.

stim.hex holds one 128-bit word a line, in order of cycle: bits [127:120] the
kind, [119:88] the clk edge (edge 0 is the first that accepts vectors after the
bench's initial reset) and [87:0] the payload. A vector carries eq_data in
[63:0], a verdict vd_tag in [11:0] and vd_pass in [12]. A register access has
the data in [31:0] and the byte address in [43:32], and flags in [48] (ERROR
expected), [49] (read data not checked), [50] (OKAY or ERROR, where the access
races a reset), [51] with [54:52] (an hsize other than a word), [55] (a SEQ
beat of a burst) and [56] (a read that may return any of the four bytes in
[31:0], where the register changes within the handshake's spread). A reset
carries its length, in clk edges for the core and hclk cycles for the fabric.

expect.hex holds one 112-bit word per output vector: [111:80] the edge that
accepted it, [79:48] the edge at which dec_valid is sampled high, [43:32]
dec_tag and [31:0] dec_data.
"""

from dataclasses import dataclass

VECTOR = 0x01
VERDICT = 0x02
WRITE = 0x03
READ = 0x04
IDLE = 0x05
CORE_RESET = 0x06
FABRIC_RESET = 0x07
END = 0x08

KIND_NAMES = {
    VECTOR: "VECTOR",
    VERDICT: "VERDICT",
    WRITE: "WRITE",
    READ: "READ",
    IDLE: "IDLE",
    CORE_RESET: "CORE_RESET",
    FABRIC_RESET: "FABRIC_RESET",
    END: "END",
}

HSIZE_WORD = 2


@dataclass
class Event:
    kind: int
    cycle: int
    data: int = 0            # eq_data of a vector, write data or expected read data
    tag: int = 0             # verdict tag
    passed: bool = False     # verdict pass
    address: int = 0         # register byte address
    expect_error: bool = False
    unchecked: bool = False  # read data not checked
    race: bool = False       # OKAY or ERROR accepted, the outcome races a reset
    hsize: int = HSIZE_WORD  # hsize other than a word is carried in payload[54:51]
    burst: bool = False      # a SEQ beat whose address phase overlaps the data phase before it
    choices: tuple = ()      # 8-bit values that a read may return, at most four
    length: int = 0          # reset length, clk edges or hclk cycles

    def payload(self):
        if self.kind == VECTOR:
            return self.data & (1 << 64) - 1
        if self.kind == VERDICT:
            return (self.tag & 0xFFF) | int(self.passed) << 12
        if self.kind in (WRITE, READ):
            data = self.data
            if self.choices:
                padded = (tuple(self.choices) * 4)[:4]
                data = sum((choice & 0xFF) << 8 * lane for lane, choice in enumerate(padded))
            value = (data & 0xFFFFFFFF) | (self.address & 0xFFF) << 32
            value |= int(self.expect_error) << 48 | int(self.unchecked) << 49 | int(self.race) << 50
            if self.hsize != HSIZE_WORD:
                value |= 1 << 51 | (self.hsize & 7) << 52
            return value | int(self.burst) << 55 | int(bool(self.choices)) << 56
        if self.kind in (CORE_RESET, FABRIC_RESET):
            return self.length
        return 0


def encode_event(event):
    word = (event.kind & 0xFF) << 120 | (event.cycle & 0xFFFFFFFF) << 88 | event.payload()
    return f"{word:032x}"


def decode_event(line):
    word = int(line, 16)
    kind = word >> 120
    cycle = word >> 88 & 0xFFFFFFFF
    payload = word & (1 << 88) - 1
    event = Event(kind, cycle)
    if kind == VECTOR:
        event.data = payload & (1 << 64) - 1
    elif kind == VERDICT:
        event.tag = payload & 0xFFF
        event.passed = bool(payload >> 12 & 1)
    elif kind in (WRITE, READ):
        event.data = payload & 0xFFFFFFFF
        event.address = payload >> 32 & 0xFFF
        event.expect_error = bool(payload >> 48 & 1)
        event.unchecked = bool(payload >> 49 & 1)
        event.race = bool(payload >> 50 & 1)
        if payload >> 51 & 1:
            event.hsize = payload >> 52 & 7
        event.burst = bool(payload >> 55 & 1)
        if payload >> 56 & 1:
            event.choices = tuple(sorted({event.data >> 8 * lane & 0xFF for lane in range(4)}))
    elif kind == CORE_RESET:
        event.length = payload & 0xFFFF
    elif kind == FABRIC_RESET:
        event.length = payload & 0xFF
    return event


def encode_output(output):
    input_edge, output_edge, tag, data = output
    word = (input_edge & 0xFFFFFFFF) << 80 | (output_edge & 0xFFFFFFFF) << 48 | (tag & 0xFFF) << 32
    word |= data & 0xFFFFFFFF
    return f"{word:028x}"


def data_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                lines.append(text)
    return lines


def read_stimulus(path):
    return [decode_event(line) for line in data_lines(path)]
