#!/usr/bin/env python3
# =============================================================================
# ctb_reference.py : reference model of the Cadair-CTB frames
# =============================================================================

import argparse
import sys
import zlib
from dataclasses import dataclass
from pathlib import Path

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

PREAMBLE = 0x55
SFD = 0xD5
SMD_S = (0xE6, 0x4C, 0x7F, 0xB3)
SMD_C = (0x61, 0x52, 0x9E, 0x2A)
FRAG_COUNT = (0xE6, 0x4C, 0x7F, 0xB3)

# The mCRC is the CRC-32 of the frame so far XORed with 0x0000FFFF (IEEE 802.3
# clause 99), which inverts the first two of its four bytes against the FCS.
MCRC_MASK = bytes((0xFF, 0xFF, 0x00, 0x00))

MIN_FRAME = 60
MAX_FRAME_FCS = 1522

CONFIG_DA = bytes((0x02, 0x43, 0x54, 0x42, 0x00, 0x01))
CONFIG_ETHERTYPE = 0x88B5
KIND_REGISTER = 0x01
KIND_TEMPLATE = 0x02

DT_RAW8 = 0x2A
DT_RAW10 = 0x2B
DT_RAW12 = 0x2C
DT_YUV422 = 0x1E
DT_RGB888 = 0x24

# -----------------------------------------------------------------------------
# CRCs and ECC
# -----------------------------------------------------------------------------


def crc32(data, seed=0):
    return zlib.crc32(bytes(data), seed) & 0xFFFFFFFF


def fcs(data):
    return crc32(data).to_bytes(4, "little")


def mcrc(data):
    return bytes(a ^ b for a, b in zip(fcs(data), MCRC_MASK))


def csi2_crc16(data):
    crc = 0xFFFF
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0x8408
    return crc


ECC_TAPS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)


def csi2_ecc(header24):
    ecc = 0
    for parity, taps in enumerate(ECC_TAPS):
        value = 0
        for tap in taps:
            value ^= (header24 >> tap) & 1
        ecc |= value << parity
    return ecc


def ip_checksum(data):
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


# -----------------------------------------------------------------------------
# Stream settings
# -----------------------------------------------------------------------------


@dataclass
class Stream:
    index: int
    fmt: int
    vlan: int
    vc: int
    dt: int
    hlen: int
    enable: int = 1

    def ctrl(self):
        return (self.enable | (self.fmt << 1) | (self.vlan << 2) | (self.vc << 8)
                | (self.dt << 16) | (self.hlen << 24))

    def eth_end(self):
        return 18 if self.vlan else 14


STREAMS = (
    Stream(0, 0, 1, 0, DT_RAW8, 42),
    Stream(1, 1, 0, 0, DT_RAW10, 62),
    Stream(2, 1, 0, 1, DT_RAW12, 64),
    Stream(3, 0, 0, 1, DT_YUV422, 36),
    Stream(4, 0, 1, 2, DT_RGB888, 40),
    Stream(5, 1, 0, 2, DT_RAW8, 62),
    Stream(6, 0, 0, 3, DT_RAW10, 50),
    Stream(7, 1, 0, 3, DT_RAW12, 63),
)

# Template set B differs from set A only for these streams.
REWRITTEN = (1, 3)


