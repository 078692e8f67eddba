# Full-chip floorplan for nextpnr-ecp5: the MAC array's multipliers and
# operand RAMs go where the unit's out-of-context run placed them, and the
# PLLs keep their sites.
exec(open("flow/ooc_mac_array.py").read())

# Every route placed the PLLs this way on its own: the transmit PLL beside
# the RGMII bank on the oscillator's dedicated input, the link PLL on the
# link clock's input, and the core PLL upper right, with its reference over
# general routing. They are pinned so that no seed moves a clock source.
PLL_SITES = {
    "clocks.tx_pll": "X1/Y4/EHXPLL_UL",
    "clocks.link_pll": "X2/Y94/EHXPLL_LL",
    "clocks.core_pll": "X125/Y4/EHXPLL_UR",
}
pinned = 0
for name, cell in ctx.cells:
    if name in PLL_SITES:
        cell.setAttr("BEL", PLL_SITES[name])
        pinned += 1
if pinned != len(PLL_SITES):
    raise RuntimeError("floorplan: %d of %d PLLs found" % (pinned, len(PLL_SITES)))
print("floorplan: %d PLLs pinned" % pinned)
