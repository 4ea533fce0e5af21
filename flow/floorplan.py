# ============================================================================
# floorplan.py  Lane regions for nextpnr, run with --pre-place
# ============================================================================
# Each lane is kept to one half of the die and to a band of rows that holds
# two DSP rows' halves and two EBR rows' halves, so its 24 multipliers and 27
# block RAMs sit close to its own logic. Bands of neighbouring lanes overlap
# by one DSP or EBR row, because a lane needs one block RAM more than half a
# row holds. A strip by the gate pins on the left edge is left free of
# lanes for the samplers, which the placer otherwise presses between the left
# lanes and the centre. The other units are left to the placer.

HALF = 63
BANDS = {0: (0, 47), 1: (0, 47), 2: (24, 71), 3: (24, 71), 4: (48, 95), 5: (48, 95)}

# LFE5U-85F tile grid
LAST_X = 125
LAST_Y = 94

# The gate pins sit in rows 11 to 86 of column 0. The left lanes leave the
# columns up to SAMPLER_EDGE to the samplers. The samplers themselves are not
# constrained: with a sampler region as well, the static placer's strict
# legalisation did not finish within 30 minutes.
SAMPLER_EDGE = 12

for lane, (top, bottom) in BANDS.items():
    left, right = (SAMPLER_EDGE + 1, HALF) if lane % 2 == 0 else (HALF + 1, LAST_X)
    bottom = min(bottom, LAST_Y)
    region = f"lane{lane}"
    ctx.createRectangularRegion(region, left, top, right, bottom)
    prefix = f"lanes[{lane}]."
    count = 0
    for name, cell in ctx.cells:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            count += 1
    print(f"floorplan: lane {lane} x {left}..{right} y {top}..{bottom}, {count} cells")
