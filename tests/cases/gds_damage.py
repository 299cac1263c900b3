# ==============================================================================
# gds_damage.py : one cell moved or one filler removed
# ==============================================================================

import sys

import klayout.db as db

SITE = 0.054
SPECIAL = ("FILLER", "DECAP", "TAPCELL")


def central(layout, instances):
    centre = layout.top_cell().bbox().center()
    return min(instances, key=lambda instance: (instance.bbox().center().distance(centre), instance.cell.name))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("move", "unfill"):
        print("usage: gds_damage.py move|unfill IN.gds OUT.gds", file=sys.stderr)
        return 1
    mode, source, target = sys.argv[1:]

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # Standard cells carry the kit's suffix, and vias and macros do not
    if mode == "move":
        logic = [instance for instance in top.each_inst()
                 if "_ASAP7_75t_" in instance.cell.name and not instance.cell.name.startswith(SPECIAL)]
        instance = central(layout, logic)
        where = instance.dbbox().center()
        instance.transform(db.Trans(db.Vector(round(SITE / layout.dbu), 0)))
        print(f"gds_damage: {instance.cell.name} at ({where.x:.3f}, {where.y:.3f}) moved by {SITE} um in x")
    else:
        fillers = [instance for instance in top.each_inst() if instance.cell.name.startswith("FILLER")]
        instance = central(layout, fillers)
        where = instance.dbbox().center()
        name = instance.cell.name
        instance.delete()
        print(f"gds_damage: {name} at ({where.x:.3f}, {where.y:.3f}) removed")

    layout.write(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
