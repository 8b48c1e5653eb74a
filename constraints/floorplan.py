# Floorplan, read by nextpnr-ecp5 with --pre-place.
# The four EBR rows of the LFE5U-85F are at Y 22, 46, 70 and 82. Left to
# itself the placer packs all six banks of the cell memory into the two lower
# rows, and the routing between them overflows, so each bank is given a row.
BANK_ROWS = {0: 22, 1: 22, 2: 46, 3: 46, 4: 70, 5: 82}

for row in sorted(set(BANK_ROWS.values())):
    ctx.createRectangularRegion(f"ebr_row_{row}", 0, row, 126, row)

# Crossing FIFOs at the left end of the EBR row nearest their plane. In the
# third run the FIFO of plane 1 went to X 87 of row 46, because the banks
# filled most of the rows near the planes, and the receiver's write address
# crossed the die to it (7.8 ns).
FIFO_REGIONS = {0: (22, 0, 20), 1: (22, 0, 20), 2: (46, 0, 20), 3: (82, 0, 20)}

for plane, (row, x0, x1) in FIFO_REGIONS.items():
    ctx.createRectangularRegion(f"fifo_{plane}", x0, row, x1, row)

fifos_placed = set()
banks_placed = set()
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and name.startswith("core.memory["):
        bank = int(name[len("core.memory["):].split("]")[0])
        ctx.constrainCellToRegion(name, f"ebr_row_{BANK_ROWS[bank]}")
        banks_placed.add(bank)
    elif cell.type == "DP16KD" and name.startswith("core.receive[") and ".fifo.memory" in name:
        plane = int(name[len("core.receive["):].split("]")[0])
        ctx.constrainCellToRegion(name, f"fifo_{plane}")
        fifos_placed.add(plane)

if fifos_placed != set(FIFO_REGIONS):
    raise RuntimeError(f"floorplan found the crossing FIFOs of planes {sorted(fifos_placed)} only")
if banks_placed != set(BANK_ROWS):
    raise RuntimeError(f"floorplan found the block RAMs of banks {sorted(banks_placed)} only")

# Reset synchronizers beside the logic they reset. Their asynchronous set
# comes from the board reset pin and core, on the bottom right, and the
# placer put every synchronizer there, which made the last stage's net to
# the plane on the left edge the longest rx path (9.9 ns). The last stage is
# found as the driver of the domain reset net, since it takes that net's name.
RESET_REGIONS = {
    "rx_rst[0]": ("receive[0].rx_reset.", (4, 5, 28, 25)),
    "rx_rst[1]": ("receive[1].rx_reset.", (20, 2, 50, 14)),
    "rx_rst[2]": ("receive[2].rx_reset.", (2, 28, 24, 48)),
    "rx_rst[3]": ("receive[3].rx_reset.", (2, 70, 26, 90)),
    "tx_rst": ("tx_reset.", (95, 15, 124, 70)),
}

# nextpnr's cell map can be iterated only in a plain for loop.
cell_names = []
for name, cell in ctx.cells:
    cell_names.append(name)

for net, (prefix, (x0, y0, x1, y1)) in RESET_REGIONS.items():
    region = "reset_" + net.replace("[", "_").replace("]", "")
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    names = set()
    for name in cell_names:
        if name.startswith(prefix):
            names.add(name)
    driver = ctx.nets[net].driver.cell
    if driver is None:
        raise RuntimeError(f"floorplan found no driver of {net}")
    names.add(driver.name)
    if len(names) < 3:
        raise RuntimeError(f"floorplan found only {sorted(names)} for {net}")
    for name in names:
        ctx.constrainCellToRegion(name, region)


# The tx domain beside its pins on the right edge: the line pins sit at Y 53
# to 89 and the pause pins at Y 11 to 41, all at X 126. In the ninth device
# run the line FIFO's two EBR sat at X 44 and 46 of row 70 and the framer's
# flip-flops spread from X 25 to X 124, so a framer path crossed the die
# (8.0 ns of 6.67); the pause transmitters' frame registers spread from X 14.
# The line FIFO's EBR are bound to the last two EBR sites of row 70, the
# framer's flip-flops go between them and the line pins, and each pause
# transmitter's tx-side flip-flops beside the pause pins. Only flip-flops are
# named after their registers, so the look-up tables follow them without a
# constraint. A region does not hold the FIFO: it shares row 70 with the
# reorder window RAMs, and the placer left its EBR left of the region, with the
# framer's registers beside them and the CRC logic near the pins 18 columns
# away. The placer does not move a bound cell.
LINE_FIFO_SITES = {"core.transmit.fifo.block[0].ram": "X118/Y70/EBR2",
                   "core.transmit.fifo.block[1].ram": "X120/Y70/EBR3"}
