import numpy as np
import pytest

from model import case as cases
from model import host
from model.device import Device
from model.echoes import EchoSettings, Seabed
from model.flash import Flash
from model.ping import Ping, Settings


def sram_word(q_i, q_q, cell, element, pair):
    """The SRAM word of the sample store: I and Q of the even sample in bits
    15:0, of the odd sample in bits 31:16."""
    values = [q_i[cell, 2 * pair, element], q_q[cell, 2 * pair, element],
              q_i[cell, 2 * pair + 1, element], q_q[cell, 2 * pair + 1, element]]
    return sum((int(v) & 0xFF) << (8 * k) for k, v in enumerate(values))


def wire_word(word):
    """Bytes 7:0, 15:8, 23:16 and 31:24 of an SRAM word, in that order on the wire."""
    return int.from_bytes(word.to_bytes(4, "little"), "big")


@pytest.fixture(scope="module")
def ping():
    seabed = Seabed(2 * 64, np.random.default_rng(9), EchoSettings())
    settings = Settings(record_cells=2, window_start=1, window_length=1, sound_speed=23456,
                        mounting=0xF000, trims=seabed.trims())
    return Ping(*seabed.ping((0, 0, 0)), settings, 0x1234)


def resolution(ping):
    return cases.Resolution([ping], [17], [132_000])


def test_sample_words(ping):
    quantized = ping.quantized()
    words = cases.readback_words(resolution(ping), 0, 0, 4000, 256)
    for n, k in enumerate(range(4000, 4256)):
        want = wire_word(sram_word(quantized.q_i, quantized.q_q, k >> 12, (k >> 5) & 127, k & 31))
        assert words[n] == want, k
    # the first byte on the wire is I of the even sample of element 0, cell 0
    first = cases.readback_words(resolution(ping), 0, 0, 0, 1)[0]
    assert first >> 24 == int(quantized.q_i[0, 0, 0]) & 0xFF
    assert wire_word(sram_word(quantized.q_i, quantized.q_q, 0, 0, 0)) != \
        sram_word(quantized.q_i, quantized.q_q, 0, 0, 0)


def test_exponent_and_context_words(ping):
    quantized = ping.quantized()
    words = cases.readback_words(resolution(ping), 0, 1, 30, 4)
    for n, k in enumerate(range(30, 34)):
        cell, group = k >> 5, k & 31
        assert words[n].to_bytes(4, "big") == bytes(int(quantized.exponent[cell, 4 * group + e])
                                                    for e in range(4))
    assert cases.readback_words(resolution(ping), 0, 2, 0, 8) == [
        17, 0x1234, 2, 1, 1, 23456, 0xF000, 132_000]
    assert cases.readback_words(resolution(ping), 0, 2, 6, 2) == [0xF000, 132_000]


def test_reply_format():
    payload = host.readback(0xAABBCCDD, 5, 0, 3, 256, 2)
    assert len(payload) == 24 and payload[3] == 3 and payload[12:16] == bytes.fromhex("00000002")
    assert payload[16:24] == bytes.fromhex("0000000300000100")
    assert host.readback_reply(payload, [1, 2], 0)[16:] == bytes.fromhex("000000000000000100000002")
    assert host.readback_reply(payload, [1, 2], 4)[16:] == bytes.fromhex("04000000")
    assert host.readback_reply(payload, [1, 2], 7)[16:20] == bytes.fromhex("07000000")


def device_with_pings(count, held=None):
    device = Device(Flash(), cases.trims_of_words)
    device.power_up(0)
    device.registers[0x0011] = 1
    for k in range(count):
        device.start_ping(k * 1000, complete=True)
        device.end_ping(k)
        if k == held:
            assert device.hold(k) == 0
    return device


def test_slots_and_hold_rules():
    device = device_with_pings(3)
    assert [(e.bank, e.slot) for e in device.pings] == [(0, 0), (1, 0), (0, 0)]
    assert device.hold(0) == host.STATUS_NOT_AVAILABLE        # slot taken by ping 2
    assert device.hold(3) == host.STATUS_NOT_AVAILABLE        # no such ping
    assert device.hold(1) == host.STATUS_OK
    assert device.hold(2) == host.STATUS_NOT_AVAILABLE        # another is held
    assert device.hold_word() == 0x80000001
    entry = device.start_ping(3000, complete=True)
    assert (entry.bank, entry.slot) == (1, 1)                 # the held slot is never written
    assert device.hold(3) == host.STATUS_NOT_AVAILABLE        # being recorded
    assert device.release() == host.STATUS_OK
    assert device.release() == host.STATUS_NOT_AVAILABLE
    device.end_ping(3)
    assert (device.start_ping(4000, True).bank, device.pings[-1].slot) == (0, 0)


def test_hold_in_the_cycle_of_a_start_wins():
    device = device_with_pings(2)
    assert device.hold(0) == host.STATUS_OK                   # just before ping 2 starts
    entry = device.start_ping(2000, complete=True)
    assert entry.slot == 1
    assert device.readback(0, 256, 0, 0)[0] == host.STATUS_OK


def test_incomplete_ping_cannot_be_held():
    device = device_with_pings(1)
    device.start_ping(1000, complete=False)
    device.end_ping(1)
    assert device.hold(1) == host.STATUS_NOT_AVAILABLE


@pytest.mark.parametrize("region, count, offset, status", [
    (0, 256, 3840, 0), (0, 256, 3841, 2), (1, 32, 0, 0), (1, 1, 32, 2), (2, 8, 0, 0),
    (2, 2, 7, 2), (3, 1, 0, 2), (0, 0, 0, 2), (0, 257, 0, 2)])
def test_readback_statuses(region, count, offset, status):
    device = device_with_pings(2, held=0)
    assert device.readback(region, count, 0, offset)[0] == status
    assert device.readback(0, 1, 1, 0)[0] == host.STATUS_NOT_AVAILABLE


def test_core_reset_releases_and_empties():
    device = device_with_pings(2, held=1)
    device.core_reset(5000)
    assert device.held is None and device.slots == {} and len(device.runs) == 2
    assert device.readback(2, 8, 1, 0)[0] == host.STATUS_EARLIER_START
    assert device.readback(3, 0, 1, 0)[0] == host.STATUS_EARLIER_START
    assert device.readback(2, 8, host.ping_name(1, 1), 0)[0] == host.STATUS_NOT_AVAILABLE
    entry = device.start_ping(6000, True)
    assert (entry.count, entry.bank, entry.slot) == (0, 0, 0)


def test_sram_reset_between_pings_empties_the_last_slot():
    device = device_with_pings(3, held=0)
    device.sram_reset(3500)
    assert device.pings[2].slot_lost and not device.pings[0].slot_lost
    assert device.hold_word() == 0x80000000
    assert device.release() == 0 and device.hold(2) == host.STATUS_NOT_AVAILABLE
    device.start_ping(4000, complete=True)
    with pytest.raises(ValueError):
        device.sram_reset(4100)
