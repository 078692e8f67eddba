import zlib

import pytest

from model import flash, host


def values(seed=0):
    return {a: (a * 2654435761 + seed) & 0xFFFFFFFF for a in flash.SAVED_REGISTERS}


def test_configuration_copy_layout():
    data = flash.encode_configuration(7, values())
    assert len(flash.SAVED_REGISTERS) == 146 and len(data) == 150 * 4
    assert data[:12] == bytes.fromhex("43464731" "00000007" "00000092")
    assert data[12:16] == values()[0x0010].to_bytes(4, "big")
    assert data[12 + 4 * 18:16 + 4 * 18] == values()[0x0100].to_bytes(4, "big")
    assert int.from_bytes(data[-4:], "big") == zlib.crc32(data[:-4])
    assert flash.decode_configuration(data) == (7, values())
    bad = bytearray(data)
    bad[100] ^= 1
    assert flash.decode_configuration(bytes(bad)) is None


def test_longer_copy_loads_its_first_146_values():
    extra = list(range(1, 15))
    data = flash.encode_configuration(9, values(), 160, extra)
    assert len(data) == 164 * 4 and data[8:12] == (160).to_bytes(4, "big")
    assert flash.decode_configuration(data) == (9, values())
    bad = bytearray(data)
    bad[-8] ^= 1            # in an extra value, which the CRC still covers
    assert flash.decode_configuration(bytes(bad)) is None
    image = flash.Flash()
    image.write(flash.CONFIGURATION_COPIES[1], data)
    assert flash.Agent(image).load() == values()


def test_shorter_copy_leaves_the_rest_out():
    data = flash.encode_configuration(2, values(), 18)
    assert len(data) == 22 * 4
    sequence, loaded = flash.decode_configuration(data)
    assert sequence == 2 and sorted(loaded) == flash.SAVED_REGISTERS[:18]
    assert all(loaded[a] == values()[a] for a in loaded)


@pytest.mark.parametrize("count, valid", [(0, False), (1, True), (16380, True), (16381, False)])
def test_value_count_range(count, valid):
    extra = [0x12345678] * max(0, count - 146)
    body = flash.words_bytes([flash.CONFIGURATION_MAGIC, 1, count]
                             + [values()[a] for a in flash.SAVED_REGISTERS[:count]] + extra)
    data = body + zlib.crc32(body).to_bytes(4, "big")
    image = flash.Flash()
    image.write(flash.CONFIGURATION_COPIES[0], data)
    assert (image.configuration() is not None) == valid
    assert len(data) <= flash.SECTOR or not valid


def test_boot_record_layout():
    data = flash.encode_boot_record(3, flash.TRIED)
    assert data[:12] == bytes.fromhex("424f4f54" "00000003" "00000002")
    assert int.from_bytes(data[12:], "big") == zlib.crc32(data[:12])
    assert flash.decode_boot_record(data) == (3, flash.TRIED)
    assert flash.decode_boot_record(b"\xff" * 16) is None
    body = bytes.fromhex("424f4f54" "00000003" "00000004")
    assert flash.decode_boot_record(body + zlib.crc32(body).to_bytes(4, "big")) is None


@pytest.mark.parametrize("first, second, index", [
    (5, 4, 0), (4, 5, 1), (0, 0xFFFFFFFF, 0), (0xFFFFFFFF, 0, 1), (0x80000001, 0, 1), (0x7FFFFFFF, 0, 0),
    (9, 9, 0), (0x80000000, 0, 0), (0, 0x80000000, 0)])
def test_newer_copy_counts(first, second, index):
    assert flash.counting([(first, None), (second, None)]) == index


def test_copy_writing_rule():
    image = flash.Flash()
    agent = flash.Agent(image)
    assert agent.save(values(1)) == (flash.CONFIGURATION_COPIES[0], 1)
    assert agent.save(values(2)) == (flash.CONFIGURATION_COPIES[1], 2)
    assert agent.save(values(3)) == (flash.CONFIGURATION_COPIES[0], 3)
    assert image.configuration() == values(3)
    assert agent.write_boot_record(flash.ARMED) == (flash.BOOT_RECORD_COPIES[0], 1)
    assert image.boot_state() == flash.ARMED


