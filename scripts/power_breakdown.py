#!/usr/bin/env python3
"""Breaks sign-off's power figure down by class and by unit, from its own per-instance table.

Reports on sign-off's output and computes no power: every figure is a sum of rows of the power
group's instances.tsv (internal, switching and leakage power of each instance at the typical corner,
on the workload's activity), or a rate from the activity that the power was computed with
(activity.tcl). The final netlist gives the connections: which cells form the clock network, which
unit a cell serves, what a hold buffer's chain serves and which register loads its own value back.

    power_breakdown.py SIGNOFF_DIR NETLIST OUT_DIR

SIGNOFF_DIR is a sign-off output folder (report.json, power/instances.tsv, activity/activity.tcl,
activity/run.log); NETLIST the layout's flat Verilog. OUT_DIR gets one text table per view and
summary.txt. Exits 1, with a FAIL line, where an input is missing, a line can't be read, an instance
of the table is not in the netlist (or the reverse), or the class sums miss sign-off's total.
"""

import collections
import csv
import json
import os
import re
import sys

# pins that drive a net; every other pin of a cell is read as an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# names that the router gives the cells it adds, by what added them
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "input", "output", "remap", "max_", "load_slew",
                   "clone", "gre_", "place", "dpl", "fanout", "buffer")
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
# the tree's buffers of release 1.4 are named clkbuf_*; cells on the clock network are found by
# connection, whatever their name


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, and the module's port names."""
    text = open(path).read()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        fail(f"no module header in {path}")
    ports = {p.strip() for p in module.group(1).split(",")}
    instances = {}
    body = text[module.end():]
    statements = body.split(";")
    for statement in statements:
        s = statement.strip()
        if not s or s.startswith(("input", "output", "wire", "endmodule", "assign", "//")):
            if s.startswith("assign"):
                fail(f"assign statement in the netlist, not handled: {s[:60]}")
            continue
        m = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", s, re.S)
        if not m:
            fail(f"netlist statement not read: {s[:80]}")
        cell, name, pins = m.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{.*?\}|.*?)\s*\)", pins, re.S):
            if net.startswith("{"):
                # a bus pin joined to a concatenation, most significant bit first
                bits = [b.strip().lstrip("\\").strip() for b in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, connections)
    bus_ports = set()
    for direction, rng, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            bus_ports.add(port.strip())
    return instances, ports | bus_ports


def read_activity(path):
    """{pin or port name: (toggles per second, share of time at 1)}."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        if not line.startswith('set "::so::activity'):
            continue
        m = pattern.match(line.rstrip("\n"))
        if not m:
            fail(f"activity line not read: {line[:80]}")
        activity[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out"))


def unit_of_name(name):
    if name.startswith("spare_"):
        return "spare cells"
    return name.split(".")[0] if "." in name else "top"


def stem(name):
    """A register's bank: its name without bit indexes and synthesis suffixes."""
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]", "", base)
    return base


