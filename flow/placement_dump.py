# nextpnr --post-route hook: type, location and top-level instance of every placed cell
import os

with open(os.environ['PLACEMENT_OUT'], 'w') as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        instance = name.split('.')[0] if '.' in name and not name.startswith('$') else '-'
        out.write(f'{cell.type} {loc.x} {loc.y} {loc.z} {instance}\n')