def test_interrupted_copy_leaves_the_older_one():
    image = flash.Flash()
    agent = flash.Agent(image)
    agent.save(values(1))
    address, _ = agent.save(values(2))
    # a power cut after the first page of the new copy
    image.data[address + 256:address + flash.SECTOR] = b"\xff" * (flash.SECTOR - 256)
    assert image.configuration() == values(1)
    assert agent.load() == values(1) and agent.configuration_loaded
    assert flash.Agent(flash.Flash()).load() == {}


def test_copy_whole_before_its_read_back_counts():
    image = flash.Flash()
    agent = flash.Agent(image)
    agent.save(values(1))
    agent.save(values(2))
    operation = agent.last_operation
    assert (operation.address, operation.length) == (flash.CONFIGURATION_COPIES[1], 600)
    assert (operation.erase, operation.first_program, operation.last_program) == (2, 4, 6)
    assert flash.Agent(image).load() == values(2)


def command(agent, value, address=0):
    return agent.command(value, address, b"\x00" * 256, values())[0]


@pytest.mark.parametrize("address, value, status", [
    (0x000000, flash.PROGRAM_PAGE, 5), (0x3F0000, flash.ERASE_SECTOR, 5),
    (0x3FFF00, flash.PROGRAM_PAGE, 5), (0x400000, flash.ERASE_SECTOR, 0),
    (0xFBFF00, flash.PROGRAM_PAGE, 0), (0xFC0000, flash.ERASE_SECTOR, 5),
    (0xFD0000, flash.PROGRAM_PAGE, 5), (0xFE0000, flash.ERASE_SECTOR, 5),
    (0xFF0000, flash.PROGRAM_PAGE, 5), (0x400010, flash.PROGRAM_PAGE, 2),
    (0x400100, flash.ERASE_SECTOR, 2), (0x400010, flash.READ_PAGE, 2), (0, 0, 2), (0, 10, 2)])
def test_protection_and_alignment(address, value, status):
    assert command(flash.Agent(flash.Flash()), value, address) == status


def test_program_clears_bits_and_wraps_in_the_page():
    image = flash.Flash()
    image.program(0x800080, bytes([0x0F] * 256))
    assert image.read(0x800080, 4) == b"\x0f" * 4 and image.read(0x80007F, 1) == b"\x0f"
    image.program(0x800000, bytes([0xF1] * 256))
    assert image.read(0x800000, 1) == b"\x01"


@pytest.mark.parametrize("update, state, statuses", [
    (False, flash.EMPTY, {5: 0, 6: 0, 7: 6, 8: 6, 9: 8, 10: 2}),
    (False, flash.TRIED, {7: 6, 8: 6, 9: 8}),
    (False, flash.ARMED, {7: 6, 8: 0, 9: 8}),
    (False, flash.CONFIRMED, {7: 6, 8: 0, 9: 8}),
    (True, flash.TRIED, {5: 6, 6: 0, 7: 0, 8: 8, 9: 0}),
    (True, flash.CONFIRMED, {5: 6, 6: 0, 7: 6, 8: 8, 9: 6, 10: 2}),
    (True, flash.ARMED, {8: 8, 9: 6}),
    (True, flash.EMPTY, {7: 6, 8: 8, 9: 0})])
def test_boot_record_commands(update, state, statuses):
    for value, status in statuses.items():
        image = flash.Flash()
        flash.Agent(image).write_boot_record(state)
        agent = flash.Agent(image, update_image=update)
        assert command(agent, value) == status, value


