# ============================================================================
# placed_paths.py : worst paths of each clock after placement
# ============================================================================
# Runs inside nextpnr-ecp5 (--pre-route, or --run on a routed design, where
# the net delays are the routed ones). nextpnr 0.11.1 reports critical
# paths only after routing, so a run whose router does not converge names no
# path. This hook times the placed design with nextpnr's own net estimates and
# the speed-7 cell delays of the Trellis database, and writes the worst paths
# of each clock to $PNR_OUT/placed_paths.txt.

import os

# Cell delays, ns (Trellis speed_7 cells.json, maximum column)
LUT = 0.208
LUT_TO_CARRY = 0.401
CARRY = 0.063
CARRY_TO_SUM = 0.412
LUT_TO_MUX = 0.354
MUX = 0.225
FF_CLOCK_TO_Q = 0.460
EBR_CLOCK_TO_OUT = 4.854
SETUP = 0.356

COMB_INPUTS = ("A", "B", "C", "D")
PATHS_PER_CLOCK = int(os.environ.get("PATHS_PER_CLOCK", "10"))

out = os.environ.get("PNR_OUT", ".")


def port_map(cell):
    ports = {}
    for key, value in cell.ports:
        ports[key] = value
    return ports


def find_user(net, cell_name, port_name):
    # The wrapped containers of nextpnr support plain loops only
    for user in net.users:
        if user.cell.name == cell_name and user.port == port_name:
            return user
    return None


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith(("g_port", "g_resolver")) else parts[0]


unmatched = 0


