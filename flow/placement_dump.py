# nextpnr --post-route hook: placed cells, and routed delays of clocks sampled as data
import os

with open(os.environ['PLACEMENT_OUT'], 'w') as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        instance = name.split('.')[0] if '.' in name and not name.startswith('$') else '-'
        out.write(f'{cell.type} {loc.x} {loc.y} {loc.z} {instance}\n')

# Clock nets into data pins
# nextpnr does not time a PLL output that reaches a flop data pin, so the
# crossing check adds up these routed delays itself. Every arc of the clock
# tree down to the global buffers is kept, and below them only the arcs into
# the flops that sample a clock.
CLOCK_SOURCES = ('EHXPLLL', 'ECLKSYNCB', 'TRELLIS_ECLKBUF', 'CLKDIVF', 'DCCA')

delays_out = os.environ.get('ROUTE_DELAYS_OUT')
if delays_out:
    clock_nets = []
    samplers = set()
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type not in CLOCK_SOURCES:
            continue
        clock_nets.append((name, net))
        for user in net.users:
            if user.cell.type == 'TRELLIS_FF' and user.port != 'CLK':
                samplers.add(user.cell.name)

    with open(delays_out, 'w') as out:
        out.write('net\tdriver\tdriver_port\tdriver_type\tsink\tsink_port\tsink_type\tdelay_ns\n')
        for name, net in clock_nets:
            driver = net.driver.cell
            for user in net.users:
                if driver.type == 'DCCA' and user.cell.name not in samplers:
                    continue
                delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                out.write(f'{name}\t{driver.name}\t{net.driver.port}\t{driver.type}\t'
                          f'{user.cell.name}\t{user.port}\t{user.cell.type}\t{delay:.3f}\n')
