import json

import pytest

from model import case as cases
from model import flash, host
from model.device import Device
from model.flash import Flash
from model.ping import unity_trims


def device_with_pings(count, image=0):
    device = Device(Flash(), cases.trims_of_words)
    device.power_up(0, image)
    device.registers[0x0011] = 1
    for k in range(count):
        device.start_ping(k * 1000, complete=True)
        device.end_ping(len(device.pings) - 1)
    return device


def test_start_count_counts_core_resets_and_restarts_at_configuration():
    device = device_with_pings(0)
    assert device.start_count == 0
    device.core_reset(100)
    device.core_reset(200)
    assert device.start_count == 2
    for k in range(63):
        device.core_reset(300 + k)
    assert device.start_count == 1                     # modulo 64
    device.reboot(1000)
    assert device.image == 1 and device.start_count == 64
    device.core_reset(5000)
    assert device.start_count == 65
    device.power_up(9000)
    assert device.start_count == 0


def test_hold_register_layout():
    device = device_with_pings(2)
    assert device.read(host.HOLD, 1) == (0, [0])
    device.core_reset(3000)
    for k in range(2):
        device.start_ping(4000 + 1000 * k, complete=True)
        device.end_ping(len(device.pings) - 1)
    assert device.read(host.HOLD, 1) == (0, [0x01000000])
    assert device.write(host.HOLD, [0x01000001]) == (0, None)
    assert device.read(host.HOLD, 1) == (0, [0x81000001])


def test_hold_with_another_start_count_is_refused():
    device = device_with_pings(2)
    assert device.hold(host.ping_name(1, 1)) == host.STATUS_EARLIER_START
    assert device.held is None
    assert device.hold(host.ping_name(64, 1)) == host.STATUS_EARLIER_START
    # bit 31 is not part of the name
    assert device.hold((1 << 31) | host.ping_name(0, 1)) == host.STATUS_OK
    # the start count comes before the other refusals
    assert device.hold(host.ping_name(1, 0)) == host.STATUS_EARLIER_START
    assert device.hold(host.ping_name(0, 0)) == host.STATUS_NOT_AVAILABLE


def test_hold_compares_the_low_24_bits_of_the_ping_count():
    device = device_with_pings(2)
    device.pings[1].count = 0x01000001
    device.run.pings = [0, 1]
    assert device.hold(host.ping_name(0, 0x000001)) == host.STATUS_OK
    assert device.held is device.pings[1]
    assert device.hold_word() == 0x80000001


def test_retried_hold_after_a_core_reset_takes_no_new_ping():
    device = device_with_pings(3)
    word = host.ping_name(device.start_count, 1)
    assert device.hold(word) == host.STATUS_OK
    device.core_reset(4000)
    for k in range(3):
        device.start_ping(5000 + 1000 * k, complete=True)
        device.end_ping(len(device.pings) - 1)
    assert device.hold(word) == host.STATUS_EARLIER_START and device.held is None
    assert device.hold(host.ping_name(1, 1)) == host.STATUS_OK


@pytest.mark.parametrize("region, count, start, ping, status", [
    (2, 8, 0, 1, 0), (2, 8, 1, 1, 8), (2, 8, 64, 1, 8), (2, 8, 0, 0, 4), (3, 1, 1, 1, 8),
    (0, 257, 1, 1, 8), (3, 1, 0, 1, 2), (0, 257, 0, 1, 2), (2, 9, 0, 1, 2), (2, 9, 1, 1, 8)])
def test_readback_names_the_start_count(region, count, start, ping, status):
    device = device_with_pings(2)
    assert device.hold(host.ping_name(0, 1)) == 0
    assert device.readback(region, count, host.ping_name(start, ping) | (1 << 31), 0)[0] == status


def test_readback_after_a_core_reset_names_an_earlier_start():
    device = device_with_pings(2)
    word = host.ping_name(0, 1)
    device.hold(word)
    device.core_reset(3000)
    assert device.readback(2, 8, word, 0)[0] == host.STATUS_EARLIER_START
    assert device.readback(2, 8, host.ping_name(1, 1), 0)[0] == host.STATUS_NOT_AVAILABLE


def test_readback_payload_carries_the_name():
    payload = host.readback(1, 2, 0, host.ping_name(0x41, 0x123456), 7, 8)
    assert payload[16:24] == bytes.fromhex("41123456" "00000007")


# Planner: lost replies, retries and reboots

