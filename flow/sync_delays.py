# Routed delays into the synchronizer flops, run inside nextpnr-ecp5

import csv
import os
import re

SYNC_NET = re.compile(r'_sync_meta(\[\d+\])?$')


def each(items):
    """Walk a nextpnr range, whose iterator the bindings do not make iterable."""
    iterator = items if hasattr(items, '__next__') else iter(items)
    result = []
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


# The nextpnr script interface takes no arguments, so the output path comes from the environment
path = os.environ['SYNC_DELAYS_CSV']
rows = []
for name, cell in each(ctx.cells):
    if cell.type != 'TRELLIS_FF':
        continue
    ports = {item.first: item.second for item in each(cell.ports)}
    output = ports['Q'].net if 'Q' in ports else None
    if output is None or not SYNC_NET.search(output.name):
        continue
    for pin in ('DI', 'M'):
        if pin not in ports or ports[pin].net is None:
            continue
        net = ports[pin].net
        driver = net.driver.cell
        for user in each(net.users):
            if user.cell.name == name and user.port == pin:
                delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                rows.append([name, pin, net.name, driver.type if driver else '', f'{delay:.3f}'])

with open(path, 'w', newline='') as handle:
    writer = csv.writer(handle)
    writer.writerow(['cell', 'pin', 'net', 'driver_type', 'route_ns'])
    writer.writerows(rows)
print(f'wrote {len(rows)} synchronizer input delays to {path}')
