import random

from model import engine, equalizer, fit, length, packer


def test_delimiter_octets():
    assert packer.delimiter(0, False) == bytes([0x00, 0x00, 0x14, 0x4E])
    assert packer.delimiter(0, True) == bytes([0x01, 0x00, 0x79, 0x4E])
    assert packer.delimiter(100, False) == bytes([0x40, 0x06, 0xA4, 0x4E])


def test_delimiter_length_bits():
    octets = packer.delimiter(0x3ABC, True)
    assert octets[0] == 0xC0 | 0x3 << 2 | 1 and octets[1] == 0xAB
    assert packer.parse_delimiter(octets) == (True, 0x3ABC)


def test_corrupted_delimiter_rejected():
    good = packer.delimiter(100, False)
    assert packer.parse_delimiter(good) == (False, 100)
    for position in range(24):
        bad = bytearray(good)
        bad[position // 8] ^= 1 << (position % 8)
        assert packer.parse_delimiter(bytes(bad)) is None
    assert packer.parse_delimiter(good[:3] + b"\x4F") is None


def test_stream_layout():
    mpdus = [bytes(range(5)), bytes(8)]
    stream = packer.psdu_stream(mpdus, 31)
    assert stream[:4] == packer.delimiter(5, False)
    assert stream[4:9] == bytes(range(5)) and stream[9:12] == bytes(3)
    assert stream[12:16] == packer.delimiter(8, False)
    assert stream[24:28] == packer.delimiter(0, True)
    assert stream[28:] == bytes(3)
    assert packer.split_psdu(stream) == ([5, 8], 1)


def test_single_mpdu_eof():
    assert packer.psdu_stream([bytes(3)], 8, single_eof=True)[:4] == packer.delimiter(3, True)
    assert packer.psdu_stream([bytes(3)], 8, single_eof=False)[:4] == packer.delimiter(3, False)


def test_lane_beats():
    stream = bytes(range(1, 20))
    beats = packer.lane_beats(stream)
    assert len(beats) == 3
    assert beats[0] == 0x0807060504030201
    assert beats[2] == 0x131211
    assert packer.lane_beats(bytes(range(16)))[1] == 0x0F0E0D0C0B0A0908


def test_streams_match_reports():
    generator = random.Random(3)
    for _ in range(150):
        model = engine.Engine(fit_depth=16, single_eof=generator.random() < 0.5)
        users = []
        for slot, lane in zip(range(generator.randint(1, 4)), generator.sample(range(8), 4)):
            users.append(engine.User(slot, lane, generator.randrange(6), generator.randrange(14),
                                     generator.randint(1, 2), generator.randrange(3)))
            for _ in range(generator.randint(0, 20)):
                model.store.write(slot, generator.randint(1, 1600))
        reports, streams = model.run(engine.Request(generator.randint(2, 120), tuple(users)))
        for report, stream in zip(reports, streams):
            assert len(stream) == report.psdu_length
            lengths, eof_delimiters = packer.split_psdu(stream)
            assert len(lengths) == report.count
            assert eof_delimiters == report.eof_pad // 4
            beats = packer.lane_beats(stream)
            assert len(beats) == -(-report.psdu_length // 8)
            assert b"".join(beat.to_bytes(8, "little") for beat in beats)[:len(stream)] == stream


def test_worked_example_stream():
    record = fit.pick([100] * 20, length.data_bits_per_symbol(0, 0, 1), 170, 0, 0, 16)
    _, [result] = equalizer.equalize([record], 170)
    stream = packer.psdu_stream([bytes(100)] * 2, result.psdu_length)
    assert len(stream) == 252
    assert packer.split_psdu(stream) == ([100, 100], 11)
    assert stream[-4:] == packer.delimiter(0, True)
