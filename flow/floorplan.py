# Floorplan of the full card

# nextpnr runs this before placement. The Ethernet unit is kept in a band
# under the top banks, between the columns of the left and right links, so
# that it does not split the right-side links and its RGMII cells stay near
# their pins. Block RAMs are left free, since the EBR rows inside the band
# cannot hold all of them.
import os

x0, x1 = [int(v) for v in os.environ.get("FLOORPLAN_ETH_X", "30,96").split(",")]
y0, y1 = [int(v) for v in os.environ.get("FLOORPLAN_ETH_Y", "1,44").split(",")]
ctx.createRectangularRegion("ethernet", x0, y0, x1, y1)

# Constrain the logic cells of the Ethernet unit
# Synthesis names some cells after a net of another unit, such as the copy of
# the framers' space flags beside the request slice, so the source line that
# made a cell also counts.
kinds = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "CCU2C", "TRELLIS_SLICE"}
count = 0
for name, cell in ctx.cells:
    source = cell.attrs["src"] if "src" in cell.attrs else ""
    if cell.type in kinds and (name.startswith("ethernet.") or str(source).startswith("rtl/eth_unit.sv:")):
        ctx.constrainCellToRegion(name, "ethernet")
        count += 1

# Stop when nothing matched, since the run would then go without its floorplan
if count < 1000:
    raise Exception("floorplan: only %d cells of the Ethernet unit found" % count)
print("floorplan: %d cells of the Ethernet unit in x %d to %d, y %d to %d" % (count, x0, x1, y0, y1))
