#!/usr/bin/env python3
"""Pin plan of comb_top on the LFE5U-85F in CABGA554: checks it against the
Trellis I/O database and writes the LPF, or checks the committed copies."""

import argparse
import json
import os
import re
import sys

PACKAGE = "CABGA554"
DATABASES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database",
             "/usr/share/fpga-trellis/database"]
DEVICE_DATABASE = "ECP5/LFE5U-85F/iodb.json"
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

# port, pin, I/O standard, direction, required pin function
DAC = [("dac_data[0]", "D4"), ("dac_data[1]", "D2"), ("dac_data[2]", "F2"),
       ("dac_data[3]", "F5"), ("dac_data[4]", "J6"), ("dac_data[5]", "K5"),
       ("dac_data[6]", "K4"), ("dac_clock", "H3"), ("dac_data[7]", "K2"),
       ("dac_data[8]", "L2"), ("dac_data[9]", "N1"), ("dac_data[10]", "P4"),
       ("dac_data[11]", "R4"), ("dac_data[12]", "V4"), ("dac_data[13]", "W4")]

PLAN = (
    [("ref_clk", "C2", "LVDS", "input", "ULC_GPLL0T_IN")]
    + [(port, pin, "LVDS", "output", None) for port, pin in DAC]
    + [("link_tx_data[0]", "D23", "LVDS", "output", None),
       ("link_tx_clk", "D25", "LVDS", "output", None),
       ("link_tx_data[1]", "F25", "LVDS", "output", None),
       ("link_tx_data[2]", "F22", "LVDS", "output", None),
       ("link_rx_clk", "H24", "LVDS", "input", "PCLKT3_1"),
       ("link_rx_data[0]", "K25", "LVDS", "input", None),
       ("link_rx_data[1]", "L25", "LVDS", "input", None),
       ("link_rx_data[2]", "N26", "LVDS", "input", None),
       ("flux_sync", "P21", "LVCMOS25", "input", None),
       ("rgmii_rx_clk", "D13", "LVCMOS25", "input", "PCLKT1_0"),
       ("rgmii_rxd[0]", "C13", "LVCMOS25", "input", None),
       ("rgmii_rxd[1]", "C14", "LVCMOS25", "input", None),
       ("rgmii_rxd[2]", "B13", "LVCMOS25", "input", None),
       ("rgmii_rxd[3]", "B14", "LVCMOS25", "input", None),
       ("rgmii_rx_ctl", "A14", "LVCMOS25", "input", None),
       ("rgmii_tx_clk", "A15", "LVCMOS25", "output", None),
       ("rgmii_txd[0]", "D16", "LVCMOS25", "output", None),
       ("rgmii_txd[1]", "E16", "LVCMOS25", "output", None),
       ("rgmii_txd[2]", "B16", "LVCMOS25", "output", None),
       ("rgmii_txd[3]", "C16", "LVCMOS25", "output", None),
       ("rgmii_tx_ctl", "A16", "LVCMOS25", "output", None),
       ("phy_reset_n", "A17", "LVCMOS25", "output", None),
       ("mdc", "B17", "LVCMOS25", "output", None),
       ("mdio", "C17", "LVCMOS25", "inout", None),
       ("led[0]", "E8", "LVCMOS33", "output", None),
       ("led[1]", "D8", "LVCMOS33", "output", None),
       ("led[2]", "D9", "LVCMOS33", "output", None),
       ("led[3]", "C9", "LVCMOS33", "output", None)]
)

# Bank of every port group, from the architecture's pin and bank table
BANKS = {
    "ref_clk": {7}, "dac_data": {6, 7}, "dac_clock": {6, 7},
    "link_tx_data": {2}, "link_tx_clk": {2}, "link_rx_data": {3}, "link_rx_clk": {3},
    "flux_sync": {2, 3}, "rgmii_rx_clk": {1}, "rgmii_rxd": {1}, "rgmii_rx_ctl": {1},
    "rgmii_tx_clk": {1}, "rgmii_txd": {1}, "rgmii_tx_ctl": {1}, "phy_reset_n": {1},
    "mdc": {1}, "mdio": {1}, "led": {0},
}

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

