# ------------------------------------------------------------------
# chain_order.py   scan chains of two netlists compared in order
# ------------------------------------------------------------------

import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\S+)", text)
    if not module:
        raise ValueError(f"{path} holds no module")
    cells = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net.startswith("{"):
                # A bus pin's concatenation lists its bits from the highest down
                bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.strip()
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS and not (master == "hbs_cluster" and pin.startswith("scan_out")):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def bus_members(text, name):
    members = []
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
        if match.group(3) == name:
            high, low = int(match.group(1)), int(match.group(2))
            members = [f"{name}[{index}]" for index in range(low, high + 1)]
    return members


def chains(path):
    cells, loads = read_netlist(path)
    with open(path) as handle:
        text = handle.read()
    ports = [f"scan_in[{index}]" for index in range(len(bus_members(text.replace("input", "output"), "scan_in")))]
    if not ports:
        raise ValueError(f"{path} has no scan_in port")
    found = {}
    for port in ports:
        order = []
        net = port
        seen = set()
        while True:
            # The next member is the one scan input, cluster chain or port
            # that the net reaches through buffers, delay cells and inverter
            # pairs
            next_hops = []
            pending = [(net, 0)]
            while pending:
                current, inverted = pending.pop()
                if current.startswith("scan_out[") and not inverted:
                    next_hops.append(("port", current))
                for name, pin in loads.get(current, []):
                    master, pins = cells[name]
                    if pin == "SCD" or (master == "hbs_cluster" and pin.startswith("scan_in")):
                        if not inverted:
                            next_hops.append((name, pin))
                    elif re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master):
                        pending.append((pins["X"], inverted))
                    elif re.match(r"sg13g2_inv_\d+$", master):
                        pending.append((pins["Y"], 1 - inverted))
            if len(next_hops) != 1:
                raise ValueError(f"{path}: chain from {port} forks or ends at {net} ({len(next_hops)} next members)")
            name, pin = next_hops[0]
            if name == "port":
                order.append(pin)
                break
            if (name, pin) in seen:
                raise ValueError(f"{path}: chain from {port} loops at {name}")
            seen.add((name, pin))
            order.append(f"{name}/{pin}")
            master, pins = cells[name]
            if master == "hbs_cluster":
                net = pins["scan_out" + pin[len("scan_in"):]]
            else:
                net = pins["Q"]
        found[port] = order
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chain_order.py BASE_NETLIST NEW_NETLIST")
    try:
        base = chains(sys.argv[1])
        new = chains(sys.argv[2])
    except (OSError, ValueError, KeyError) as error:
        print(f"chain order: {error}")
        print("FAIL")
        sys.exit(2)
    differ = [port for port in base if base[port] != new.get(port)] + [port for port in new if port not in base]
    members = sum(len(order) - 1 for order in base.values())
    print(f"FIGURE scan_order_chains {len(base)}")
    print(f"FIGURE scan_order_members {members}")
    for port in differ[:10]:
        old, now = base.get(port, []), new.get(port, [])
        at = next((index for index, (a, b) in enumerate(zip(old, now)) if a != b), min(len(old), len(now)))
        print(f"  {port}: member {at} is {old[at] if at < len(old) else 'none'} in the base, "
              f"{now[at] if at < len(now) else 'none'} now")
    if differ:
        print(f"FAIL  {len(differ)} of {len(base)} chains differ in order or length")
        sys.exit(1)
    print(f"pass  {len(base)} chains with {members} members, in the same order")
    print("PASS")


main()