def template(stream, variant):
    """64 template bytes of a stream. Stamped fields hold filler on purpose."""
    s = stream.index
    fill = 0xA5 if variant == 0 else 0x5A
    data = bytearray((fill ^ (i * 7 + s * 13)) & 0xFF for i in range(64))
    tag = 0x10 * variant
    if stream.fmt == 0:
        data[0:6] = bytes((0x91, 0xE0, 0xF0, 0x00, 0xFE ^ tag, s))
        data[6:12] = bytes((0x02, 0x43, 0x54, 0x42, 0x10 + tag, s))
        e = 12
        if stream.vlan:
            data[12:16] = bytes((0x81, 0x00, 0x60, 0x02 + s))
            e = 16
        data[e:e + 2] = bytes((0x22, 0xF0))
        e += 2
        data[e] = 0x03
        data[e + 1] = 0x81
        data[e + 3] = 0x00
        data[e + 4:e + 12] = bytes((0x02, 0x43, 0x54, 0x42, 0x10 + tag, s, 0x00, 0x01 + variant))
        data[e + 16:e + 20] = bytes((0x02, 0x10, 0x00, 0x00 + variant))
    else:
        data[0:6] = bytes((0x01, 0x00, 0x5E, 0x00, tag, s))
        data[6:12] = bytes((0x02, 0x43, 0x54, 0x42, 0x20 + tag, s))
        data[12:14] = bytes((0x08, 0x00))
        data[14] = 0x45
        data[15] = 0xB8
        data[18:20] = bytes((0x12, 0x30 + s))
        data[20:22] = bytes((0x40, 0x00))
        data[22] = 0x40
        data[23] = 0x11
        data[26:30] = bytes((192, 168, 1 + variant, 10 + s))
        data[30:34] = bytes((239, 1, 1 + variant, s))
        data[34:36] = bytes((0x13, 0x8C + s))
        data[36:38] = bytes((0x13, 0x8C))
        data[42] = 0x80
        data[43] = 0x60
        data[50:54] = bytes((0xC0, 0x11 + tag, 0x22, s))
    return bytes(data)


def template_words(templates):
    """The 64 template words, word w = bytes 8w to 8w + 7, byte 0 in [7:0]."""
    words = []
    for s in range(8):
        for w in range(8):
            chunk = templates[s][8 * w:8 * w + 8]
            words.append(int.from_bytes(chunk, "little"))
    return words


# -----------------------------------------------------------------------------
# Payload packing
# -----------------------------------------------------------------------------


def repack_raw10(data):
    out = bytearray()
    whole = len(data) - len(data) % 5
    for i in range(0, whole, 5):
        b = data[i:i + 5]
        bits = 0
        for p in range(4):
            sample = (b[p] << 2) | ((b[4] >> (2 * p)) & 3)
            bits = (bits << 10) | sample
        out += bits.to_bytes(5, "big")
    out += data[whole:]
    return bytes(out)


def repack_raw12(data):
    out = bytearray()
    whole = len(data) - len(data) % 3
    for i in range(0, whole, 3):
        b = data[i:i + 3]
        first = (b[0] << 4) | (b[2] & 0x0F)
        second = (b[1] << 4) | (b[2] >> 4)
        out += ((first << 12) | second).to_bytes(3, "big")
    out += data[whole:]
    return bytes(out)


def pack_payload(stream, dt, data):
    if stream.fmt == 1 and dt == DT_RAW10:
        return repack_raw10(data)
    if stream.fmt == 1 and dt == DT_RAW12:
        return repack_raw12(data)
    return bytes(data)


# -----------------------------------------------------------------------------
# Frame building
# -----------------------------------------------------------------------------


def stamp(stream, tmpl, payload_bytes, seq, time, line):
    """Header of hlen bytes with every stamped field of section 5.2."""
    header = bytearray(tmpl[:stream.hlen])
    frame_bytes = stream.hlen + payload_bytes
    if stream.fmt == 0:
        e = stream.eth_end()
        header[e + 2] = seq & 0xFF
        header[e + 12:e + 16] = (time & 0xFFFFFFFF).to_bytes(4, "big")
        header[e + 20:e + 22] = payload_bytes.to_bytes(2, "big")
    else:
        header[16:18] = (frame_bytes - 14).to_bytes(2, "big")
        header[24:26] = bytes(2)
        header[38:40] = (frame_bytes - 34).to_bytes(2, "big")
        header[40:42] = bytes(2)
        header[44:46] = (seq & 0xFFFF).to_bytes(2, "big")
        header[46:50] = (time & 0xFFFFFFFF).to_bytes(4, "big")
        header[54:56] = ((seq >> 16) & 0xFFFF).to_bytes(2, "big")
        header[56:58] = payload_bytes.to_bytes(2, "big")
        header[58:60] = (line & 0x7FFF).to_bytes(2, "big")
        header[60:62] = bytes(2)
        header[24:26] = ip_checksum(header[14:34]).to_bytes(2, "big")
    return bytes(header)