# Clock nets after synthesis at P=2, where syn, eth and link_tx share eth_clk
CLOCKS = [
    ("PORT", "ref_clk", "125"),
    ("NET", "clocks.clk_250", "250"),
    ("NET", "dac_edge_clk[0]", "250"),
    ("NET", "dac_edge_clk[1]", "250"),
    ("NET", "dac_slow_clk", "125"),
    ("NET", "eth_clk", "125"),
    ("NET", "eth_clk90", "125"),
    ("NET", "ctrl_clk", "62.5"),
    ("NET", "osc_clk", "38.75"),
    ("PORT", "link_rx_clk", "125"),
    ("PORT", "rgmii_rx_clk", "125"),
]

# Serializer bits in bank 7 use dac_edge_clk[1], bit 14 is the clock
EDGE_ORDER = [f"dac_data[{i}]" for i in range(14)] + ["dac_clock"]


def port_group(port):
    return port.split("[")[0]


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    sites = {}
    for entry in database["pio_metadata"]:
        sites[(entry["row"], entry["col"], entry["pio"])] = entry
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        site = sites.get((location["row"], location["col"], location["pio"]))
        if site is None:
            raise SystemExit(f"pinplan: {pin} has no PIO entry in {path}")
        pins[pin] = dict(site, pin=pin)
    return pins


