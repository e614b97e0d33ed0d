"""Packer byte stream, delimiter CRC and lane beats."""

from functools import lru_cache

SIGNATURE = 0x4E
BEAT_BYTES = 8


@lru_cache(maxsize=None)
def delimiter_crc(bits):
    """CRC-8 of delimiter bits B0 to B15, as the octet that carries B16 to B23."""
    register = 0xFF
    for position in range(16):
        feedback = ((register >> 7) & 1) ^ ((bits >> position) & 1)
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07
    register ^= 0xFF

    # The register's bit 7 goes out first, into B16, so the octet is bit-reversed.
    octet = 0
    for position in range(8):
        octet |= ((register >> (7 - position)) & 1) << position
    return octet


def delimiter(mpdu_length, eof):
    if not 0 <= mpdu_length < 1 << 14:
        raise ValueError(f"MPDU length {mpdu_length} out of range")
    bits = (1 if eof else 0) | ((mpdu_length >> 12) & 0x3) << 2 | (mpdu_length & 0xFFF) << 4
    return bytes([bits & 0xFF, bits >> 8, delimiter_crc(bits), SIGNATURE])


def parse_delimiter(octets):
    """Return (eof, mpdu_length), or None when the CRC or signature is wrong."""
    bits = octets[0] | octets[1] << 8
    if octets[3] != SIGNATURE or octets[2] != delimiter_crc(bits):
        return None
    return bool(bits & 1), ((bits >> 2) & 0x3) << 12 | (bits >> 4) & 0xFFF


def psdu_stream(mpdus, psdu_length, single_eof=True):
    stream = bytearray()

    # MPDU subframes
    for mpdu in mpdus:
        stream += delimiter(len(mpdu), single_eof and len(mpdus) == 1)
        stream += mpdu
        stream += bytes(-len(mpdu) % 4)
    if len(stream) > psdu_length:
        raise ValueError(f"A-MPDU of {len(stream)} octets exceeds PSDU length {psdu_length}")

    # EOF padding
    remaining = psdu_length - len(stream)
    stream += delimiter(0, True) * (remaining // 4)
    stream += bytes(remaining % 4)
    return bytes(stream)


def pad_after(stream, sent):
    """The PSDU as the packer finishes it after a data length fault, with the octets sent so far kept.

    The rest is EOF padding delimiters while 4 or more octets remain, then 0 to 3 zero octets, so the PSDU keeps its
    length. The packer sends whole lane beats, so sent is a multiple of 4.
    """
    if sent % 4 or not 0 <= sent <= len(stream):
        raise ValueError(f"{sent} octets sent of a {len(stream)}-octet PSDU")
    remaining = len(stream) - sent
    return stream[:sent] + delimiter(0, True) * (remaining // 4) + bytes(remaining % 4)


def split_psdu(stream):
    """Walk a PSDU and return (MPDU lengths, EOF padding delimiters).

    Raises ValueError on a bad delimiter, an MPDU after EOF padding, or a tail
    that is not 0 to 3 zero octets.
    """
    lengths = []
    eof_delimiters = 0
    position = 0
    while len(stream) - position >= 4:
        fields = parse_delimiter(stream[position:position + 4])
        if fields is None:
            raise ValueError(f"bad delimiter at octet {position}")
        eof, mpdu_length = fields
        position += 4
        if mpdu_length == 0:
            if not eof:
                raise ValueError(f"zero-length delimiter without EOF at octet {position - 4}")
            eof_delimiters += 1
            continue
        if eof_delimiters:
            raise ValueError(f"MPDU after EOF padding at octet {position - 4}")
        position += mpdu_length + (-mpdu_length % 4)
        if position > len(stream):
            raise ValueError("MPDU runs past the PSDU")
        lengths.append(mpdu_length)
    if any(stream[position:]):
        raise ValueError("non-zero pad octets")
    return lengths, eof_delimiters


def lane_beats(stream):
    """Split a PSDU into 64-bit lane words, byte 0 in bits 7:0, zeros above the last byte."""
    beats = []
    for start in range(0, len(stream), BEAT_BYTES):
        chunk = stream[start:start + BEAT_BYTES]
        beats.append(int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little"))
    return beats