def stream_frame(stream, tmpl, dt, data, seq=0, time=0, line=0):
    payload = pack_payload(stream, dt, data)
    return stamp(stream, tmpl, len(payload), seq, time, line) + payload


def padded(frame):
    return bytes(frame) + bytes(max(0, MIN_FRAME - len(frame)))


def wire(frame, delimiter=SFD):
    body = padded(frame)
    return bytes((PREAMBLE,) * 7 + (delimiter,)) + body + fcs(body)


def fragments(frame, cuts, frame_count):
    """Lane bytes of a preemptable frame cut after the given frame offsets."""
    body = padded(frame)
    packets = []
    start = 0
    for number, cut in enumerate(list(cuts) + [len(body)]):
        last = cut == len(body)
        if number == 0:
            head = bytes((PREAMBLE,) * 7 + (SMD_S[frame_count % 4],))
        else:
            head = bytes((PREAMBLE,) * 6 + (SMD_C[frame_count % 4], FRAG_COUNT[(number - 1) % 4]))
        check = fcs(body) if last else mcrc(body[:cut])
        packets.append(head + body[start:cut] + check)
        start = cut
    return packets


# -----------------------------------------------------------------------------
# CSI-2 packets and configuration frames
# -----------------------------------------------------------------------------


def packet_header(vc, dt, word_count):
    header24 = ((vc & 3) << 6) | (dt & 0x3F) | ((word_count & 0xFFFF) << 8)
    ecc = csi2_ecc(header24)
    return header24.to_bytes(3, "little") + bytes((ecc,))


def long_packet(vc, dt, data):
    crc = csi2_crc16(data)
    return packet_header(vc, dt, len(data)) + bytes(data) + crc.to_bytes(2, "little")


def short_packet(vc, dt, value=0):
    return packet_header(vc, dt, value)


def config_frame(commands, count=None, da=CONFIG_DA, ethertype=CONFIG_ETHERTYPE, pad=0):
    body = bytearray(da) + bytes((0x02, 0x00, 0x00, 0x00, 0x00, 0x77))
    body += ethertype.to_bytes(2, "big")
    body += (len(commands) if count is None else count).to_bytes(2, "big")
    for kind, address, data in commands:
        body += bytes((kind, address)) + (data & (2 ** 64 - 1)).to_bytes(8, "little")
    body += bytes(pad)
    return bytes((PREAMBLE,) * 7 + (SFD,)) + bytes(body) + fcs(body)


# -----------------------------------------------------------------------------
# Status port
# -----------------------------------------------------------------------------

STATUS_ADDRESS = 0x1F
STATUS_MAP_VALID = 0
STATUS_STREAM_QUEUED = 8
STATUS_EXPRESS_QUEUED = 16


def status_word(map_valid, queued_streams=(), express_queued=False, streams=8):
    """STATUS from its flags. queued_streams lists the streams that have a
    frame of which the queue has taken a word and which is not yet sent whole.
    A stream numbered streams or above is not built and reads zero."""
    word = int(bool(map_valid)) << STATUS_MAP_VALID
    for s in queued_streams:
        if s < streams:
            word |= 1 << (STATUS_STREAM_QUEUED + s)
    word |= int(bool(express_queued)) << STATUS_EXPRESS_QUEUED
    return word


# -----------------------------------------------------------------------------
# Line library for the testbench
# -----------------------------------------------------------------------------