line_fifo_names = sorted(name for name in cell_names
                         if ctx.cells[name].type == "DP16KD" and name.startswith("core.transmit.fifo.block["))
if line_fifo_names != sorted(LINE_FIFO_SITES):
    raise RuntimeError(f"floorplan found line FIFO block RAMs {line_fifo_names}, expected {sorted(LINE_FIFO_SITES)}")
for name, site in LINE_FIFO_SITES.items():
    ctx.bindBel(site, ctx.cells[name], STRENGTH_USER)

TX_REGIONS = {
    "tx_framer": ((104, 54, 125, 90), lambda name, cell: cell.type == "TRELLIS_FF"
                  and name.startswith("core.transmit.framer.")),
    "tx_pause": ((98, 4, 125, 48), lambda name, cell: cell.type == "TRELLIS_FF"
                 and name.startswith("core.transmit.pause[")
                 and any(part in name for part in (".tx_side_sync.", ".position", ".kept",
                                                    ".frame", ".rst_local"))),
}
TX_MINIMUM = {"tx_framer": 100, "tx_pause": 4 * 40}

for region, ((x0, y0, x1, y1), wanted) in TX_REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    count = 0
    for name in cell_names:
        cell = ctx.cells[name]
        if wanted(name, cell):
            ctx.constrainCellToRegion(name, region)
            count += 1
    if count < TX_MINIMUM[region]:
        raise RuntimeError(f"floorplan found {count} cells for {region}, expected {TX_MINIMUM[region]} or more")

# The plane_up output registers beside their pins at the bottom right (R95, C116 to C119).
# Left to the placer they lay up to 9 ns of routing away, and on one seed of the fifteenth
# run the output passed its 11.11 ns bound.
ctx.createRectangularRegion("plane_up", 104, 82, 125, 94)
plane_up_count = 0
for name in cell_names:
    if ctx.cells[name].type == "TRELLIS_FF" and name.startswith("core.transmit.pause[") \
            and ".transmitter.plane_up" in name:
        ctx.constrainCellToRegion(name, "plane_up")
        plane_up_count += 1
if plane_up_count < 4:
    raise RuntimeError(f"floorplan found {plane_up_count} plane_up registers, expected 4")


def constrain(region, box, wanted):
    ctx.createRectangularRegion(region, *box)
    names = []
    for name in cell_names:
        if wanted(name, ctx.cells[name]):
            ctx.constrainCellToRegion(name, region)
            names.append(name)
    return names


# ADMISSION DECISION
# The decision block near the middle of the die, between EBR rows 22 and 46, where the
# picked arrival meets the sign bits of its class. The departure region flags and the
# arrival boundary registers join it. With the flags among the classes, the decision into
# pool_two was the worst path of one seed (12.87 ns, 86 % routing). With the boundary
# registers beside the receivers, arrival_class into the sign bits was the worst of another
# (12.10 ns, 85 % routing, from 44 rows away). About 2,200 LUT positions and 240
# flip-flops fill the 25 columns by 18 logic rows to 60 %.
DECISION_PREFIXES = ("core.admission.picked", "core.admission.sign_", "core.admission.same_class",
                     "core.admission.last_", "core.admission.deciding", "core.admission.xoff")
DEPARTURE_FLAGS = tuple(f"core.admission.{flag}_TRELLIS_FF" for flag in (
    "headroom_one", "headroom_two", "pool_one", "pool_two", "next_own", "second_headroom",
    "second_pool", "next_valid", "next_class", "depart_valid", "depart_class", "depart_region"))
BOUNDARY_PREFIXES = ("core.arrival_source", "core.arrival_class", "core.arrival_seq",
                     "core.boundary_valid", "core.boundary_taken")

decision_names = constrain("admission_decision", (54, 27, 78, 45), lambda name, cell:
                           cell.type == "TRELLIS_FF"
                           and name.startswith(DECISION_PREFIXES + DEPARTURE_FLAGS + BOUNDARY_PREFIXES))
decision_counts = [sum(name.startswith(prefixes) for name in decision_names)
                   for prefixes in (DECISION_PREFIXES, DEPARTURE_FLAGS, BOUNDARY_PREFIXES)]
