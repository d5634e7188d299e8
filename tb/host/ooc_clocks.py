# Clock targets of the host units for out-of-context runs, a third above each clock
targets = {"usb_clk": 133.0, "core_clk": 65.0, "sys_clk": 164.0}

for net, frequency in targets.items():
    if net in ctx.nets:
        ctx.addClock(net, frequency)