GROUPS = (
    # name, lines per stream, word count rule, streams
    ("workload", 5, "full", range(8)),
    ("short", 8, "short", range(8)),
    ("medium", 4, "medium", range(8)),
    ("format", 4, "format", range(8)),
    ("large", 6, "large", (0, 3)),
    ("edge", 2, "edge", (0, 1, 3)),
    ("rate", 14, "rate", (0, 3, 4, 6)),
    ("fill", 14, "fill", range(8)),
)


def word_counts(rule, stream, count):
    if rule == "full":
        return [1514 - stream.hlen] * count
    if rule == "short":
        return [1, 2, 7, 24, 60, 97, 210, 333][:count]
    if rule == "medium":
        return [800 + 37 * k + stream.index for k in range(count)]
    if rule == "format":
        return [200, 201, 202, 204][:count]
    if rule == "large":
        return [1400] * count
    if rule == "fill":
        return [420] * count
    if rule == "rate":
        return [380 + 5 * k for k in range(count)]
    if rule == "edge":
        return [MAX_FRAME_FCS - 4 - stream.hlen, MAX_FRAME_FCS - 3 - stream.hlen][:count]
    raise ValueError(rule)


def line_data(ident, count):
    """Raw payload of library line ident, from a xorshift generator that the
    testbench repeats. Bytes 0 and 1 carry the line number of the library."""
    state = (0x9E3779B9 ^ (ident * 0x85EBCA6B)) & 0xFFFFFFFF or 1
    data = bytearray()
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        data.append(state & 0xFF)
    if count >= 2:
        data[0] = ident & 0xFF
        data[1] = 0xC0 | (ident >> 8)
    return bytes(data)


def build_library():
    templates = [[template(s, 0) for s in STREAMS], []]
    templates[1] = [template(s, 1) if s.index in REWRITTEN else templates[0][s.index]
                    for s in STREAMS]
    lines = []
    groups = []
    for name, per_stream, rule, members in GROUPS:
        mask = sum(1 << m for m in members)
        groups.append((len(lines), per_stream, mask))
        for stream in (STREAMS[m] for m in members):
            for k, count in enumerate(word_counts(rule, stream, per_stream)):
                ident = len(lines)
                data = line_data(ident, count)
                lines.append({"stream": stream, "data": data})
    return templates, lines, groups


NOT_STORED = 0xFFFFFFFF


def write_library(out_dir):
    templates, lines, groups = build_library()
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    banner = "// {} : generated by model/ctb_reference.py --cases tests/cases\n"

    blob = bytearray()

    def place(data):
        offset = len(blob)
        blob.extend(data)
        return offset

    index_rows = []
    for line in lines:
        stream = line["stream"]
        data = line["data"]
        payload = pack_payload(stream, stream.dt, data)
        payload_at = NOT_STORED if payload == data else place(payload)
        headers = []
        for variant in (0, 1):
            header = stamp(stream, templates[variant][stream.index], len(payload), 0, 0, 0)
            headers.append(header)
        header_a = place(headers[0])
        header_b = header_a if headers[1] == headers[0] else place(headers[1])
        header24 = (stream.vc << 6) | stream.dt | (len(data) << 8)
        check = (csi2_ecc(header24) << 16) | csi2_crc16(data)
        index_rows.append((stream.index, (stream.vc << 8) | stream.dt, len(data), stream.hlen,
                           payload_at, header_a, header_b, check))

    blob.extend(bytes(-len(blob) % 4))
    words = [int.from_bytes(blob[i:i + 4], "little") for i in range(0, len(blob), 4)]
    with open(out / "ctb_lines.hex", "w") as f:
        f.write(banner.format("ctb_lines.hex"))
        f.write("// packed payloads and stamped headers, byte 4k + b in bits [8b+7:8b] of word k\n")
        for i in range(0, len(words), 8):
            f.write(" ".join(f"{w:08x}" for w in words[i:i + 8]) + "\n")

    with open(out / "ctb_line_index.hex", "w") as f:
        f.write(banner.format("ctb_line_index.hex"))
        f.write("// stream, vc and dt, word count, header length, packed payload (ffffffff when\n")
        f.write("// the raw payload passes unchanged), header A, header B, ecc and crc\n")
        for row in index_rows:
            f.write(" ".join(f"{v:08x}" for v in row) + "\n")

    with open(out / "ctb_groups.hex", "w") as f:
        f.write(banner.format("ctb_groups.hex"))
        f.write("// first line, lines per stream, streams present\n")
        for first, per_stream, mask in groups:
            f.write(f"{first:08x} {per_stream:08x} {mask:08x}\n")

    with open(out / "ctb_templates.hex", "w") as f:
        f.write(banner.format("ctb_templates.hex"))
        f.write("// set A words 0 to 63, then set B\n")
        for variant in (0, 1):
            for word in template_words(templates[variant]):
                f.write(f"{word:016x}\n")

    with open(out / "ctb_streams.hex", "w") as f:
        f.write(banner.format("ctb_streams.hex"))
        f.write("// STREAM_CTRL of streams 0 to 7, enable set\n")
        for stream in STREAMS:
            f.write(f"{stream.ctrl():08x}\n")

    return len(lines), len(blob)