if decision_counts[0] < 40 or decision_counts[1] < 60 or decision_counts[2] < 100:
    raise RuntimeError(f"floorplan found {decision_counts} decision, departure flag and boundary flip-flops, "
                       "expected 40, 60 and 100 or more")

# ADMISSION CLASSES
# The flip-flops of the eight classes around the decision block. In the fifteenth run the
# classes spread over a third of the die, and the departure flags' paths into the class
# margins were 75 to 90 % routing (headroom_two into classes[3].state.margin_now, 13.31 ns
# with 11.99 ns of routing on seed 2). The classes and the decision block synthesize to
# about 6,400 LUT positions and 1,500 flip-flops, so 37 columns by 33 logic rows are about
# two thirds full.
class_names = constrain("admission_classes", (48, 11, 84, 45), lambda name, cell:
                        cell.type == "TRELLIS_FF" and name.startswith("core.admission.classes["))
class_counts = [0] * 8
for name in class_names:
    class_counts[int(name[len("core.admission.classes["):].split("]")[0])] += 1
if min(class_counts) < 150:
    raise RuntimeError(f"floorplan found {class_counts} flip-flops of the eight classes, expected 150 a class")

# REORDER PIPELINE
# On three seeds of the fifteenth run the worst path ran from the reorder engine's R4 tests
# or record into the R5 copy (12.9 to 13.9 ns, 18 LUT levels, 9.4 to 10.4 ns of routing).
# Alone the engine routes that path with 5.9 to 7.5 ns. R4 and R5 (about 3,500 LUT
# positions, 750 flip-flops) get 24 columns by 16 logic rows, which their look-up tables
# overfill by a tenth. A block of 44 columns for R3 to R5 together still let the step's
# late select cross 21 columns to the R5 copy (13.20 ns). R3, the holding registers and
# the registered RAM output (1,500 LUT positions, 970 flip-flops) lie around R4 and R5.
STEP_PREFIXES = tuple(f"core.reordering.{stage}" for stage in ("r4_", "r5_", "step.", "match_r4"))
PIPELINE_PREFIXES = tuple(f"core.reordering.{stage}" for stage in (
    "r3_", "h1_", "h2_", "pick_", "bitmap_from_", "ram_output", "bitmap_output", "derive_"))

step_names = constrain("reorder_step", (80, 65, 103, 81), lambda name, cell:
                       cell.type == "TRELLIS_FF" and name.startswith(STEP_PREFIXES))
pipeline_names = constrain("reorder_pipeline", (70, 59, 113, 85), lambda name, cell:
                           cell.type == "TRELLIS_FF" and name.startswith(PIPELINE_PREFIXES))
stages = {prefix for prefix in STEP_PREFIXES + PIPELINE_PREFIXES
          if any(name.startswith(prefix) for name in step_names + pipeline_names)}
if stages != set(STEP_PREFIXES + PIPELINE_PREFIXES) or len(step_names) < 700 or len(pipeline_names) < 900:
    raise RuntimeError(f"floorplan found {len(step_names)} R4 and R5 and {len(pipeline_names)} other reorder "
                       f"pipeline flip-flops, none of {sorted(set(STEP_PREFIXES + PIPELINE_PREFIXES) - stages)}")

# Reorder block RAMs. The window RAM is read with an address from R4, and its output
# reaches the class queues' append and the scheduler's pick in the same cycle (-0.96 ns on
# one seed). Left to the placer its 24 blocks lay in all four EBR rows (X 100 to 118), so
# they take row 70 beside R4 and R5, short of the line FIFO's two sites at its right end
# (26 sites from X 58 to 116). The context and bitmap RAMs go to row 82 below.
WINDOW_RAMS = ("core.reordering.window_ram_low.memory.", "core.reordering.window_ram_high.memory.")
CONTEXT_RAMS = ("core.reordering.context_ram.memory.", "core.reordering.bitmap_ram.memory.")
window_names = constrain("reorder_window", (58, 70, 116, 70), lambda name, cell:
                         cell.type == "DP16KD" and name.startswith(WINDOW_RAMS))
context_names = constrain("reorder_rams", (69, 82, 124, 82), lambda name, cell:
                          cell.type == "DP16KD" and name.startswith(CONTEXT_RAMS))
if len(window_names) != 24 or len(context_names) != 8:
    raise RuntimeError(f"floorplan found {len(window_names)} window and {len(context_names)} context and bitmap "
                       "block RAMs, expected 24 and 8")
