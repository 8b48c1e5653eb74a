# Cell memory floorplan, read by nextpnr-ecp5 with --pre-place.
# The four EBR rows of the LFE5U-85F are at Y 22, 46, 70 and 82. Left to
# itself the placer packs all six banks into the two lower rows, and the
# routing between them overflows, so each bank is given a row.
BANK_ROWS = {0: 22, 1: 22, 2: 46, 3: 46, 4: 70, 5: 82}

for row in sorted(set(BANK_ROWS.values())):
    ctx.createRectangularRegion(f"ebr_row_{row}", 0, row, 126, row)

banks_placed = set()
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith("core.memory["):
        bank = int(name[len("core.memory["):].split("]")[0])
        ctx.constrainCellToRegion(name, f"ebr_row_{BANK_ROWS[bank]}")
        banks_placed.add(bank)

if banks_placed != set(BANK_ROWS):
    raise RuntimeError(f"floorplan found the block RAMs of banks {sorted(banks_placed)} only")
