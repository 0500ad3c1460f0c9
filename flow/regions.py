# nextpnr --pre-place hook: placement regions
import os
import re
import sys

# Synchronizers of PLL outputs
# The flops that sample a PLL output as data (epoch and divcheck) sit in the
# logic tiles next to that PLL, so the output reaches them over a short local
# route instead of general routing across the die. The boxes are the 4 by 4
# logic tiles in the corner of each PLL (PLL A upper left, B lower left, C
# lower right).
SYNCHRONIZERS = {
    'pll_a_corner': ((2, 2, 5, 5), ('u_phase_dsp.u_epoch_sync.',)),
    'pll_b_corner': ((2, 90, 5, 93), ('u_phase_link_l.u_epoch_sync.', 'u_link_clocking_l.u_divcheck_sample.')),
    'pll_c_corner': ((121, 90, 124, 93), ('u_phase_link_r.u_epoch_sync.', 'u_link_clocking_r.u_divcheck_sample.')),
}

# The first flops of the divcheck and epoch synchronizers of a link side are
# fixed in neighbouring tiles of row 93 next to the PLL, so the PLL outputs
# that they sample take the shortest general route and both see the same
# link edge. The pair cannot share a tile, because nextpnr allows one reset
# net per logic tile and the two flops have their own resets. The first flop
# of the dsp epoch synchronizer is fixed beside PLL A, so that the whole
# epoch_a net can be bound with the feedback of PLL A.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import global_check  # noqa: E402
import reference_legs  # noqa: E402

# every promoted clock gets a global network
global_check.check(ctx)

FIRST_FLOPS = {
    'u_link_clocking_l.u_divcheck_sample.meta': 'X2/Y93/SLICEA.FF0',
    'u_link_clocking_r.u_divcheck_sample.meta': 'X122/Y93/SLICEA.FF0',
}
FIRST_FLOPS.update({name: site for name, site in reference_legs.SINK_SITES.items() if '_epoch_sync.' in name})

fixed = []
for region, (box, prefixes) in SYNCHRONIZERS.items():
    ctx.createRectangularRegion(region, *box)
    placed = 0
    for name, cell in ctx.cells:
        if cell.type != 'TRELLIS_FF' or not name.startswith(prefixes):
            continue
        first = [prefix for prefix in FIRST_FLOPS if name.startswith(prefix)]
        if first:
            cell.setAttr('BEL', FIRST_FLOPS[first[0]])
            fixed.append(first[0])
        else:
            ctx.constrainCellToRegion(name, region)
        placed += 1
    # every prefix names a two-flop synchronizer
    if placed != 2 * len(prefixes):
        raise RuntimeError(f'regions: {region} matched {placed} flops, expected {2 * len(prefixes)}')

if sorted(fixed) != sorted(FIRST_FLOPS):
    raise RuntimeError(f'regions: first flops found {sorted(fixed)}, expected one each of {sorted(FIRST_FLOPS)}')

# Multipliers of one ion
# Left to itself the placer scatters the 104 multipliers over the three
# multiplier rows (y 10, 34 and 58, 52 sites each), up to 100 columns from
# the registers around them. Each ion's 13 (three for each of its two
# tones, four in the mixer, three in the conditioning) are kept to a
# stretch of exactly 13 sites of the middle rows, the ions of the left links
# on the left, and the registers and logic then gather around them. The top
# row stays free, because ions there push the SRAM subsystem away from its
# pins.
ION_ROWS = {
    0: (4, 34, 31, 34),
    1: (32, 34, 59, 34),
    4: (62, 34, 91, 34),
    5: (92, 34, 119, 34),
    2: (4, 58, 31, 58),
    3: (32, 58, 59, 58),
    6: (62, 58, 91, 58),
    7: (92, 58, 119, 58),
}

for ion, box in ION_ROWS.items():
    ctx.createRectangularRegion(f'ion_{ion}', *box)

counts = dict.fromkeys(ION_ROWS, 0)
for name, cell in ctx.cells:
    if cell.type != 'MULT18X18D':
        continue
    tone = re.search(r'g_tone\[(\d+)\]', name)
    ion = re.search(r'g_ion\[(\d+)\]', name)
    if tone:
        owner = int(tone.group(1)) // 2
    elif ion:
        owner = int(ion.group(1))
    else:
        raise RuntimeError(f'regions: multiplier {name} belongs to no ion')
    ctx.constrainCellToRegion(name, f'ion_{owner}')
    counts[owner] += 1

if any(count != 13 for count in counts.values()):
    raise RuntimeError(f'regions: multipliers per ion {counts}, expected 13 each')

# Holdover switch
# The reference LUT sits two columns from the reference pin (C5, PIOA of
# X0/Y11), so the leg from the input buffer stays in its row and the leg to
# PLL A is a few rows long. The first flop of the monitor's reference
# synchronizer, the only other sink of the reference net, sits in the next
# tile so that the whole net can be bound. flow/reference_route.py binds the
# routes of flow/reference_route.tsv, which end on these sites' pins, so a
# new site needs a new table.
REFERENCE_SITES = {
    reference_legs.SWITCH: ('TRELLIS_COMB', reference_legs.SITE),
    'u_monitor.u_ref_sync.meta': ('TRELLIS_FF', reference_legs.SINK_SITES['u_monitor.u_ref_sync.meta']),
}

found = []
for name, cell in ctx.cells:
    for prefix, (kind, site) in REFERENCE_SITES.items():
        if cell.type == kind and (name == prefix or name.startswith(prefix + '_')):
            cell.setAttr('BEL', site)
            found.append(prefix)
if sorted(found) != sorted(REFERENCE_SITES):
    raise RuntimeError(f'regions: reference cells found {sorted(found)}, expected one each of '
                       f'{sorted(REFERENCE_SITES)}')

# SRAM core beside its pins
# The prefetcher, the controller and the tables register everything they
# exchange with the sixteen caches at both ends, but left free the placer
# pulled the prefetcher's registers towards the caches and spread its
# per-tone logic from row 18 to row 71 (run 28, seeds 1 and 3). The core's
# logic and flops are kept to a box under the SRAM pins, which span columns
# 11 to 105 of the top edge. Block RAMs stay free.
SRAM_CORE_BOX = (30, 2, 96, 24)
SRAM_CORE_TYPES = ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW')
SRAM_CORE_MIN_CELLS = 3000

ctx.createRectangularRegion('sram_core', *SRAM_CORE_BOX)
core_cells = {kind: 0 for kind in SRAM_CORE_TYPES}
for name, cell in ctx.cells:
    if cell.type in SRAM_CORE_TYPES and name.startswith('u_sram.u_core.'):
        ctx.constrainCellToRegion(name, 'sram_core')
        core_cells[cell.type] += 1
if sum(core_cells.values()) < SRAM_CORE_MIN_CELLS or not core_cells['TRELLIS_FF']:
    raise RuntimeError(f'regions: SRAM core matched {core_cells}, expected at least {SRAM_CORE_MIN_CELLS} cells')
print(f'regions: SRAM core {core_cells} in tiles {SRAM_CORE_BOX}')