def main():
    if len(sys.argv) != 4:
        fail("usage: power_breakdown.py SIGNOFF_DIR NETLIST OUT_DIR")
    signoff_dir, netlist_path, out_dir = sys.argv[1:]
    paths = {
        "report": os.path.join(signoff_dir, "report.json"),
        "instances": os.path.join(signoff_dir, "power", "instances.tsv"),
        "activity": os.path.join(signoff_dir, "activity", "activity.tcl"),
        "run": os.path.join(signoff_dir, "activity", "run.log"),
        "netlist": netlist_path,
    }
    for key, path in paths.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing or empty {key} file {path}")
    os.makedirs(out_dir, exist_ok=True)
    header = (f"# generated by scripts/power_breakdown.py from sign-off's power group output "
              f"({os.path.basename(os.path.normpath(signoff_dir))}) and the layout netlist; do not edit\n")

    report = json.load(open(paths["report"]))
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"sign-off's report has no figure {key}")
    power_mw = figures["power_mw"]
    macro_mw = figures["macro_power_mw"]

    run_log = open(paths["run"]).read()
    m = re.search(r"SIGNOFF clock clk (\S+) (\d+)", run_log)
    b = re.search(r"workload: (\d+) blocks in (\d+) cycles", run_log)
    if not m or not b:
        fail("the activity run's log gives no clk cycle count or block count")
    clk_period_ns, clk_cycles = float(m.group(1)), int(m.group(2))
    blocks, block_cycles = int(b.group(1)), int(b.group(2))

    instances, ports = read_netlist(paths["netlist"])
    activity = read_activity(paths["activity"])

    rows = {}
    with open(paths["instances"]) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                parts = [float(row[k]) * 1e3 for k in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (KeyError, ValueError, TypeError):
                fail(f"instance row not read: {row}")
            if abs(sum(parts[:3]) - parts[3]) > 1e-6 + 1e-6 * abs(parts[3]):
                fail(f"{row['instance']}: internal, switching and leakage do not add up to its total")
            rows[row["instance"]] = (row["cell"], *parts[:3])
    # fill, decap and tap cells are in the power table but not in the netlist; they must draw nothing
    missing = set(rows) - set(instances)
    fill_rows = {n for n in missing if rows[n][0].startswith(FILL_PREFIXES)}
    if any(abs(sum(rows[n][1:])) > 0 for n in fill_rows):
        fail("a fill, decap or tap cell has power in the table")
    missing -= fill_rows
    for n in fill_rows:
        del rows[n]
    extra = {n for n in set(instances) - set(rows) if not instances[n][0].startswith(FILL_PREFIXES)}
    if missing or extra:
        fail(f"{len(missing)} instances of the power table are not in the netlist (such as "
             f"{sorted(missing)[:3]}), {len(extra)} netlist instances have no power row (such as {sorted(extra)[:3]})")

    def is_port(net):
        return net in ports or re.sub(r"\[\d+\]$", "", net) in ports

    # connections
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def kind(cell):
        if cell.startswith("fakeram"):
            return "sram"
        if cell.startswith("ICG"):
            return "gate"
        if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
            return "register"
        if cell.startswith(FILL_PREFIXES):
            return "fill"
        return "logic"

    # the clock network: nets reached from the clock ports through buffers, inverters and gates
    clock_ports = [p for p in ("clk", "pclk") if p in ports]
    if len(clock_ports) != 2:
        fail("the netlist lacks the ports clk and pclk")
    clock_nets = set()
    tree_cells = set()
    frontier = list(clock_ports)
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            cell, pins = instances[name]
            k = kind(cell)
            if k == "gate" and pin == "CLK":
                frontier.append(pins["GCLK"])
            elif k == "logic" and cell.startswith(("BUF", "INV")) and pin == "A":
                tree_cells.add(name)
                frontier.append(pins["Y"])

    def clock_sinks(net, seen=None):
        """Registers, gates and SRAMs that a clock net reaches through the tree's buffers only."""
        found = []
        stack = [net]
        while stack:
            n = stack.pop()
            for name, pin in loads[n]:
                if name in tree_cells:
                    stack.append(instances[name][1]["Y"])
                else:
                    found.append((name, pin))
        return found

    # class of every instance
    def class_of(name, cell):
        k = kind(cell)
        if name.startswith("spare_"):
            return "spare cells"
        if k == "sram":
            return "SRAM model"
        if k == "fill":
            return "fill"
        if k == "gate":
            return "clock gates"
        if k == "register":
            return "registers"
        if name in tree_cells:
            return "tree buffers"
        if name.startswith("hold"):
            return "hold buffers"
        if name.startswith(REPAIR_PREFIXES):
            return "repair cells"
        return "combinational"

    classes = {name: class_of(name, rows[name][0]) for name in rows}

    # unit of each register, SRAM and synthesized gate by name; of the rest by what it serves
    unit = {}
    for name, (cell, pins) in instances.items():
        if kind(cell) in ("register", "sram") or (kind(cell) == "gate" and "." in name):
            unit[name] = unit_of_name(name)
    # clock cells: the unit of all registers and SRAMs behind them, else the shared trunk
    def behind(name):
        units = set()
        cell, pins = instances[name]
        out = pins.get("GCLK") or pins.get("Y")
        stack = [out]
        seen = set()
        while stack:
            n = stack.pop()
            if n in seen:
                continue
            seen.add(n)
            for load, pin in loads[n]:
                lcell, lpins = instances[load]
                lk = kind(lcell)
                if load in tree_cells:
                    stack.append(lpins["Y"])
                elif lk == "gate" and pin == "CLK":
                    stack.append(lpins["GCLK"])
                elif lk in ("register", "sram"):
                    units.add("spare" if load.startswith("spare_") else unit_of_name(load))
        units.discard("spare")
        return units
    for name in tree_cells | {n for n in instances if kind(instances[n][0]) == "gate" and n not in unit
                              and not n.startswith("spare_")}:
        units = behind(name)
        unit[name] = units.pop() if len(units) == 1 else "clock trunk"
    # data cells: the unit of the nearest register, SRAM or output port that they feed
    level = collections.deque()
    net_unit = {}
    for name, (cell, pins) in instances.items():
        if kind(cell) in ("register", "sram"):
            for pin, net in pins.items():
                if not is_output(cell, pin) and net not in clock_nets and net not in net_unit:
                    net_unit[net] = unit_of_name(name) if not name.startswith("spare_") else "spare cells"
                    level.append(net)
    # clock gates' enables and test enables belong to the unit of the gate
    for name, (cell, pins) in instances.items():
        if kind(cell) == "gate" and name in unit:
            for pin in ("ENA", "SE"):
                net = pins.get(pin)
                if net and net not in net_unit and net not in clock_nets:
                    net_unit[net] = unit[name]
                    level.append(net)
    while level:
        net = level.popleft()
        source = driver.get(net)
        if not source:
            continue
        name, _ = source
        cell, pins = instances[name]
        if kind(cell) in ("register", "sram") or name in unit:
            continue
        unit[name] = net_unit[net]
        for pin, n in pins.items():
            if not is_output(cell, pin) and n not in net_unit and n not in clock_nets:
                net_unit[n] = unit[name]
                level.append(n)
    # cells that feed only output ports
    for name, (cell, pins) in instances.items():
        if name not in unit:
            unit[name] = "spare cells" if name.startswith("spare_") else ("output ports" if kind(cell) == "logic" else "none")

    # ---- by class
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in rows.items():
        c = classes[name]
        entry = by_class[c]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    cell_total = sum(v[1] + v[2] + v[3] for c, v in by_class.items() if c != "SRAM model")
    model_total = sum(v[1] + v[2] + v[3] for c, v in by_class.items() if c == "SRAM model")
    estimate = macro_mw - model_total
    total = cell_total + model_total + estimate
    if abs(total - power_mw) > 0.01:
        fail(f"the classes add up to {total:.3f} mW, sign-off reports {power_mw:.3f} mW")
    leakage_total = sum(v[3] for c, v in by_class.items() if c != "SRAM model")

    order = ["tree buffers", "clock gates", "registers", "combinational", "repair cells", "hold buffers",
             "spare cells", "fill"]
    with open(os.path.join(out_dir, "by_class.txt"), "w") as out:
        out.write(header)
        out.write(f"{'class':<34}{'cells':>8}{'dynamic mW':>12}{'leakage mW':>12}{'total mW':>10}{'share':>8}\n")
        for c in order:
            if c not in by_class:
                continue
            v = by_class[c]
            out.write(f"{c:<34}{v[0]:>8}{v[1] + v[2]:>12.3f}{v[3]:>12.3f}{v[1] + v[2] + v[3]:>10.3f}"
                      f"{(v[1] + v[2] + v[3]) / cell_total:>8.1%}\n")
        out.write(f"{'standard cells (power - macros)':<34}{'':>8}{cell_total - leakage_total:>12.3f}"
                  f"{leakage_total:>12.3f}{cell_total:>10.3f}\n")
        v = by_class["SRAM model"]
        out.write(f"{'SRAM model (clock-pin energy)':<34}{v[0]:>8}{v[1] + v[2]:>12.3f}{v[3]:>12.3f}{model_total:>10.3f}\n")
        out.write(f"{'SRAM estimate (specification)':<34}{'':>8}{'':>12}{'':>12}{estimate:>10.3f}\n")
        out.write(f"{'total (sign-off power_mw)':<34}{'':>8}{'':>12}{'':>12}{total:>10.3f}\n")

    # ---- by unit, the flow's cells in rows of their own
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, (cell, internal, switching, leakage) in rows.items():
        c = classes[name]
        if c in ("fill", "SRAM model"):
            continue
        if c in ("registers", "clock gates", "combinational"):
            row = "synthesized " + c
        else:
            row = c
        entry = by_unit[unit[name]][row]
        entry[0] += 1
        entry[1] += internal + switching + leakage
    with open(os.path.join(out_dir, "by_unit.txt"), "w") as out:
        out.write(header)
        out.write(f"{'unit / row':<40}{'cells':>8}{'mW':>10}\n")
        ranked = sorted(by_unit, key=lambda u: -sum(v[1] for v in by_unit[u].values()))
        for u in ranked:
            rows_u = by_unit[u]
            out.write(f"{u:<40}{sum(v[0] for v in rows_u.values()):>8}{sum(v[1] for v in rows_u.values()):>10.3f}\n")
            for r in ("synthesized registers", "synthesized clock gates", "synthesized combinational",
                      "tree buffers", "repair cells", "hold buffers", "spare cells"):
                if r in rows_u:
                    out.write(f"  {r:<38}{rows_u[r][0]:>8}{rows_u[r][1]:>10.3f}\n")

    clk_rate = activity.get("clk", (0, 0))[0]
    if clk_rate <= 0:
        fail("no activity on clk")
    cycles_per_second = clk_rate / 2

    # ---- clock gates: enable duty by unit and bank
    gates = [n for n in instances if kind(instances[n][0]) == "gate" and not n.startswith("spare_")]
    gate_rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    gate_of = {}
    for g in gates:
        sinks = []
        stack = [instances[g][1]["GCLK"]]
        while stack:
            n = stack.pop()
            for load, pin in loads[n]:
                if load in tree_cells:
                    stack.append(instances[load][1]["Y"])
                elif kind(instances[load][0]) == "register":
                    sinks.append(load)
                    gate_of[load] = g
                elif kind(instances[load][0]) == "gate":
                    gate_of.setdefault(load, g)
        banks = collections.Counter(stem(s) for s in sinks)
        bank = banks.most_common(1)[0][0] if banks else "(gates only)"
        key = (unit[g], bank)
        clk_in = activity.get(f"{g}.CLK")
        clk_out = activity.get(f"{g}.GCLK")
        if clk_in is None or clk_out is None:
            fail(f"no activity on the pins of clock gate {g}")
        duty = clk_out[0] / clk_in[0] if clk_in[0] > 0 else 0.0
        power = sum(rows[g][1:]) 
        entry = gate_rows[key]
        entry[0] += 1
        entry[1] += len(sinks)
        entry[2] += duty * max(len(sinks), 1)
        entry[3] += power
    with open(os.path.join(out_dir, "clock_gates.txt"), "w") as out:
        out.write(header)
        out.write("Enable duty: clock pulses let through per pulse at the gate's input, weighted by registers.\n")
        out.write(f"{'unit':<14}{'bank':<44}{'gates':>6}{'registers':>10}{'duty':>8}{'gate mW':>9}\n")
        for (u, bank), v in sorted(gate_rows.items(), key=lambda kv: (kv[0][0], -kv[1][1])):
            out.write(f"{u:<14}{bank:<44}{v[0]:>6}{v[1]:>10}{v[2] / max(v[1], 1):>8.3f}{v[3]:>9.3f}\n")

    # ---- registers: clocked while they keep their value
    def loads_back(register):
        """Whether the register's output reaches its own data pin within three cells (an enable kept
        as a feedback multiplexer)."""
        cell, pins = instances[register]
        out = pins.get("QN") or pins.get("Q")
        target = pins.get("D")
        if not out or not target:
            return False
        seen = {out}
        frontier = [out]
        for _ in range(3):
            following = []
            for n in frontier:
                for load, pin in loads[n]:
                    lcell, lpins = instances[load]
                    if kind(lcell) != "logic":
                        continue
                    for p, o in lpins.items():
                        if is_output(lcell, p):
                            if o == target:
                                return True
                            if o not in seen:
                                seen.add(o)
                                following.append(o)
            frontier = following
        return False

    register_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kept_bound = 0.0
    for name, (cell, pins) in instances.items():
        if kind(cell) != "register":
            continue
        if name.startswith("spare_"):
            continue
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock is None or output is None:
            fail(f"no activity on the clock or output of register {name}")
        clocked = clock[0] / clk_rate if name.split(".")[0] != "u_apb_bridge" else clock[0] / clk_rate
        changed = output[0] / cycles_per_second
        kept = max(0.0, clocked - changed)
        if name in gate_of:
            how = "gated"
        elif loads_back(name):
            how = "ungated, feedback multiplexer"
        else:
            how = "ungated, no enable"
        internal = rows[name][1]
        bound = internal * kept / clocked if clocked > 0 else 0.0
        entry = register_rows[(unit_of_name(name), stem(name), how)]
        entry[0] += 1
        entry[1] += clocked
        entry[2] += changed
        entry[3] += sum(rows[name][1:])
        entry[4] += bound
    with open(os.path.join(out_dir, "registers_kept.txt"), "w") as out:
        out.write(header)
        out.write("Per bank: share of core cycles in which the clock pin pulses (clocked), in which the value\n")
        out.write("changes (changed), and the difference (clocked while keeping its value). 'bound' is the\n")
        out.write("registers' internal power times kept/clocked: what a perfect gate could take off the\n")
        out.write("registers themselves, before the tree.\n")
        out.write(f"{'unit':<14}{'bank':<40}{'how clocked':<32}{'regs':>6}{'clocked':>8}{'changed':>8}"
                  f"{'kept':>7}{'mW':>8}{'bound':>8}\n")
        totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for (u, bank, how), v in sorted(register_rows.items(), key=lambda kv: -kv[1][4]):
            n = v[0]
            totals[how][0] += n
            totals[how][1] += v[3]
            totals[how][2] += v[4]
            if v[4] < 0.005 and how == "gated":
                continue
            out.write(f"{u:<14}{bank:<40}{how:<32}{n:>6}{v[1] / n:>8.3f}{v[2] / n:>8.3f}"
                      f"{(v[1] - v[2]) / n:>7.3f}{v[3]:>8.3f}{v[4]:>8.3f}\n")
        out.write("\ntotals by how the register is clocked (gated banks under 0.005 mW of bound are left out above)\n")
        for how, v in sorted(totals.items()):
            out.write(f"  {how:<32}{v[0]:>6} registers{v[1]:>9.3f} mW, bound{v[2]:>8.3f} mW\n")
            kept_bound += v[2]

    # ---- the tree: what gates at the root could stop, at best
    # A tree buffer can stop in a cycle only where every sink behind it is idle; its idle share is at
    # most the least idle share of its sinks. SRAMs and spare flops never stop.
    idle_cache = {}

    def idle(net):
        if net in idle_cache:
            return idle_cache[net]
        least = 1.0
        for load, pin in loads[net]:
            lcell, lpins = instances[load]
            lk = kind(lcell)
            if load in tree_cells:
                value = idle(lpins["Y"])
            elif lk == "gate" and pin == "CLK":
                a = activity[f"{load}.CLK"][0]
                value = 1.0 - (activity[f"{load}.GCLK"][0] / a if a > 0 else 0.0)
            elif lk == "register":
                if load.startswith("spare_"):
                    value = 0.0
                else:
                    output = activity.get(f"{load}.QN") or activity.get(f"{load}.Q")
                    value = max(0.0, 1.0 - output[0] / cycles_per_second)
            elif lk == "sram":
                value = 0.0
            else:
                value = 0.0
            least = min(least, value)
        idle_cache[net] = least
        return least

    sys.setrecursionlimit(10000)
    tree_bound = 0.0
    tree_power = {"always on": 0.0, "behind gates": 0.0}
    for name in tree_cells:
        cell, pins = instances[name]
        p = sum(rows[name][1:])
        # behind a gate when some gate lies between it and the port
        net = pins["A"]
        gated = False
        for _ in range(64):
            src = driver.get(net)
            if not src:
                break
            scell = instances[src[0]][0]
            if kind(scell) == "gate":
                gated = True
                break
            net = instances[src[0]][1].get("A")
            if net is None:
                break
        tree_power["behind gates" if gated else "always on"] += p
        if not gated:
            tree_bound += p * idle(pins["Y"])
    gate_bound = 0.0
    for g in gates:
        # a gate's own clock-pin power stops where its input branch stops; bound by its own idle share
        a = activity[f"{g}.CLK"][0]
        # the branch above a gate stops only if its sinks all idle: counted in tree_bound
    # ---- hold buffers by what they serve
    # A chain is followed forward through hold buffers and logic to the registers, SRAM pins or ports
    # that it reaches, and backward through logic to the registers, SRAMs or ports that feed it, a few
    # cells deep.
    def chain_source(name, depth=14, most=400):
        found = set()
        frontier = [instances[name][1]["A"]]
        seen = set(frontier)
        for _ in range(depth):
            following = []
            for net in frontier:
                if is_port(net):
                    found.add(("port", net))
                    continue
                src = driver.get(net)
                if not src:
                    continue
                sname = src[0]
                scell, spins = instances[sname]
                sk = kind(scell)
                if sk in ("register", "sram", "gate"):
                    found.add((sk, sname))
                    continue
                for p, n in spins.items():
                    if not is_output(scell, p) and n not in seen and n not in clock_nets:
                        seen.add(n)
                        following.append(n)
            frontier = following[:most]
        return found

    def chain_ends(name, depth=8, most=400):
        ends = set()
        frontier = [instances[name][1]["Y"]]
        seen = set(frontier)
        for _ in range(depth):
            following = []
            for net in frontier:
                if is_port(net):
                    ends.add(("port", net, ""))
                for load, pin in loads[net]:
                    lcell, lpins = instances[load]
                    lk = kind(lcell)
                    if lk != "logic":
                        ends.add((lk, load, pin))
                        continue
                    for p, o in lpins.items():
                        if is_output(lcell, p) and o not in seen:
                            seen.add(o)
                            following.append(o)
            frontier = following[:most]
        return ends

    hold_rows = collections.defaultdict(lambda: [0, 0.0, set()])
    for name in rows:
        if classes[name] != "hold buffers":
            continue
        sources = chain_source(name)
        ends = chain_ends(name)
        end_kinds = {k for k, _, _ in ends}
        end_pins = {p for _, _, p in ends}
        source_ports = sorted(n for k, n in sources if k == "port")
        if any(p.startswith("pix_") for p in source_ports):
            category = "pixel input"
        elif source_ports:
            category = f"other input ({source_ports[0].split('_')[0]}_)"
        elif "sram" in end_kinds:
            category = "SRAM inputs"
        elif end_pins <= {"SI"}:
            category = "scan shift path"
        elif "register" in end_kinds:
            category = "register to register"
        else:
            category = "into logic"
        entry = hold_rows[category]
        entry[0] += 1
        entry[1] += sum(rows[name][1:])
        for k, load, pin in ends:
            entry[2].add(f"{load}/{pin}")
    with open(os.path.join(out_dir, "hold_buffers.txt"), "w") as out:
        out.write(header)
        out.write(f"{'what the chain serves':<34}{'buffers':>8}{'endpoints':>10}{'mW':>9}\n")
        for category, v in sorted(hold_rows.items(), key=lambda kv: -kv[1][1]):
            out.write(f"{category:<34}{v[0]:>8}{len(v[2]):>10}{v[1]:>9.3f}\n")
        out.write(f"{'all':<34}{sum(v[0] for v in hold_rows.values()):>8}{'':>10}"
                  f"{sum(v[1] for v in hold_rows.values()):>9.3f}\n")

    # ---- SRAM accesses per block
    with open(os.path.join(out_dir, "sram_accesses.txt"), "w") as out:
        out.write(header)
        out.write(f"Workload: {blocks} blocks in {block_cycles} cycles from first to last output; the activity "
                  f"covers {clk_cycles} core cycles of {clk_period_ns} ns.\n")
        out.write("Accesses per block = share of cycles with the pin at 1 x cycles / blocks (ce_in for all "
                  "accesses, we_in for writes).\n")
        out.write(f"{'SRAM':<44}{'accesses/block':>16}{'writes/block':>14}{'reads/block':>13}{'model mW':>10}\n")
        for name in sorted(n for n in instances if kind(instances[n][0]) == "sram"):
            ce = activity.get(f"{name}.ce_in")
            we = activity.get(f"{name}.we_in")
            if ce is None or we is None:
                fail(f"no activity on {name}'s ce_in or we_in")
            per_block = clk_cycles / blocks
            accesses = ce[1] * per_block
            writes = we[1] * per_block
            out.write(f"{name:<44}{accesses:>16.2f}{writes:>14.2f}{accesses - writes:>13.2f}"
                      f"{sum(rows[name][1:]):>10.3f}\n")

    # ---- summary and bounds
    tree = by_class["tree buffers"]
    with open(os.path.join(out_dir, "summary.txt"), "w") as out:
        out.write(header)
        out.write(f"sign-off power_mw {power_mw:.3f}, macro_power_mw {macro_mw:.3f}, "
                  f"standard cells {cell_total:.3f} mW (cell_power_mw)\n")
        out.write(f"SRAM model (instances) {model_total:.3f} mW, SRAM estimate {estimate:.3f} mW\n")
        out.write(f"tree buffers always on {tree_power['always on']:.3f} mW, behind gates "
                  f"{tree_power['behind gates']:.3f} mW\n")
        out.write(f"bound, gating registers that keep their value (registers only): {kept_bound:.3f} mW\n")
        out.write(f"bound, stopping always-on tree buffers whose sinks are all idle: {tree_bound:.3f} mW\n")
        hold_total = sum(v[1] for v in hold_rows.values())
        out.write(f"hold buffers {hold_total:.3f} mW in all; on the pixel input "
                  f"{hold_rows['pixel input'][1] if 'pixel input' in hold_rows else 0.0:.3f} mW\n")
    print(open(os.path.join(out_dir, "summary.txt")).read(), end="")
    print(f"PASS power breakdown: classes add up to sign-off's {power_mw:.3f} mW; tables in {out_dir}")


if __name__ == "__main__":
    main()
