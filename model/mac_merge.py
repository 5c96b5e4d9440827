# MAC merge reference

PREAMBLE = 0x55
SMD_E = 0xD5
SMD_S = (0xE6, 0x4C, 0x7F, 0xB3)
SMD_C = (0x61, 0x52, 0x9E, 0x2A)
FRAG_COUNT = (0xE6, 0x4C, 0x7F, 0xB3)
MCRC_XOR = 0x0000FFFF
IPG = 12
MIN_FRAGMENT = 60
MIN_REMAINDER = 60
PREEMPT_GAP = 4 + IPG

CRC_POLY = 0xEDB88320


def crc32_update(crc, octet):
    # Shift one octet through the reflected CRC-32
    crc ^= octet
    for _ in range(8):
        if crc & 1:
            crc = (crc >> 1) ^ CRC_POLY
        else:
            crc >>= 1
    return crc


def crc32(data):
    crc = 0xFFFFFFFF
    for octet in data:
        crc = crc32_update(crc, octet)
    return crc ^ 0xFFFFFFFF


def check_octets(value):
    return [(value >> (8 * i)) & 0xFF for i in range(4)]


def permit(sent, remaining, stepping):
    # Allow preemption only on the permit's single AND term
    allowed = sent >= MIN_FRAGMENT and remaining >= MIN_REMAINDER
    if stepping == "B":
        allowed = allowed and sent % 8 == 0
    return allowed


class Packet:
    def __init__(self, kind, queue, frame, header, data_start, frame_count, fragment_count):
        self.kind = kind
        self.queue = queue
        self.frame = frame
        self.header = header
        self.data_start = data_start
        self.data_end = data_start
        self.frame_count = frame_count
        self.fragment_count = fragment_count
        self.check = None
        self.check_kind = None
        self.start_cycle = None
        self.end_cycle = None
        self.start_time = None


class MacMerge:
    """Octet-by-octet MAC merge transmitter in decision time."""

    def __init__(self, stepping, preempt_en):
        self.stepping = stepping
        self.preempt_en = preempt_en
        self.state = "idle"
        self.idle_cycles = IPG
        self.packet = None
        self.frame = None
        self.sent = 0
        self.fragment_sent = 0
        self.remainder = None
        self.frame_count = 0
        self.fragment_count = 0
        self.fragments_tx = 0

    def ready_to_start(self):
        return self.state == "idle" and self.idle_cycles >= IPG

    def in_preemptable_data(self):
        return self.state == "data" and self.packet.kind != "express"

    def permit_now(self):
        remaining = len(self.frame.data) - self.sent
        return permit(self.fragment_sent, remaining, self.stepping)

    def start_express(self, frame):
        self.frame = frame
        self.sent = 0
        self.packet = Packet("express", frame.queue, frame, [PREAMBLE] * 7 + [SMD_E], 0, None, None)
        self.load_header()

    def start_preemptable(self, frame):
        self.frame = frame
        self.sent = 0
        self.fragment_count = 0
        count = self.frame_count
        self.frame_count = (self.frame_count + 1) % 4
        frame.frame_count = count
        self.packet = Packet("start", frame.queue, frame, [PREAMBLE] * 7 + [SMD_S[count]], 0, count, None)
        self.load_header()

    def start_continuation(self):
        frame, sent = self.remainder
        self.remainder = None
        self.frame = frame
        self.sent = sent
        header = [PREAMBLE] * 6 + [SMD_C[frame.frame_count], FRAG_COUNT[self.fragment_count]]
        self.packet = Packet("continuation", frame.queue, frame, header, sent, frame.frame_count, self.fragment_count)
        self.fragment_count = (self.fragment_count + 1) % 4
        self.fragments_tx += 1
        self.load_header()

    def load_header(self):
        self.pending_octets = list(self.packet.header)
        self.fragment_sent = 0
        self.state = "header"

    def end_fragment(self, final):
        # Append FCS for the frame end or mCRC for a preempted fragment
        value = crc32(self.frame.data[: self.sent])
        if final:
            self.packet.check_kind = "FCS"
        else:
            value ^= MCRC_XOR
            self.packet.check_kind = "mCRC"
            self.remainder = (self.frame, self.sent)
        self.packet.check = value
        self.packet.data_end = self.sent
        self.pending_octets = check_octets(value)
        self.state = "check"

    def step(self, preempt):
        """Return the next octet (None while idle), whether it is data, and whether it ends the frame's data."""
        if self.state == "idle":
            self.idle_cycles += 1
            return None, False, False

        if self.state == "data" and preempt and self.packet.kind != "express":
            self.end_fragment(final=False)

        if self.state in ("header", "check"):
            octet = self.pending_octets.pop(0)
            if not self.pending_octets:
                if self.state == "header":
                    self.state = "data"
                else:
                    self.state = "idle"
                    self.idle_cycles = 0
            return octet, False, False

        octet = self.frame.data[self.sent]
        self.sent += 1
        self.fragment_sent += 1
        done = self.sent == len(self.frame.data)
        if done:
            self.end_fragment(final=True)
        return octet, True, done
