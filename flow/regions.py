# nextpnr --pre-place hook: placement regions
# The flops that sample a PLL output as data (epoch and divcheck) sit in the
# logic tiles next to that PLL, so the output reaches them over a short local
# route instead of general routing across the die. The boxes are the 4 by 4
# logic tiles in the corner of each PLL (PLL A upper left, B lower left, C
# lower right).
REGIONS = {
    'pll_a_corner': ((2, 2, 5, 5), ('u_phase_dsp.u_epoch_sync.',)),
    'pll_b_corner': ((2, 90, 5, 93), ('u_phase_link_l.u_epoch_sync.', 'u_link_clocking_l.u_divcheck_sample.')),
    'pll_c_corner': ((121, 90, 124, 93), ('u_phase_link_r.u_epoch_sync.', 'u_link_clocking_r.u_divcheck_sample.')),
}

for region, (box, prefixes) in REGIONS.items():
    ctx.createRectangularRegion(region, *box)
    placed = 0
    for name, cell in ctx.cells:
        if cell.type == 'TRELLIS_FF' and name.startswith(prefixes):
            ctx.constrainCellToRegion(name, region)
            placed += 1
    # every prefix names a two-flop synchronizer
    if placed != 2 * len(prefixes):
        raise RuntimeError(f'regions: {region} matched {placed} flops, expected {2 * len(prefixes)}')
    print(f'regions: {region} holds {placed} flops')