def planned(tmp_path, source):
    path = tmp_path / "case.json"
    base = {"seed": 5, "pings": 0, "settings": {"period_us": 1200, "record_cells": 1,
                                                 "window_start": 0, "window_length": 1,
                                                 "sound_speed": 24000, "mounting": 0},
            "pps": {"period_us": 250, "tolerance_cycles": 600}}
    base.update(source)
    path.write_text(json.dumps(base))
    return cases.plan(cases.load(str(path)), unity_trims())


def status(command):
    return command.reply[16]


def retry_case(with_reset):
    actions = [{"kind": "hold", "ping": 1, "host": "other", "reply": "lost", "purpose": "hold"}]
    if with_reset:
        return {"pings": 3, "actions": [dict(actions[0], at={"trigger": 2, "offset_us": 40})],
                "end": {"kind": "core_reset", "offset_us": 300},
                "phases": [{"pings": 3, "actions": [
                    {"at": {"trigger": 2, "offset_us": 40}, "kind": "retry", "purpose": "retry"}]}]}
    actions[0]["at"] = {"trigger": 2, "offset_us": 40}
    return {"pings": 3, "actions": actions + [{"kind": "retry", "purpose": "retry"}]}


def test_retry_after_a_core_reset_runs_again(tmp_path):
    plan = planned(tmp_path, retry_case(True))
    lost = [c for c in plan.commands if c.kind == "dropped"]
    retry = [c for c in plan.commands if c.purpose == "retry"]
    assert len(lost) == 1 and len(retry) == 1
    assert status(lost[0]) == 0 and status(retry[0]) == host.STATUS_EARLIER_START
    assert retry[0].frame == lost[0].frame
    assert lost[0].payload[4:8] != plan.commands[0].payload[4:8]      # the other host's session
    lines = plan.lines
    number = plan.commands.index(lost[0])
    assert lines[lines.index(f"send_nowait {number}") - 1] == "drop_replies 1"


def test_retry_without_a_reset_draws_the_stored_reply(tmp_path):
    plan = planned(tmp_path, retry_case(False))
    lost = [c for c in plan.commands if c.kind == "dropped"][0]
    retry = [c for c in plan.commands if c.purpose == "retry"][0]
    assert retry.reply == lost.reply and status(retry) == 0


def test_actions_name_the_present_start_count_unless_given(tmp_path):
    plan = planned(tmp_path, {
        "pings": 2, "end": {"kind": "core_reset", "offset_us": 300},
        "phases": [{"pings": 3, "actions": [
            {"at": {"trigger": 2, "offset_us": 40}, "kind": "hold", "ping": 1, "purpose": "hold"},
            {"kind": "readback", "ping": 1, "region": 2, "count": 8, "purpose": "present"},
            {"kind": "readback", "ping": 1, "start_count": 0, "region": 2, "count": 8,
             "purpose": "earlier"}]}]})
    named = {c.purpose: c for c in plan.commands}
    assert named["hold"].payload[16:20] == bytes.fromhex("01000001") and status(named["hold"]) == 0
    assert named["present"].payload[16:20] == bytes.fromhex("01000001")
    assert named["earlier"].payload[16:20] == bytes.fromhex("00000001")
    assert status(named["earlier"]) == host.STATUS_EARLIER_START


def test_retry_needs_a_lost_reply(tmp_path):
    with pytest.raises(ValueError, match="lost"):
        planned(tmp_path, {"actions": [{"kind": "retry"}]})


@pytest.mark.parametrize("value, first, retried, boots", [
    (8, 0, 8, [(0, 0), (1, 1)]),
    (9, 0, 8, [(0, 0), (1, 1), (0, 1)])])
def test_retried_reboot_is_refused_in_the_image_that_came_up(tmp_path, value, first, retried, boots):
    actions = [{"kind": "flash", "command": 5}, {"kind": "flash_wait"}]
    if value == 9:
        actions += [{"kind": "flash", "command": 8}, {"kind": "await_boot"}]
    actions.append({"kind": "flash", "command": value, "retried": True, "purpose": "reboot"})
    plan = planned(tmp_path, {"actions": actions})
    command = [c for c in plan.commands if c.purpose == "reboot"][0]
    assert command.dropped[16] == first and status(command) == retried
    assert [(boot.image, boot.cause) for boot in plan.boots] == boots


def test_flash_status_word_carries_the_image():
    device = device_with_pings(0, image=1)
    assert device.read(host.FLASH_STATUS, 1) == (0, [0x02])
    assert device.flash_command(flash.REBOOT_UPDATE) == (host.STATUS_EARLIER_START, None)
