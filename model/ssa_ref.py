#!/usr/bin/env python3
"""Reference model of Harleston-SSA: link coding, FIS routing, replay order and host-frame status."""

import argparse
import sys
from dataclasses import dataclass, field

CRC_POLY = 0x04C11DB7
CRC_INIT = 0x52325032
SCRAMBLER_SEED = 0xFFFF
SCRAMBLER_TAPS = 0xA011

FIS_REGISTER_H2D = 0x27
FIS_REGISTER_D2H = 0x34
FIS_DMA_ACTIVATE = 0x39
FIS_DMA_SETUP = 0x41
FIS_DATA = 0x46
FIS_PIO_SETUP = 0x5F
FIS_SET_DEVICE_BITS = 0xA1

INLINE_LIMIT = 7
NCQ_COMMANDS = (0x60, 0x61)
COMMAND_IDENTIFY = 0xEC

END_GOOD = 0
END_CRC_BAD = 1
END_ABORTED = 2

STATUS_R_OK = 0
STATUS_R_ERR = 1
STATUS_SYNC = 2
STATUS_ABORTED = 3


def scrambler(count, seed=SCRAMBLER_SEED):
    state = seed
    words = []
    for _ in range(count):
        word = 0
        for bit in range(32):
            out = (state >> 15) & 1
            state = (state << 1) & 0xFFFF
            if out:
                state ^= SCRAMBLER_TAPS
            word |= out << bit
        words.append(word)
    return words


def scramble(dwords):
    return [d ^ k for d, k in zip(dwords, scrambler(len(dwords)))]


def crc32_bytes(data, init=CRC_INIT):
    crc = init
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ CRC_POLY) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    return crc


def crc32(dwords, init=CRC_INIT):
    # bit 31 of each dword goes in first, which is a big-endian byte order
    data = b"".join(d.to_bytes(4, "big") for d in dwords)
    return crc32_bytes(data, init)


def wire_frame(fis):
    """FIS dwords with their CRC, scrambled as they cross the link between SOFp and EOFp."""
    return scramble(list(fis) + [crc32(fis)])


def unwire_frame(dwords):
    """Descramble a frame and split off its CRC; returns (fis, crc_good)."""
    plain = scramble(dwords)
    fis, crc = plain[:-1], plain[-1]
    return fis, crc32(fis) == crc


def fis_type(fis):
    return fis[0] & 0xFF


def identify_rewrite(fis, tag_count):
    """Word 75 and word 255 of an IDENTIFY DEVICE Data FIS (header dword first)."""
    out = list(fis)
    if len(out) < 129:
        return out
    word75 = out[38] >> 16
    depth = min(word75 & 0x1F, tag_count - 1)
    new75 = (word75 & ~0x1F) | depth
    out[38] = (out[38] & 0xFFFF) | (new75 << 16)
    word255 = out[128] >> 16
    if word255 & 0xFF == 0xA5:
        old_low = word75 & 0xFF
        new_low = new75 & 0xFF
        checksum = ((word255 >> 8) + old_low - new_low) & 0xFF
        out[128] = (out[128] & 0xFFFF) | (((checksum << 8) | 0xA5) << 16)
    return out


@dataclass
class Frame:
    """A drive frame as the link hands it on: FIS dwords without CRC, and its end status."""
    fis: list
    end: int = END_GOOD


@dataclass
class Delivery:
    """One FIS as the emulator must see it on the d2h stream."""
    dwords: list
    error: bool
    kind: str
    tag: int = None