def net_delay(net, user):
    global unmatched
    if user is None:
        unmatched += 1
        return 0.0
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def report_paths():
    global unmatched
    # Clocked outputs: flip-flops and block RAM read ports
    starts = {}
    for name, cell in ctx.cells:
        ports = port_map(cell)
        if cell.type == "TRELLIS_FF" and ports.get("CLK") and ports["CLK"].net is not None:
            starts[(name, "Q")] = (ports["CLK"].net.name, FF_CLOCK_TO_Q)
        elif cell.type == "DP16KD":
            for port_name, port in ports.items():
                if port.net is None:
                    continue
                side = "A" if port_name.startswith("DOA") else "B" if port_name.startswith("DOB") else None
                clock = ports.get("CLK" + side) if side else None
                if side and clock is not None and clock.net is not None:
                    starts[(name, port_name)] = (clock.net.name, EBR_CLOCK_TO_OUT)


    def comb_arcs(cell, output):
        # Inputs that reach an output of a logic cell, with their delays
        if output == "F":
            return [(port, LUT) for port in COMB_INPUTS] + [("FCI", CARRY_TO_SUM)]
        if output == "FCO":
            return [(port, LUT_TO_CARRY) for port in COMB_INPUTS] + [("FCI", CARRY)]
        if output == "OFX":
            return [(port, LUT_TO_MUX) for port in COMB_INPUTS] + [("M", MUX), ("FXA", MUX), ("FXB", MUX)]
        return []


    # Arrival at a cell output: {clock: (time, previous input, its driver)}
    arrival = {}


    def output_arrival(key):
        stack = [key]
        while stack:
            top = stack[-1]
            if top in arrival:
                stack.pop()
                continue
            name, output = top
            if top in starts:
                clock, delay = starts[top]
                arrival[top] = {clock: (delay, None, None)}
                stack.pop()
                continue
            cell = ctx.cells[name]
            if cell.type != "TRELLIS_COMB":
                arrival[top] = {}
                stack.pop()
                continue
            ports = port_map(cell)
            pending = []
            inputs = []
            for port_name, delay in comb_arcs(cell, output):
                port = ports.get(port_name)
                if port is None or port.net is None or port.net.driver.cell is None:
                    continue
                driver = (port.net.driver.cell.name, port.net.driver.port)
                inputs.append((port_name, delay, port.net, driver))
                if driver not in arrival:
                    pending.append(driver)
            if pending:
                stack.extend(pending)
                continue
            result = {}
            for port_name, delay, net, driver in inputs:
                user = find_user(net, name, port_name)
                wire = net_delay(net, user)
                for clock, (time, _, _) in arrival[driver].items():
                    total = time + wire + delay
                    if clock not in result or total > result[clock][0]:
                        result[clock] = (total, port_name, driver)
            arrival[top] = result
            stack.pop()
        return arrival[key]


    # Endpoints: data, enable and reset pins of flip-flops, block RAM inputs
    worst = {}
    for name, cell in ctx.cells:
        if cell.type not in ("TRELLIS_FF", "DP16KD"):
            continue
        ports = port_map(cell)
        for port_name, port in ports.items():
            if port.net is None or port.net.driver.cell is None or port_name.startswith("CLK"):
                continue
            if cell.type == "TRELLIS_FF":
                if port_name not in ("DI", "M", "CE", "LSR"):
                    continue
                clock = ports["CLK"].net.name if ports.get("CLK") and ports["CLK"].net else None
            else:
                side = "A" if port_name.endswith("A") or port_name[:3] in ("DIA", "ADA") else "B"
                clock_port = ports.get("CLK" + side)
                clock = clock_port.net.name if clock_port is not None and clock_port.net is not None else None
            if clock is None:
                continue
            driver = (port.net.driver.cell.name, port.net.driver.port)
            times = output_arrival(driver)
            if clock not in times:
                continue
            user = find_user(port.net, name, port_name)
            total = times[clock][0] + net_delay(port.net, user) + SETUP
            worst.setdefault(clock, []).append((total, name, port_name, driver, port.net, user))


    # Every endpoint, for counts by unit and pin (ENDPOINTS_FILE)
    if os.environ.get("ENDPOINTS_FILE"):
        with open(os.path.join(out, os.environ["ENDPOINTS_FILE"]), "w") as table:
            for clock in worst:
                for total, name, port_name, driver, net, user in worst[clock]:
                    table.write(f"{clock} {total:.3f} {name} {port_name} {driver[0]}\n")

    def trace(driver, clock):
        steps = []
        key = driver
        while key is not None:
            time, port_name, previous = arrival[key][clock]
            steps.append((key, port_name, previous))
            key = previous
        return list(reversed(steps))


    with open(os.path.join(out, os.environ.get("PATHS_FILE", "placed_paths.txt")), "w") as report:
        report.write("Worst paths of each clock from nextpnr's net delays (estimates before routing, routed after)\n")
        for clock in sorted(worst):
            # The worst path of each pair of start and end unit, so that one wide
            # bus does not fill the list
            paths = []
            seen = set()
            for item in sorted(worst[clock], key=lambda item: -item[0]):
                start = trace(item[3], clock)[0][0][0]
                pair = (unit_of(start), unit_of(item[1]), item[2])
                if pair in seen:
                    continue
                seen.add(pair)
                paths.append(item)
                if len(paths) == PATHS_PER_CLOCK:
                    break
            report.write(f"\n== {clock}: worst {paths[0][0]:.2f} ns ({1000.0 / paths[0][0]:.1f} MHz), "
                         f"{len(worst[clock])} endpoints\n")
            for total, name, port_name, driver, net, user in paths:
                steps = trace(driver, clock)
                routing = net_delay(net, user)
                for (cell_name, output), input_port, previous in steps:
                    if previous is not None:
                        cell = ctx.cells[cell_name]
                        net_in = port_map(cell)[input_port].net
                        user_in = find_user(net_in, cell_name, input_port)
                        routing += net_delay(net_in, user_in)
                logic = total - routing
                units = []
                for (cell_name, _), _, _ in steps:
                    if not units or units[-1] != unit_of(cell_name):
                        units.append(unit_of(cell_name))
                if units[-1] != unit_of(name):
                    units.append(unit_of(name))
                report.write(f"  {total:6.2f} ns  logic {logic:5.2f}  routing {routing:5.2f}  "
                             f"{len(steps)} cells\n")
                report.write(f"    from {steps[0][0][0]}.{steps[0][0][1]}\n")
                report.write(f"    to   {name}.{port_name}\n")
                report.write(f"    units {' > '.join(units)}\n")
                # PATH_STEPS=1 lists the cells of each path
                if os.environ.get("PATH_STEPS") == "1":
                    for (cell_name, output), input_port, _ in steps:
                        report.write(f"      {input_port or '-':>4} > {cell_name}.{output}\n")
    print(f"placed_paths: {sum(len(v) for v in worst.values())} endpoints timed, {unmatched} net users not found, report in {out}")

    # CRITICAL_NETS=file lists the nets of every path longer than CRITICAL_FRACTION of its
    # clock's period, the periods taken from the FREQUENCY lines of CRITICAL_LPF (the
    # derived.lpf of the run), for a timing-driven route of those nets alone
    # (scripts/route_settings.py, REROUTE_NETS)
    if os.environ.get("CRITICAL_NETS"):
        fraction = float(os.environ.get("CRITICAL_FRACTION", "0.9"))
        periods = {}
        with open(os.environ["CRITICAL_LPF"]) as lpf:
            for line in lpf:
                parts = line.split()
                if len(parts) >= 4 and parts[0] == "FREQUENCY" and parts[1] == "NET":
                    periods[parts[2].strip('"')] = 1000.0 / float(parts[3])
        missing = [clock for clock in worst if clock not in periods]
        if missing:
            raise RuntimeError(f"no period for {', '.join(missing)} in {os.environ['CRITICAL_LPF']}")
        chosen = set()
        counts = {}
        for clock, items in worst.items():
            limit = fraction * periods[clock]
            for total, name, port_name, driver, net, user in items:
                if total <= limit:
                    continue
                counts[clock] = counts.get(clock, 0) + 1
                chosen.add(net.name)
                for (cell_name, output), input_port, previous in trace(driver, clock):
                    if previous is not None:
                        chosen.add(port_map(ctx.cells[cell_name])[input_port].net.name)
        with open(os.environ["CRITICAL_NETS"], "w") as listing:
            for net_name in sorted(chosen):
                listing.write(f"{net_name}\n")
        for clock, count in sorted(counts.items()):
            print(f"placed_paths: {clock}: {count} endpoints over {fraction:.2f} of the period")
        print(f"placed_paths: {len(chosen)} nets on those paths in {os.environ['CRITICAL_NETS']}")


# Cell locations for the placement picture of a run that does not route
def write_locations():
    with open(os.path.join(out, "placed_cells.csv"), "w") as table:
        for name, cell in ctx.cells:
            if cell.bel is not None:
                loc = ctx.getBelLocation(cell.bel)
                table.write(f"{name},{loc.x},{loc.y}\n")


# A fault of this report must not end the run, so it is written into the report
try:
    write_locations()
except Exception as error:
    print(f"placed_paths: FAIL cell locations: {error}")

try:
    report_paths()
except Exception as error:
    with open(os.path.join(out, os.environ.get("PATHS_FILE", "placed_paths.txt")), "w") as report:
        report.write(f"placed_paths: FAIL {type(error).__name__}: {error}\n")
    print(f"placed_paths: FAIL {error}")