def top_ports(path):
    """Every bit of every port of comb_top, from its header."""
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module comb_top"):text.index(");", text.index(") ("))]
    ports = []
    for match in re.finditer(r"(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):0\])?\s*(\w+)", header):
        name = match.group(4)
        if match.group(2):
            ports += [f"{name}[{i}]" for i in range(int(match.group(3)) + 1)]
        else:
            ports.append(name)
    if not ports:
        raise SystemExit(f"pinplan: no ports found in {path}")
    return ports


def check(pins, ports, edge_select):
    errors = []
    used = {}
    bank_voltage = {}
    planned = [entry[0] for entry in PLAN]

    for port in ports:
        if planned.count(port) != 1:
            errors.append(f"{port} has {planned.count(port)} pins")
    for port in planned:
        if port not in ports:
            errors.append(f"{port} is not a port of comb_top")

    for port, pin, standard, direction, function in PLAN:
        site = pins.get(pin)
        if site is None:
            errors.append(f"{port}: {pin} is not a bonded pin of {PACKAGE}")
            continue
        bank = site["bank"]
        if bank not in BANKS[port_group(port)]:
            errors.append(f"{port}: {pin} is in bank {bank}, expected {sorted(BANKS[port_group(port)])}")
        if function and site.get("function") != function:
            errors.append(f"{port}: {pin} is {site.get('function') or 'a plain I/O'}, expected {function}")
        claimed = [pin]
        if standard == "LVDS":
            if direction == "output" and bank not in LVDS_OUTPUT_BANKS:
                errors.append(f"{port}: bank {bank} has no true LVDS outputs")
            if site["pio"] != "A":
                errors.append(f"{port}: {pin} is PIO {site['pio']}, LVDS needs the A pin of a pair")
            else:
                complement = [other for other, entry in pins.items()
                              if (entry["row"], entry["col"], entry["pio"]) == (site["row"], site["col"], "B")]
                if not complement:
                    errors.append(f"{port}: the complement of {pin} is not bonded")
                claimed += complement
        for claim in claimed:
            if claim in used:
                errors.append(f"{port}: {claim} is already used by {used[claim]}")
            used[claim] = port
        voltage = VCCIO[standard]
        if bank_voltage.setdefault(bank, (voltage, port))[0] != voltage:
            errors.append(f"{port}: {standard} needs {voltage} V but bank {bank} is at "
                          f"{bank_voltage[bank][0]} V for {bank_voltage[bank][1]}")

    plan_pins = {entry[0]: entry[1] for entry in PLAN}
    expected = 0
    for bit, port in enumerate(EDGE_ORDER):
        site = pins.get(plan_pins.get(port))
        if site is not None and site["bank"] == 7:
            expected |= 1 << bit
    if edge_select is None:
        errors.append("DAC_EDGE_SELECT not found in comb_top")
    elif edge_select != expected:
        errors.append(f"DAC_EDGE_SELECT is 15'h{edge_select:04x}, the pin plan needs 15'h{expected:04x}")
    return errors


def edge_select_value(path):
    with open(path) as handle:
        match = re.search(r"DAC_EDGE_SELECT\s*=\s*15'h([0-9a-fA-F_]+)", handle.read())
    return int(match.group(1).replace("_", ""), 16) if match else None


def lpf_text(pins):
    lines = ["# generated by flow/pinplan.py, do not edit", ""]
    lines.append("# Clocks")
    for kind, name, frequency in CLOCKS:
        lines.append(f'FREQUENCY {kind} "{name}" {frequency} MHz;')
    groups = [
        ("Reference clock", ["ref_clk"]),
        ("DAC", ["dac_data", "dac_clock"]),
        ("Link out", ["link_tx_clk", "link_tx_data"]),
        ("Link in", ["link_rx_clk", "link_rx_data"]),
        ("Flux-ramp sync", ["flux_sync"]),
        ("RGMII receive", ["rgmii_rx_clk", "rgmii_rxd", "rgmii_rx_ctl"]),
        ("RGMII transmit and management",
         ["rgmii_tx_clk", "rgmii_txd", "rgmii_tx_ctl", "phy_reset_n", "mdc", "mdio"]),
        ("Status LEDs", ["led"]),
    ]
    for title, members in groups:
        lines += ["", f"# {title}"]
        for port, pin, standard, _direction, _function in PLAN:
            if port_group(port) in members:
                lines.append(f'LOCATE COMP "{port}" SITE "{pin}";')
                lines.append(f'IOBUF PORT "{port}" IO_TYPE={standard};')
    return "\n".join(lines) + "\n"


def rst_table(pins):
    rows = [(port, pin, str(pins[pin]["bank"]), standard, direction)
            for port, pin, standard, direction, _function in PLAN]
    header = ("Port", "Pin", "Bank", "I/O standard", "Direction")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", help="iodb.json of the device, found in the Trellis install by default")
    parser.add_argument("--top", default=os.path.join(ROOT, "rtl/top/comb_top.sv"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints/comb_top.lpf"))
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--write", action="store_true", help="write the LPF instead of checking it")
    parser.add_argument("--rst", action="store_true", help="print the pin table for the interface document")
    args = parser.parse_args()

    database = args.database
    if database is None:
        found = [os.path.join(root, DEVICE_DATABASE) for root in DATABASES
                 if os.path.exists(os.path.join(root, DEVICE_DATABASE))]
        if not found:
            print(f"pinplan: no Trellis database in {', '.join(DATABASES)}", file=sys.stderr)
            return 1
        database = found[0]
    pins = load_pins(database)
    errors = check(pins, top_ports(args.top), edge_select_value(args.top))
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        return 1

    lpf = lpf_text(pins)
    table = rst_table(pins)
    if args.rst:
        sys.stdout.write(table)
        return 0
    if args.write:
        with open(args.lpf, "w") as handle:
            handle.write(lpf)
        print(f"pinplan: wrote {args.lpf}")
        return 0

    with open(args.lpf) as handle:
        if handle.read() != lpf:
            print(f"pinplan: {args.lpf} differs from the plan, run flow/pinplan.py --write", file=sys.stderr)
            return 1
    with open(args.doc) as handle:
        if table not in handle.read():
            print(f"pinplan: the Pins table in {args.doc} differs from the plan", file=sys.stderr)
            return 1
    print(f"pinplan: {len(PLAN)} pins checked, LPF and pin table agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