@pytest.mark.parametrize("update", [False, True])
@pytest.mark.parametrize("state", [flash.EMPTY, flash.ARMED, flash.TRIED, flash.CONFIRMED])
def test_update_region_only_while_the_record_is_empty(update, state):
    image = flash.Flash()
    if state != flash.EMPTY:
        flash.Agent(image).write_boot_record(state)
    agent = flash.Agent(image, update_image=update)
    want = 0 if state == flash.EMPTY else 5
    for address, value in ((0x400000, flash.ERASE_SECTOR), (0x7F0000, flash.ERASE_SECTOR),
                           (0x400000, flash.PROGRAM_PAGE), (0x7FFF00, flash.PROGRAM_PAGE)):
        assert command(agent, value, address) == want, (address, value)
    assert command(agent, flash.ERASE_SECTOR, 0x800000) == 0
    assert command(agent, flash.PROGRAM_PAGE, 0x400080) == 2


def test_empty_from_the_update_image_lets_the_golden_image_stay():
    image = flash.Flash()
    flash.Agent(image).write_boot_record(flash.CONFIRMED)
    update = flash.Agent(image, update_image=True)
    assert command(update, flash.ERASE_SECTOR, 0x400000) == 5
    assert command(update, flash.EMPTY_RECORD) == 0 and image.boot_state() == flash.EMPTY
    assert command(update, flash.ERASE_SECTOR, 0x400000) == 0
    assert not flash.Agent(image).cold_start_reboots()


def test_reboot_from_armed_writes_tried_first():
    image = flash.Flash()
    flash.Agent(image).write_boot_record(flash.ARMED)
    assert flash.Agent(image).command(flash.REBOOT_UPDATE, 0, b"", {}) == (0, "reboot")
    assert image.boot_state() == flash.TRIED


@pytest.mark.parametrize("update, value", [(False, flash.REBOOT_GOLDEN), (True, flash.REBOOT_UPDATE)])
@pytest.mark.parametrize("state", [flash.EMPTY, flash.ARMED, flash.TRIED, flash.CONFIRMED])
def test_reboot_into_the_running_image_is_refused(update, value, state):
    image = flash.Flash()
    flash.Agent(image).write_boot_record(state)
    before = bytes(image.data[flash.BOOT_RECORD_COPIES[0]:flash.BOOT_RECORD_COPIES[1] + 16])
    agent = flash.Agent(image, update_image=update)
    assert agent.command(value, 0, b"", {}) == (flash.STATUS_EARLIER_START, None)
    assert bytes(image.data[flash.BOOT_RECORD_COPIES[0]:flash.BOOT_RECORD_COPIES[1] + 16]) == before


def test_reboot_into_the_golden_image_leaves_the_record():
    image = flash.Flash()
    flash.Agent(image).write_boot_record(flash.TRIED)
    erases = len(image.erased)
    assert flash.Agent(image, update_image=True).command(flash.REBOOT_GOLDEN, 0, b"", {}) == \
        (0, "reboot")
    assert image.boot_state() == flash.TRIED and len(image.erased) == erases
    assert not flash.Agent(image).cold_start_reboots()


@pytest.mark.parametrize("state, reboots, after", [
    (flash.EMPTY, False, flash.EMPTY), (flash.ARMED, True, flash.TRIED),
    (flash.TRIED, False, flash.TRIED), (flash.CONFIRMED, True, flash.CONFIRMED)])
def test_boot_rule_at_a_cold_start(state, reboots, after):
    image = flash.Flash()
    if state != flash.EMPTY:
        flash.Agent(image).write_boot_record(state)
    assert flash.Agent(image).cold_start_reboots() == reboots
    assert image.boot_state() == after
    assert not flash.Agent(image, update_image=True).cold_start_reboots()


def test_image_file_round_trip(tmp_path):
    image = flash.Flash()
    image.write(0x000010, bytes(range(1, 40)))
    image.write(0xFC0000, flash.encode_configuration(1, values()))
    path = tmp_path / "flash.mem"
    path.write_text("\n".join(image.mem_lines()) + "\n")
    copy = flash.Flash()
    address = None
    for line in path.read_text().split():
        if line.startswith("@"):
            address = int(line[1:], 16)
        else:
            copy.data[address] = int(line, 16)
            address += 1
    assert copy.data == image.data
    assert flash.Flash().mem_lines() == ["// erased"]
