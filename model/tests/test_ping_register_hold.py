import json

import numpy as np
import pytest

from model import case as cases
from model import host
from model.device import Device
from model.flash import Flash
from model.ping import unity_trims

PING_REGISTERS = {0x0010: 1500, 0x0011: 2, 0x0012: 1, 0x0013: 2, 0x0014: 23000, 0x0015: 4096,
                  0x0018: 1, 0x0019: 3}


def running_device():
    device = Device(Flash(), cases.trims_of_words)
    device.power_up(0)
    device.registers[0x0011] = 1
    device.start_ping(0, complete=True)
    device.end_ping(0)
    return device


def settings_tuple(settings):
    return (settings.period_us, settings.record_cells, settings.window_start,
            settings.window_length, settings.sound_speed, settings.mounting,
            settings.window_mode, settings.bottom_threshold, settings.trims.tobytes())


def start(device, time):
    entry = device.start_ping(time, complete=True)
    device.end_ping(entry.index)
    return entry.settings


def test_hold_keeps_every_ping_register_and_trim():
    device = running_device()
    before = settings_tuple(device.pings[0].settings)
    assert device.write(host.PING_REGISTER_HOLD, [1]) == (0, None)
    for address, value in PING_REGISTERS.items():
        assert device.write(address, [value]) == (0, None)
    assert device.write(host.TRIM, [0x20001000] * 64)[0] == 0
    assert settings_tuple(start(device, 1000)) == before
    assert device.write(host.TRIM + 64, [0x10002000] * 64)[0] == 0
    assert settings_tuple(start(device, 2000)) == before
    assert device.write(host.PING_REGISTER_HOLD, [0]) == (0, None)
    after = start(device, 3000)
    assert settings_tuple(after)[:8] == (1500, 2, 1, 2, 23000, 4096, 1, 3)
    assert list(after.trims[0]) == [0x2000, 0x1000] and list(after.trims[127]) == [0x1000, 0x2000]


def test_without_the_hold_a_start_takes_what_has_been_written():
    device = running_device()
    device.write(host.TRIM, [0x20001000] * 64)
    mixed = start(device, 1000)
    assert list(mixed.trims[63]) == [0x2000, 0x1000] and list(mixed.trims[64]) == [0x4000, 0]


def test_hold_is_cleared_by_a_core_reset_and_a_first_start_takes_reset_values():
    device = running_device()
    device.write(host.PING_REGISTER_HOLD, [1])
    device.core_reset(1000)
    assert device.read(host.PING_REGISTER_HOLD, 1) == (0, [0])
    device.write(host.RECORD_LENGTH, [2])
    device.write(host.TRIM, [0x20001000] * 64)
    device.write(host.PING_REGISTER_HOLD, [1])
    first = start(device, 2000)
    assert first.record_cells == host.RESET_VALUES[host.RECORD_LENGTH]
    assert list(first.trims[0]) == [0x4000, 0]
    device.write(host.PING_REGISTER_HOLD, [0])
    second = start(device, 3000)
    assert second.record_cells == 2 and list(second.trims[0]) == [0x2000, 0x1000]


def planned(tmp_path, actions, settings=None, pings=4):
    source = {"seed": 9, "pings": pings,
              "settings": settings or {"period_us": 1200, "record_cells": 1, "window_start": 0,
                                       "window_length": 1, "sound_speed": 24000, "mounting": 0},
              "pps": {"period_us": 250, "tolerance_cycles": 600}, "actions": actions}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(source))
    case = cases.load(str(path))
    trims = unity_trims()
    return case, cases.plan(case, trims)


def at(trigger, offset, **action):
    return dict(action, at={"trigger": trigger, "offset_us": offset})


def test_trims_action_turns_and_scales_the_case_trims(tmp_path):
    action = at(0, 400, kind="trims", first=64, count=64, gain=0.5, turn_deg=90, purpose="new")
    _, plan = planned(tmp_path, [action], pings=2)
    command = [c for c in plan.commands if c.purpose == "new"][0]
    assert int.from_bytes(command.payload[12:14], "big") == host.TRIM + 64
    words = [int.from_bytes(command.payload[16 + 4 * k:20 + 4 * k], "big") for k in range(64)]
    # element 64 turned by 64 quarter turns, element 65 by one more
    assert words[0] == 0x20000000 and words[1] == 0x00002000 and words[2] == 0xE0000000
    assert plan.settings[1].trims[64].tolist() == [0x2000, 0]


def test_trims_action_refuses_a_trim_beyond_16_bits(tmp_path):
    with pytest.raises(ValueError, match="16 bits"):
        planned(tmp_path, [at(0, 400, kind="trims", first=0, gain=2.5)], pings=2)


def test_pings_in_between_keep_their_values_in_the_plan(tmp_path):
    actions = [at(0, 300, kind="write", address=7, words=[1]),
               at(0, 400, kind="trims", first=0, gain=0.5, turn_deg=10),
               at(1, 400, kind="trims", first=64, gain=0.5, turn_deg=10),
               at(2, 400, kind="write", address=7, words=[0])]
    _, plan = planned(tmp_path, actions)
    trims = [s.trims for s in plan.settings]
    assert np.array_equal(trims[0], trims[1]) and np.array_equal(trims[0], trims[2])
    assert not np.any(np.all(trims[3] == trims[0], axis=1))


def test_record_length_moves_the_end_of_its_ping(tmp_path):
    # A hold of ping 1 at 1,100 us finds it over only when its end follows
    # the one-cell record that it took, not the two cells of the setup.
    settings = {"period_us": 1700, "record_cells": 2, "window_start": 0, "window_length": 1,
                "sound_speed": 24000, "mounting": 0}
    actions = [at(0, 500, kind="write", address=17, words=[1]),
               at(1, 1100, kind="hold", ping=1, purpose="hold")]
    _, plan = planned(tmp_path, actions, settings, pings=2)
    assert [s.record_cells for s in plan.settings] == [2, 1]
    assert [c for c in plan.commands if c.purpose == "hold"][0].reply[16] == 0
