import os
import subprocess
import sys

import pytest

from model import stimulus
from model.tests.observer import observe

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
NAMES = sorted(name[:-5] for name in os.listdir(CASES) if name.endswith(".json"))
# A start that waits for the banks comes late, which the nominal timing does not show.
STRETCH = {"first_access_sram": 12_000}


@pytest.fixture(scope="session")
def folders(tmp_path_factory):
    base = tmp_path_factory.mktemp("cases")
    return {name: str(base / name) for name in NAMES}


def folder_of(folders, name):
    folder = folders[name]
    if not os.path.isdir(folder):
        stimulus.write_case(os.path.join(CASES, f"{name}.json"), folder)
    return folder


def check(folder):
    result = subprocess.run([sys.executable, "-m", "model.check", folder], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout.strip().splitlines()


@pytest.mark.parametrize("name", NAMES)
def test_case_passes_a_testbench_in_step(folders, name):
    folder = folder_of(folders, name)
    with open(os.path.join(folder, "script.txt")) as stream:
        assert stream.read().split("\n")[-2] == "end"
    assert os.path.isfile(os.path.join(folder, "flash.mem"))
    observe(folder, stretch=STRETCH.get(name, 0))
    code, lines = check(folder)
    assert code == 0, [line for line in lines if "FAIL" in line or "error" in line]


def failing(folders, name, edit, expect, **options):
    folder = folder_of(folders, name)
    observe(folder, edit=edit, **options)
    code, lines = check(folder)
    assert code == 1 and any(expect in line for line in lines), lines[-12:]


def test_late_start_after_an_sram_reset_fails(folders):
    failing(folders, "domain_reset_sram", None, "start of ping 2 on time", stretch=300)


def test_start_before_the_banks_are_ready_fails(folders):
    failing(folders, "first_access_sram", lambda kind, line: "access 1 10 5" if kind == "access"
            else line, "cycles after the banks are ready", stretch=12_000)


def test_start_later_than_the_registered_path_fails(folders):
    failing(folders, "first_access_sram", lambda kind, line: "access 1 10 14" if kind == "access"
            else line, "cycles after the banks are ready", stretch=12_000)


def test_missing_boot_line_fails(folders):
    failing(folders, "two_ping_basic", lambda kind, line: None if kind == "boot" else line, "boots")


def test_wrong_reboot_fails(folders):
    def edit(kind, line):
        return None if kind in ("boot", "programn") and line.split()[1] != "0" else line
    failing(folders, "flash_update_trial", edit, "boots")


def test_changed_flash_fails(folders):
    def edit(kind, line):
        if kind == "flash" and line.split()[1] == "000000":
            return line[:-2] + "00"
        return line
    failing(folders, "flash_golden_protected", edit, "flash dump 000000, 256 bytes (1 bytes differ")


def test_copy_cut_after_its_last_page_is_compared(folders):
    def edit(kind, line):
        if kind == "flash" and line.split()[1] == "fd0000":
            return line[:21] + "ff" + line[23:]
        return line
    failing(folders, "flash_interrupted_config", edit, "flash dump fd0000, 600 bytes (1 bytes differ")


def test_sector_cut_by_a_power_loss_is_not_compared_but_the_rest_is(folders):
    name = "flash_update_replace"
    folder = folder_of(folders, name)
    dumps = []

    def edit_cut(kind, line):
        if kind == "flash":
            dumps.append(line)
            if len(dumps) == 2:         # the second update sector right after the cut
                return line[:13] + "00" * 256
        return line
    observe(folder, edit=edit_cut)
    assert check(folder)[0] == 0

    def edit_programmed(kind, line):
        if kind == "flash" and line.split()[1] == "400000":
            return line[:13] + ("00" if line[13:15] != "00" else "01") + line[15:]
        return line
    failing(folders, name, edit_programmed, "flash dump 400000, 512 bytes (1 bytes differ")


def test_cut_save_counts_only_the_page_it_programmed(folders):
    # The first save is cut in its first page, so the second save's last page
    # is the flash's fourth program, not its sixth.
    with open(os.path.join(folder_of(folders, "flash_interrupted_config"), "script.txt")) as stream:
        waits = [line for line in stream.read().split("\n") if line.startswith("wait_flash")]
    assert waits == ["wait_flash_programs 1", "wait_flash_programs 4"]


def test_ping_count_not_restarted_after_a_core_reset_fails(folders):
    reports = []

    def edit(kind, line):
        if kind != "report":
            return line
        reports.append(line)
        if len(reports) == 4:      # ping 0 of the second run
            payload = bytearray(bytes.fromhex(line.split()[1]))
            payload[7] = 4
            return "report " + payload.hex()
        return line
    failing(folders, "core_reset_mid_traffic", edit, "bytes 4-7 ping count")


def test_hold_status_fails(folders):
    failing(folders, "hold_and_start_same_cycle",
            lambda kind, line: "hold 0 4" if line == "hold 0 0" else line, "forced holds")


def test_register_read_before_the_load_fails(folders):
    def edit(kind, line):
        if kind == "register":
            return "register 0013 00000004 0"
        if kind == "access":
            return "access 4 0 20"
        return line
    folder = folder_of(folders, "first_access_core")
    observe(folder, edit=edit)
    code, lines = check(folder)
    assert code == 1
    assert any("forced register reads" in line and "FAIL" in line for line in lines)
    assert any("waiting for the load: FAIL" in line for line in lines)


def test_wrong_readback_word_fails(folders):
    def edit(kind, line):
        if kind == "reply" and len(line) > 2000:
            return line[:-1] + ("0" if line[-1] != "0" else "1")
        return line
    failing(folders, "readback_bank_being_written", edit, "samples of ping 0 while ping 2 writes bank A, word 0): FAIL")


def test_icmp_reply_and_poll_fail(folders):
    failing(folders, "icmp_echo", lambda kind, line: line[:-2] + "00" if kind == "icmp" else line,
            "icmp reply 0")

    def busy(kind, line):
        return line[:-1] + "1" if kind == "poll" else line
    failing(folders, "flash_golden_protected", busy, "poll 0 (wait for the erase)")


def test_unexpected_line_fails(folders):
    failing(folders, "two_ping_basic", lambda kind, line: line + " 1" if kind == "boot" else line,
            "cannot parse")


def status_edit(address, old, new):
    """Turns status `old` into `new` in the replies to commands on one register."""
    def edit(kind, line):
        payload = line.split()[1]
        if kind == "reply" and payload[24:28] == f"{address:04x}" and payload[32:34] == f"{old:02x}":
            return f"reply {payload[:32]}{new:02x}{payload[34:]}"
        return line
    return edit


def test_hold_retry_that_takes_the_new_ping_fails(folders):
    failing(folders, "hold_retry_after_core_reset", status_edit(0x0005, 8, 0),
            "retry of the hold after the core reset): FAIL")


def test_missing_lost_reply_fails(folders):
    failing(folders, "hold_retry_after_core_reset",
            lambda kind, line: None if kind == "dropped" else line,
            "lost reply (hold of ping 1 whose reply is lost)")


def test_retried_reboot_that_runs_again_fails(folders):
    failing(folders, "reboot_retry_reaches_update", status_edit(0x0031, 8, 0),
            "reboot into the update image whose reply is lost): FAIL")


def test_readback_of_an_earlier_start_fails(folders):
    failing(folders, "hold_across_core_reset", status_edit(0x0002, 8, 4),
            "readback of the released ping with its own start count): FAIL")
