"""Host command frames and the replies they should draw."""

import struct

LOCAL_MAC = bytes.fromhex("020000000001")
LOCAL_IP = bytes([192, 168, 1, 10])
COMMAND_PORT = 5000
HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 1, 20])
HOST_PORT = 40000

# a second host on the same segment, and a third that only polls
OTHER_HOST_MAC = bytes.fromhex("020000000011")
OTHER_HOST_IP = bytes([192, 168, 1, 21])
OTHER_HOST_PORT = 40001
POLL_HOST_MAC = bytes.fromhex("020000000012")
POLL_HOST_IP = bytes([192, 168, 1, 22])
POLL_HOST_PORT = 40002
HOSTS = {
    "main": (HOST_MAC, HOST_IP, HOST_PORT),
    "other": (OTHER_HOST_MAC, OTHER_HOST_IP, OTHER_HOST_PORT),
    "poll": (POLL_HOST_MAC, POLL_HOST_IP, POLL_HOST_PORT),
}

OPCODE_WRITE = 0x01
OPCODE_READ = 0x02
OPCODE_READBACK = 0x03

# Register addresses
IDENTITY = 0x0000
STATUS = 0x0001
CONTROL = 0x0002
DOMAIN_RESET = 0x0003
FLAG_CLEAR = 0x0004
HOLD = 0x0005
RELEASE = 0x0006
PING_REGISTER_HOLD = 0x0007
PING_PERIOD = 0x0010
RECORD_LENGTH = 0x0011
WINDOW_START = 0x0012
WINDOW_LENGTH = 0x0013
SOUND_SPEED = 0x0014
MOUNTING = 0x0015
PPS_PERIOD = 0x0016
PPS_TOLERANCE = 0x0017
WINDOW_MODE = 0x0018
BOTTOM_THRESHOLD = 0x0019
LOCAL_MAC_HIGH = 0x0020
REPORT_PORT = 0x0027
PHY_MANAGEMENT = 0x0028
PHY_STATUS = 0x0029
FLASH_ADDRESS = 0x0030
FLASH_COMMAND = 0x0031
FLASH_STATUS = 0x0032
TRIM = 0x0100
PAGE_BUFFER = 0x0400

RESET_VALUES = {
    IDENTITY: 0x43564C31, CONTROL: 0, HOLD: 0, PING_REGISTER_HOLD: 0,
    PING_PERIOD: 100000, RECORD_LENGTH: 16, WINDOW_START: 0, WINDOW_LENGTH: 4,
    SOUND_SPEED: 24000, MOUNTING: 0, PPS_PERIOD: 120000000, PPS_TOLERANCE: 120000,
    WINDOW_MODE: 0, BOTTOM_THRESHOLD: 0,
    0x0020: 0x00000200, 0x0021: 0x00000001, 0x0022: 0xC0A8010A, 0x0023: 5000,
    0x0024: 0x0000FFFF, 0x0025: 0xFFFFFFFF, 0x0026: 0xC0A801FF, 0x0027: 5001,
    PHY_MANAGEMENT: 0, FLASH_ADDRESS: 0,
    **{TRIM + e: 0x40000000 for e in range(128)},
    **{PAGE_BUFFER + k: 0 for k in range(64)},
}
ACTION_REGISTERS = (HOLD, RELEASE, PHY_MANAGEMENT, FLASH_COMMAND)

CONTROL_RUN = 1 << 0
CONTROL_TRANSMIT = 1 << 1

# bits of the domain reset register
DOMAIN_BITS = {"link": 0, "sram": 1, "transmit": 2, "receive": 3, "core": 4}

# readback regions and statuses
REGION_SAMPLES, REGION_EXPONENTS, REGION_CONTEXT = 0, 1, 2
STATUS_OK, STATUS_ADDRESS, STATUS_COUNT = 0, 1, 2
STATUS_NOT_AVAILABLE, STATUS_PROTECTED, STATUS_NOT_HERE, STATUS_PARITY = 4, 5, 6, 7
STATUS_EARLIER_START = 8

