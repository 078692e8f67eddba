import struct

from model import case as cases
from model import host
from model.device import Device
from model.flash import Flash


def ones_complement_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = 0
    for k in range(0, len(data), 2):
        total += (data[k] << 8) | data[k + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


def test_echo_reply():
    data = bytes(range(33))
    request = host.icmp_message(8, 0, 0x1234, 7, data)
    assert ones_complement_sum(request) == 0xFFFF
    reply = host.icmp_echo_reply(request)
    assert reply[0:2] == b"\x00\x00" and reply[4:8] == bytes.fromhex("12340007") and reply[8:] == data
    assert ones_complement_sum(reply) == 0xFFFF
    # only the type changed, so the checksum moves by 0x0800
    assert struct.unpack(">H", reply[2:4])[0] == (struct.unpack(">H", request[2:4])[0] + 0x0800) % 0xFFFF
    bad = host.icmp_message(8, 0, 0x1234, 7, data, checksum_error=True)
    assert ones_complement_sum(bad) != 0xFFFF and not host.icmp_checksum_good(bad)


def test_echo_request_frame():
    message = host.icmp_message(8, 0, 1, 2, b"abcd")
    frame = host.ipv4_frame(1, message, 0x105)
    assert frame[12:14] == b"\x08\x00" and frame[14 + 9] == 1 and frame[34:] == message
    assert ones_complement_sum(frame[14:34]) == 0xFFFF
    assert struct.unpack(">H", frame[16:18])[0] == 20 + len(message)


def test_phy_management_words():
    assert host.phy_management_word(True, 1, 2) == 0x80220000
    assert host.phy_management_word(False, 1, 0, 0x1140) == 0x00201140
    assert host.phy_management_word(True, 31, 31) == 0x83FF0000


def test_phy_model_reads_and_writes():
    device = Device(Flash(), cases.trims_of_words)
    device.power_up(0)
    for register, value in ((0, 0x1140), (1, 0x796D), (2, 0x0022), (3, 0x1622)):
        assert device.write(host.PHY_MANAGEMENT, [host.phy_management_word(True, 1, register)])[0] == 0
        assert device.read(host.PHY_MANAGEMENT, 1) == (0, [value])
    device.write(host.PHY_MANAGEMENT, [host.phy_management_word(False, 1, 0, 0x8140)])
    device.write(host.PHY_MANAGEMENT, [host.phy_management_word(True, 1, 0)])
    assert device.read(host.PHY_MANAGEMENT, 1) == (0, [0x0140])
    device.write(host.PHY_MANAGEMENT, [host.phy_management_word(True, 4, 1)])
    assert device.read(host.PHY_MANAGEMENT, 1) == (0, [0xFFFF])
    assert device.read(host.PHY_STATUS, 1) == (0, [2])
    device.phy_interrupt = True
    assert device.read(host.PHY_STATUS, 1) == (0, [3])


def test_register_rules():
    device = Device(Flash(), cases.trims_of_words)
    device.power_up(0)
    assert device.write(host.PHY_MANAGEMENT - 1, [1, 2]) == (host.STATUS_COUNT, None)
    assert device.registers[host.REPORT_PORT] == 5001
    assert device.write(0x0008, [1]) == (host.STATUS_ADDRESS, None)
    assert device.read(0x0007, 1) == (0, [0])
    assert device.write(0x0007, [1]) == (0, None) and device.read(0x0007, 1) == (0, [1])
    assert device.read(0x0030, 3)[0] == host.STATUS_ADDRESS       # 0x0031 is write-only
    assert device.read(0x0010, 10) == (0, [100000, 16, 0, 4, 24000, 0, 120000000, 120000, 0, 0])
    assert device.read(host.HOLD, 1) == (0, [0])
    assert device.read(host.FLASH_STATUS, 1) == (0, [0])
