import checklib
import netlists


def loads_through_buffers(netlist, cells, net, inverted):
    """Cell input pins reached from a net through buffers and inverters, each with its polarity."""
    found = []
    front = [(net, inverted)]
    seen = set()
    while front:
        net, inverted = front.pop()
        if net in seen:
            raise checklib.CheckError(f'buffer loop at net {net}')
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell_name, pins = netlist.instances[instance]
            cell = cells[cell_name]
            if cell.buffer_or_inverter:
                output = cell.outputs[0]
                if output not in pins:
                    continue
                flips = cell.functions[output].startswith('!')
                front.append((pins[output], inverted ^ flips))
            else:
                found.append((instance, pin, inverted))
    return found


def source_through_buffers(netlist, cells, net):
    for _ in range(200):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise checklib.CheckError(f'net {net} has no driver')
        if driver[0] == 'port':
            return driver
        cell_name, pins = netlist.instances[driver[0]]
        if not cells[cell_name].buffer_or_inverter:
            return driver
        net = pins[cells[cell_name].inputs[0]]
    raise checklib.CheckError(f'buffer chain at net {net} does not end')


def output_gate(netlist, cells, port):
    """The gate in front of a scan output, which scan_mode must enable."""
    if port not in netlist.ports:
        raise checklib.CheckError(f'the netlist has no port {port}')
    instance, _ = source_through_buffers(netlist, cells, netlist.net(port))
    if instance == 'port':
        raise checklib.CheckError(f'{port} is fed straight from an input port')
    cell_name, pins = netlist.instances[instance]
    sources = {pin: source_through_buffers(netlist, cells, pins[pin]) for pin in cells[cell_name].inputs if pin in pins}
    if ('port', 'scan_mode') not in sources.values():
        raise checklib.CheckError(f'{port} is driven by {instance} ({cell_name}), which scan_mode does not enable')
    return instance


def trace(netlist, cells, chains, unused_spares):
    """Returns, for each chain, its flops in shift order and whether the output is inverted, and the spare flops.

    Unused spare flops join no chain. A used spare flop is function, and must
    be on a chain like any other.
    """
    result = []
    on_chain = set()
    for chain in range(chains):
        start = f'scan_in[{chain}]'
        if start not in netlist.ports:
            raise checklib.CheckError(f'the netlist has no port {start}')
        gate = output_gate(netlist, cells, f'scan_out[{chain}]')
        flops = []
        net, inverted = start, False
        while True:
            steps = [(instance, pin, flip) for instance, pin, flip in loads_through_buffers(netlist, cells, net, inverted)
                     if instance == gate or (cells[netlist.instances[instance][0]].flop and pin == 'SCD')]
            if len(steps) != 1:
                raise checklib.CheckError(
                    f'chain {chain} has {len(steps)} successors after {len(flops)} flops, at net {net}')
            instance, pin, inverted = steps[0]
            if instance == gate:
                break
            if instance in on_chain:
                raise checklib.CheckError(f'chain {chain} meets flop {instance} a second time')
            on_chain.add(instance)
            flops.append(instance)
            pins = netlist.instances[instance][1]
            if 'Q' not in pins:
                raise checklib.CheckError(f'scan flop {instance} has no Q connection')
            net = pins['Q']
        if not flops:
            raise checklib.CheckError(f'chain {chain} holds no flop')
        result.append((flops, inverted))
    scan_flops = {instance for instance, (cell_name, pins) in netlist.instances.items()
                  if cells[cell_name].flop and 'SCD' in cells[cell_name].inputs}
    spares = netlists.spare_flops(netlist, cells, unused_spares) & (scan_flops - on_chain)
    if missing := scan_flops - on_chain - spares:
        raise checklib.CheckError(f'{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}')
    return result, sorted(spares)