# hold register and readback: start count in bits 30:24, ping count in 23:0
START_COUNT_SHIFT = 24
PING_COUNT_MASK = 0xFFFFFF


def ping_name(start_count, ping_count):
    return ((start_count & 0x7F) << START_COUNT_SHIFT) | (ping_count & PING_COUNT_MASK)


def command(opcode, session, sequence, address, words=(), count=None):
    count = len(words) if count is None else count
    header = struct.pack(">HBBIIHH", 0x4343, 1, opcode, session, sequence, address, count)
    return header + b"".join(struct.pack(">I", w & 0xFFFFFFFF) for w in words)


def write_reply(payload, status=0):
    """Reply to a write command: its header fields and a status word."""
    _, _, opcode, session, sequence, address, count = struct.unpack(">HBBIIHH", payload[:16])
    return struct.pack(">HBBIIHHB3x", 0x4352, 1, opcode | 0x80, session, sequence, address,
                       count, status)


def read_reply(payload, words, status=0):
    """Reply to a read command: the write reply's header, then the words."""
    return write_reply(payload, status) + b"".join(struct.pack(">I", w & 0xFFFFFFFF) for w in words)


def readback(session, sequence, region, ping, offset, count):
    """`ping` names the held ping as the hold register does (ping_name)."""
    header = struct.pack(">HBBIIHH", 0x4343, 1, OPCODE_READBACK, session, sequence, region, count)
    return header + struct.pack(">II", ping & 0xFFFFFFFF, offset & 0xFFFFFFFF)


def readback_reply(payload, words, status=0):
    """Status at byte 16 and the words from byte 20. Statuses 2 and 4 carry no words."""
    if status in (STATUS_COUNT, STATUS_NOT_AVAILABLE):
        words = []
    return read_reply(payload[:16], words, status)


def _checksum(header):
    if len(header) % 2:
        header = header + b"\x00"
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ipv4_frame(protocol, payload, identification, host="main", destination_ip=LOCAL_IP):
    """Ethernet II frame from the destination MAC to the end of the IPv4 datagram."""
    mac, address, _ = HOSTS[host]
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(payload), identification & 0xFFFF,
                               0x4000, 64, protocol, 0, address, destination_ip))
    ip[10:12] = struct.pack(">H", _checksum(bytes(ip)))
    return LOCAL_MAC + mac + b"\x08\x00" + bytes(ip) + payload


def udp_frame(payload, identification, other_host=False, host=None):
    """Ethernet II frame from the destination MAC to the end of the UDP payload."""
    host = host or ("other" if other_host else "main")
    port = HOSTS[host][2]
    udp = struct.pack(">HHHH", port, COMMAND_PORT, 8 + len(payload), 0) + payload
    return ipv4_frame(17, udp, identification, host)


def icmp_message(kind, code, identifier, sequence, data, checksum_error=False):
    body = struct.pack(">BBHHH", kind, code, 0, identifier, sequence) + data
    checksum = _checksum(body) ^ (0x0101 if checksum_error else 0)
    return body[:2] + struct.pack(">H", checksum) + body[4:]


def icmp_echo_reply(request):
    """The reply to an echo request message: type 0, same identifier, sequence and data."""
    _, _, _, identifier, sequence = struct.unpack(">BBHHH", request[:8])
    return icmp_message(0, 0, identifier, sequence, request[8:])


def icmp_checksum_good(message):
    return _checksum(message) == 0


def phy_management_word(read, phy, register, data=0):
    return (int(read) << 31) | (phy & 31) << 21 | (register & 31) << 16 | (data & 0xFFFF)


def write_host_mem(path, frames):
    with open(path, "w") as stream:
        for data in frames:
            stream.write(f"{len(data):x}\n")
            stream.write("".join(f"{byte:02x}\n" for byte in data))
        stream.write("0\n")