# -----------------------------------------------------------------------------
# Self-check against published check values
# -----------------------------------------------------------------------------


def self_check():
    assert crc32(b"123456789") == 0xCBF43926
    # CSI-2 specification examples of the payload checksum
    first = bytes.fromhex("FF000002B9DCF372BBD4B85AC875C27C81F805DFFF000001")
    second = bytes.fromhex("FF0000001EF01EC74F8278C582E08C70D23C78E9FF000001")
    assert csi2_crc16(first) == 0x00F0
    assert csi2_crc16(second) == 0xE569
    # ECC of a single-bit header is the column of that bit, all columns distinct
    columns = {csi2_ecc(1 << bit) for bit in range(24)}
    assert len(columns) == 24 and all(bin(c).count("1") >= 3 for c in columns)
    assert repack_raw10(bytes((0xFF, 0x00, 0x80, 0x01, 0b11_10_01_00))) == \
        ((0x3FC << 30) | (0x001 << 20) | (0x202 << 10) | 0x007).to_bytes(5, "big")
    assert repack_raw12(bytes((0xAB, 0xCD, 0x21))) == bytes((0xAB, 0x1C, 0xD2))
    header = stamp(STREAMS[1], template(STREAMS[1], 0), 100, 0x12345678, 0xCAFEF00D, 7)
    assert ip_checksum(header[14:34]) == 0
    # A good configuration frame leaves the receiver's CRC register at the
    # IEEE 802.3 residue, and a frame start header checks
    frame = config_frame([(KIND_REGISTER, 0x20, 1)])
    assert crc32(frame[8:]) ^ 0xFFFFFFFF == 0xDEBB20E3
    assert short_packet(1, 0x00, 5)[3] == csi2_ecc(0x000540)
    body = bytes(range(100))
    packets = fragments(body, [60], 2)
    assert packets[0][7] == SMD_S[2] and packets[1][6:8] == bytes((SMD_C[2], FRAG_COUNT[0]))
    assert packets[1][-4:] == fcs(body)
    assert status_word(1) == 0x00000001
    assert status_word(1, range(8), True) == 0x0001FF01
    assert status_word(0, range(8), streams=4) == 0x00000F00
    return True


def main():
    parser = argparse.ArgumentParser(description="Cadair-CTB reference model")
    parser.add_argument("--cases", metavar="DIR", help="write the testbench line library")
    parser.add_argument("--check", action="store_true", help="run the self-check")
    args = parser.parse_args()
    if args.check or not args.cases:
        self_check()
        print("model self-check passed")
    if args.cases:
        count, size = write_library(args.cases)
        print(f"wrote {count} lines, {size} bytes to {args.cases}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
