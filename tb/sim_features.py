#!/usr/bin/env python3
"""Verilog defines for the parts of the image and the models that tb_top reaches into."""

import pathlib
import re
import sys


def read(path):
    file = pathlib.Path(path)
    return file.read_text() if file.is_file() else ""


def instance(source, module):
    """Name of the first instance of `module`, parameters allowed."""
    match = re.search(rf"\b{module}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(", source)
    return match.group(1) if match else None


def image_defines():
    top = read("rtl/top/cvl_top.v")
    clocks = read("rtl/top/clock_reset.v")
    defines = []
    spi_clock = instance(top, "USRMCLK")
    if spi_clock:
        defines.append(f"TB_FLASH_CLOCK=dut.{spi_clock}.master_clock")
    agent = instance(top, "flash_agent")
    if agent:
        defines.append(f"TB_FLASH_AGENT=dut.{agent}")
    if re.search(r"\bwire\b[^;]*\bhold_write\b", top):
        defines.append("TB_HOLD_BUS")
    if re.search(r"\bwire\b[^;]*\breadback_start\b", top):
        defines.append("TB_READBACK")
    if re.search(r"\bwire\b[^;]*\breg_done\b", top):
        defines.append("TB_REGISTER_BUS")
    if re.search(r"\breg\s+cold\b", clocks) and instance(top, "clock_reset") == "clocks":
        defines.append("TB_COLD_START=dut.clocks.cold")
    if re.search(r"\breg\s+core_has_run\b", clocks) and instance(top, "clock_reset") == "clocks":
        defines.append("TB_CORE_HAS_RUN=dut.clocks.core_has_run")
    if re.search(r"\breg\s+\[5:0\]\s+start_count_value\b", clocks) and instance(top, "clock_reset") == "clocks":
        defines.append("TB_START_COUNT=dut.clocks.start_count_value")
    if re.search(r"\bwire\s+update_running\b", top):
        defines.append("TB_UPDATE_RUNNING=dut.update_running")
    if pathlib.Path("tb/models/spi_flash_model.v").is_file():
        defines.append("TB_SPI_FLASH")
    return defines


def model_defines():
    defines = []
    if pathlib.Path("tb/models/phy_management_model.v").is_file():
        defines.append("TB_PHY_MANAGEMENT")
    phy = read("tb/models/rgmii_phy_model.v")
    if "drop_replies" in phy and "quiet_replies" in phy:
        defines.append("TB_PHY_REPLY_CONTROL")
    if "restart_frame" in read("tb/models/front_end_link_model.v"):
        defines.append("TB_FRONT_END_RESTART")
    return defines


def main():
    # --models leaves out what the image has, for a stand-in top level
    defines = model_defines() if sys.argv[1:] == ["--models"] else image_defines() + model_defines()
    print(" ".join(f"-D{define}" for define in defines))


if __name__ == "__main__":
    main()