@dataclass
class Port:
    tag_count: int = 32
    current_tag: int = 0
    identify_armed: bool = False
    tag_state: dict = field(default_factory=dict)
    counters: dict = field(default_factory=lambda: {
        "rx_good": 0, "rx_crc_error": 0, "dropped": 0, "bad_tag": 0})
    out: list = field(default_factory=list)

    def host_frame(self, fis):
        """Snoop a host frame that the link accepted for sending."""
        if fis_type(fis) != FIS_REGISTER_H2D or not (fis[0] >> 15) & 1:
            return
        command = (fis[0] >> 16) & 0xFF
        if command == COMMAND_IDENTIFY:
            self.identify_armed = True
        if command not in NCQ_COMMANDS:
            self.current_tag = 0
            self.tag_state[0] = ("idle", 0)

    def load_count(self, tag, count_bytes):
        if count_bytes >= 1 << 26:
            self.tag_state[tag] = ("idle", 0)
        elif count_bytes == 0:
            self.tag_state[tag] = ("complete", 0)
        else:
            self.tag_state[tag] = ("active", (count_bytes + 3) // 4)

    def take_payload(self, tag, length):
        """Count a Data FIS's payload against its tag; True on an overrun."""
        state, remaining = self.tag_state.get(tag, ("idle", 0))
        if state == "idle" or length == 0:
            return False
        if state == "complete":
            return True
        taken = min(length, remaining)
        remaining -= taken
        self.tag_state[tag] = ("complete" if remaining == 0 else "active", remaining)
        return length > taken

    def drive_frame(self, frame):
        fis = frame.fis
        if frame.end == END_GOOD:
            self.counters["rx_good"] += 1
        elif frame.end == END_CRC_BAD:
            self.counters["rx_crc_error"] += 1
        if not fis:
            return "empty"
        kind = fis_type(fis)

        if kind == FIS_DATA:
            dwords = list(fis)
            if self.identify_armed:
                dwords = identify_rewrite(dwords, self.tag_count)
                self.identify_armed = False
            overrun = self.take_payload(self.current_tag, len(fis) - 1)
            error = frame.end != END_GOOD or overrun
            self.out.append(Delivery(dwords, error, "paged", self.current_tag))
            return "paged"

        if len(fis) > INLINE_LIMIT:
            self.counters["dropped"] += 1
            return "too long"
        if frame.end != END_GOOD:
            return "dropped"
        if kind == FIS_DMA_SETUP:
            tag = fis[1] & 0x1F
            if tag >= self.tag_count:
                self.counters["bad_tag"] += 1
            else:
                self.current_tag = tag
                self.load_count(tag, fis[5] if len(fis) > 5 else 0)
        elif kind == FIS_PIO_SETUP:
            self.current_tag = 0
            self.load_count(0, fis[4] & 0xFFFF if len(fis) > 4 else 0)
        self.out.append(Delivery(list(fis), False, "inline"))
        return "inline"


def route(frames, tag_count=32):
    """Deliveries for a list of events: ('drive', Frame) or ('host', fis)."""
    port = Port(tag_count=tag_count)
    for source, item in frames:
        if source == "host":
            port.host_frame(item)
        else:
            port.drive_frame(item)
    return port


class HostStatus:
    """Status of every host frame, in frame order, across resets of one domain."""

    def __init__(self):
        self.waiting = []
        self.reported = []
        self.epoch = 0

    def accept(self, frame_id):
        self.waiting.append((frame_id, self.epoch))

    def link_result(self, result):
        if not self.waiting:
            return
        frame_id, epoch = self.waiting.pop(0)
        # a result for a frame begun before an emulator reset is dropped on the lclk side
        if epoch == self.epoch:
            self.reported.append((frame_id, result))

    def lclk_reset(self):
        for frame_id, epoch in self.waiting:
            if epoch == self.epoch:
                self.reported.append((frame_id, STATUS_ABORTED))
        self.waiting = []

    def emu_reset(self, begun):
        """begun: how many of the waiting frames the link has started; the rest are flushed."""
        self.waiting = self.waiting[:begun]
        self.epoch += 1


def identify_page(word75, signature=True):
    words = [0] * 256
    words[75] = word75
    for i in range(256):
        if i not in (75, 255):
            words[i] = (i * 0x0101 + 0x1234) & 0xFFFF
    if signature:
        total = sum(w & 0xFF for w in words[:255]) + sum(w >> 8 for w in words[:255]) + 0xA5
        words[255] = (((-total) & 0xFF) << 8) | 0xA5
    payload = [words[2 * i] | (words[2 * i + 1] << 16) for i in range(128)]
    return [FIS_DATA] + payload


def byte_sum(fis):
    return sum(sum((d >> s) & 0xFF for s in (0, 8, 16, 24)) for d in fis[1:]) & 0xFF


def self_test():
    failures = []

    def check(name, ok):
        print(f"{'pass' if ok else 'FAIL'} {name}")
        if not ok:
            failures.append(name)

    # link coding
    check("scrambler first dwords", scrambler(4) == [0xC2D2768D, 0x1F26B368, 0xA508436C, 0x3452D354])
    check("crc check value", crc32_bytes(b"123456789") == 0xCF72AFE8)
    check("wrong crc init misses the check value", crc32_bytes(b"123456789", init=0xFFFFFFFF) != 0xCF72AFE8)
    register = [0x00EC8027, 0xA0000000, 0x00000000, 0x00000000, 0x00000000]
    check("crc residue is zero", crc32(register + [crc32(register)]) == 0)
    fis, good = unwire_frame(wire_frame(register))
    check("frame round trip", fis == register and good)
    corrupt = wire_frame(register)
    corrupt[1] ^= 0x100
    check("corrupt frame fails crc", not unwire_frame(corrupt)[1])

    # routing
    setup = [FIS_DMA_SETUP, 5, 0, 0, 0, 0x2000, 0]
    data = [FIS_DATA] + list(range(16))
    port = route([("drive", Frame(setup)), ("drive", Frame(data)),
                  ("drive", Frame([FIS_SET_DEVICE_BITS, 0x20]))], tag_count=8)
    check("dma setup then data in order",
          [d.kind for d in port.out] == ["inline", "paged", "inline"] and port.out[1].tag == 5)
    port = route([("drive", Frame([FIS_REGISTER_D2H] + [0] * 7))])
    check("eight-dword register fis dropped", port.out == [] and port.counters["dropped"] == 1)
    port = route([("drive", Frame([FIS_DMA_ACTIVATE]))])
    check("dma activate inline", [d.kind for d in port.out] == ["inline"])
    port = route([("drive", Frame([FIS_DMA_SETUP, 8, 0, 0, 0, 0x200, 0])),
                  ("drive", Frame(data))], tag_count=8)
    check("tag at tag_count counted, its data kept on the current tag",
          port.counters["bad_tag"] == 1 and [d.kind for d in port.out] == ["inline", "paged"]
          and port.out[1].tag == 0)
    port = route([("drive", Frame([FIS_DMA_SETUP, 3, 0, 0, 0, 40, 0])),
                  ("drive", Frame(data))], tag_count=8)
    check("data past the transfer count carries the error flag",
          port.out[1].error and len(port.out[1].dwords) == 17)
    port = route([("drive", Frame([FIS_DMA_SETUP, 3, 0, 0, 0, 64, 0])),
                  ("drive", Frame(data))], tag_count=8)
    check("data within the transfer count is clean", not port.out[1].error)
    port = route([("drive", Frame(setup, END_CRC_BAD))], tag_count=8)
    check("bad crc register fis not queued", port.out == [] and port.counters["rx_crc_error"] == 1)
    port = route([("drive", Frame(setup)), ("drive", Frame(data, END_CRC_BAD))], tag_count=8)
    check("bad crc data fis replayed with error", port.out[1].error and port.out[1].kind == "paged")

    # identify rewrite
    page = identify_page(0x001F)
    port = route([("host", [0x00EC8027, 0xA0000000, 0, 0, 0]), ("drive", Frame([FIS_PIO_SETUP, 0, 0, 0, 0x200])),
                  ("drive", Frame(page))], tag_count=24)
    rewritten = port.out[1].dwords
    check("identify word 75 becomes tag_count less one", rewritten[38] >> 16 == 23)
    check("identify checksum still sums to zero", byte_sum(page) == 0 and byte_sum(rewritten) == 0)
    shallow = identify_rewrite(identify_page(0x0007), 24)
    check("identify keeps a smaller drive depth", shallow[38] >> 16 == 7)
    unsigned = identify_rewrite(identify_page(0xFFFF, signature=False), 8)
    check("identify keeps upper bits and an unsigned checksum",
          unsigned[38] >> 16 == 0xFFE7 and unsigned[128] >> 16 == 0)

    # host frame status
    status = HostStatus()
    status.accept("a")
    status.accept("b")
    status.link_result(STATUS_R_OK)
    status.lclk_reset()
    check("lclk reset aborts frames without status",
          status.reported == [("a", STATUS_R_OK), ("b", STATUS_ABORTED)])
    status = HostStatus()
    status.accept("a")
    status.accept("flushed")
    status.emu_reset(begun=1)
    status.accept("b")
    status.link_result(STATUS_R_OK)
    status.link_result(STATUS_R_ERR)
    check("emulator reset drops the old frame's status", status.reported == [("b", STATUS_R_ERR)])

    print(f"{len(failures)} failed" if failures else "all passed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--scrambler", type=int, metavar="N", help="print N scrambler dwords")
    parser.add_argument("--crc", nargs="+", metavar="DWORD", help="CRC of hex dwords")
    parser.add_argument("--wire", nargs="+", metavar="DWORD", help="scrambled frame of hex dwords")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.scrambler:
        for word in scrambler(args.scrambler):
            print(f"{word:08X}")
    if args.crc:
        print(f"{crc32([int(d, 16) for d in args.crc]):08X}")
    if args.wire:
        for word in wire_frame([int(d, 16) for d in args.wire]):
            print(f"{word:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
