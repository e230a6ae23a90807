import re

EBR_ROWS = (22, 46, 70, 82)

# TCAM: slices 0 to 8 in row 82 and 9 to 16 in row 70, left half, each slice's two EBRs side by side. A seed that
# spread these 34 EBRs over two rows across the die never finished routing.
TCAM_COLUMNS = (13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51)

# Ports: row 46 lies between the two PHYs of each side, and the TX FIFO takes the sites nearest the pins because its
# read side runs at 125 MHz from an EBR without output register.
PORT_COLUMNS = {
    0: {"tx": (4, 6), "rx": (13, 15, 17, 19)},
    1: {"tx": (8, 10), "rx": (22, 24, 26, 28)},
    2: {"tx": (120, 118), "rx": (111, 109, 107, 105)},
    3: {"tx": (116, 114), "rx": (102, 100, 98, 96)},
}

# SDRAM DQ pins: nextpnr times neither the route from a DQ pad to its first capture register nor the one from a
# drive enable register to its pad, and the placer pulled both towards the controller, up to 60 columns from the
# farthest pad. Each capture register therefore goes in the logic row under its own pad, and each pin's falling-edge
# enable register, which drives the pad's tristate input with nothing between, in the row below that.
DQ_PAD = re.compile(r"sdram_phy\.dq_pads\.bit_cell\[\d+\]\.buffer")
CAPTURE_ROW = 2
ENABLE_ROW = 3
SLICE_LETTERS = "ABCD"


def ebr_sites():
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            loc = ctx.getBelLocation(bel)
            sites[(loc.x, loc.y)] = bel
    return sites


def plan():
    cells = {}
    for index in range(17):
        row = 82 if index < 9 else 70
        column = 2 * (index if index < 9 else index - 9)
        for half in range(2):
            cells[f"core.chain.tcam.g_slice[{index}].slice.mem.0.{half}"] = (TCAM_COLUMNS[column + half], row)
    for port, columns in PORT_COLUMNS.items():
        for half, x in enumerate(columns["tx"]):
            cells[f"port[{port}].bridge.tx_fifo.mem.0.{half}"] = (x, 46)
        for quarter, x in enumerate(columns["rx"]):
            cells[f"port[{port}].bridge.rx_fifo.mem.0.{quarter}"] = (x, 46)
    return cells


sites = ebr_sites()
# The cell map's iterator cannot be used in a comprehension, only in a plain loop.
present = set()
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        present.add(name)
cells = plan()
missing = sorted(set(cells) - present)
if missing:
    raise RuntimeError("floorplan names block RAMs that the netlist lacks: " + ", ".join(missing))
if len(set(cells.values())) != len(cells):
    raise RuntimeError("floorplan puts two block RAMs on one site")
for name, (x, y) in sorted(cells.items()):
    if y not in EBR_ROWS or (x, y) not in sites:
        raise RuntimeError(f"no block RAM site at X{x}/Y{y}")
    ctx.bindBel(sites[(x, y)], ctx.cells[name], STRENGTH_USER)
print(f"floorplan: {len(cells)} block RAMs fixed")

# SDRAM REGISTERS
def pad_site(cell, name):
    site = ""
    for key, value in cell.attrs:
        if key == "BEL":
            site = str(value)
    if not DQ_PAD.fullmatch(cell.name) or site[-1:] not in SLICE_LETTERS or "/PIO" not in site:
        raise RuntimeError(f"{name} does not reach a placed DQ pad ({cell.name} {site})")
    return int(site.split("/")[0][1:]), site[-1]


# The user list's iterator cannot be used in list(), only in a plain loop.
def only_user(cell, port):
    users = []
    net = cell.ports[port].net
    if net is not None:
        for user in net.users:
            users.append(user)
    if len(users) != 1:
        raise RuntimeError(f"{cell.name}.{port} drives {len(users)} inputs, expected one")
    return users[0]


bindings = {}
enables = 0
for name, cell in ctx.cells:
    if name.startswith("sdram_phy.capture_first"):
        x, letter = pad_site(cell.ports["M"].net.driver.cell, name)
        bindings[name] = f"X{x}/Y{CAPTURE_ROW}/SLICE{letter}.FF0"
    elif name.startswith("sdram_phy.dq_enable[") and ".oe_n_pin" in name:
        pad = only_user(cell, "Q")
        if str(pad.port) != "T":
            raise RuntimeError(f"{name} reaches {pad.cell.name}.{pad.port}, expected a pad's tristate input")
        x, letter = pad_site(pad.cell, name)
        bindings[name] = f"X{x}/Y{ENABLE_ROW}/SLICE{letter}.FF0"
        enables += 1
captures = len(bindings) - enables
if captures != 32 or enables != 32:
    raise RuntimeError(f"floorplan found {captures} DQ capture registers and {enables} drive enables, expected 32 each")
for name, bel in sorted(bindings.items()):
    ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
print("floorplan: 32 DQ capture registers and 32 drive enables under their pads")
