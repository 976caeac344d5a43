"""Utilization of a placed design, as the utilization check and the floorplan rules both report it."""

from dataclasses import dataclass


def kind(lef_class):
    """A LEF class as "macro", "cell" or "fill", or None for any other class."""
    words = lef_class.split()
    if words[:1] == ["BLOCK"]:
        return "macro"
    if words[:1] == ["CORE"]:
        return "fill" if words[1:] == ["SPACER"] else "cell"
    return None


def l_core_area(rows, row_height):
    """The rows' bounding box less the northeast corner that no row reaches.

    The corner starts above the highest row that reaches the box's east edge
    and east of every row above that. Macros and channels inside the box
    count, because a macro at the end of a bank row leaves no row beside it.
    """
    west = min(x0 for x0, _, _ in rows)
    south = min(y for _, y, _ in rows)
    east = max(x1 for _, _, x1 in rows)
    north = max(y for _, y, _ in rows) + row_height
    corner_south = max(y + row_height for _, y, x1 in rows if x1 > east - 1e-6)
    corner_west = max((x1 for _, y, x1 in rows if y > corner_south - 1e-6), default=east)
    return (east - west) * (north - south) - (east - corner_west) * (north - corner_south)


@dataclass
class Utilization:
    percent: float
    cell_area: float
    macro_area: float
    l_core: float
    cells: int
    macros: int

    def describe(self):
        return (f"{self.percent:.1f}% over the L core of {self.l_core:,.0f} um2 (cells {self.cell_area:,.0f} um2, "
                f"macros {self.macro_area:,.0f} um2, {self.cells} cells with taps and spares, {self.macros} macros)")


def measure(rows, row_height, components):
    """Utilization from the rows (x0, y, x1 in um) and the (LEF class, width, height) of each placed component.

    Fill and decap cells (class CORE SPACER) are left out, so that the figure
    is the same before and after filling.
    """
    if not rows:
        raise ValueError("no rows")
    cell_area = macro_area = 0.0
    cells = macros = 0
    for lef_class, width, height in components:
        category = kind(lef_class)
        if category == "macro":
            macro_area += width * height
            macros += 1
        elif category == "cell":
            cell_area += width * height
            cells += 1
        elif category is None:
            raise ValueError(f"a component of LEF class {lef_class} is neither a cell nor a macro")
    l_core = l_core_area(rows, row_height)
    return Utilization(100.0 * (cell_area + macro_area) / l_core, cell_area, macro_area, l_core, cells, macros)
