#!/usr/bin/env python3
# Small netlists with the ports of rtl/qrb.sv for scan_enable.tcl: good, tied and plain
import re
import sys

CELL = "_ASAP7_75t_L"
CHAINS = 16


def ports(rtl):
    with open(rtl) as source:
        text = source.read()
    header = re.search(r"module\s+qrb\b.*?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"scan_enable_netlist: no port list of qrb in {rtl}")
    found = re.findall(r"\b(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)", header.group(1))
    if not found:
        sys.exit(f"scan_enable_netlist: no ports read from {rtl}")
    return [(direction, int(msb) if msb else None, name) for direction, _, msb, name in found]


def netlist(variant, rtl):
    declared = ports(rtl)
    lines = [f"module qrb ({', '.join(name for _, _, name in declared)});"]
    for direction, msb, name in declared:
        lines.append(f" {direction} {f'[{msb}:0] ' if msb is not None else ''}{name};")
    lines += [
        "",
        f" BUFx4{CELL} clock_buffer (.A(clk), .Y(clk_leaf));",
        f" ICGx1{CELL} clock_gate (.CLK(clk_leaf), .ENA(d2d_credit), .SE(scan_en), .GCLK(clk_gated));",
    ]

    # Two flops a chain, the second behind the clock gate
    for chain in range(CHAINS):
        previous = f"scan_in[{chain}]"
        for flop in range(2):
            output = f"scan_out[{chain}]" if flop else f"q_{chain}"
            clock = "clk_gated" if flop else "clk_leaf"
            name = f"\\u_chain{chain}.flop{flop} "
            if variant == "plain":
                lines.append(f" DFFHQNx1{CELL} {name} (.CLK({clock}), .D(d_{chain}_{flop}), .QN({output}));")
            else:
                # tied: one flop's SE on a constant, so scan_en never reaches it
                enable = "1'b0" if variant == "tied" and chain == 7 and flop == 1 else "scan_en"
                lines.append(f" SDFHx1{CELL} {name} (.CLK({clock}), .D(d_{chain}_{flop}), .SE({enable}),"
                             f" .SI({previous}), .QN({output}));")
            lines.append(f" INVx1{CELL} inverter_{chain}_{flop} (.A({output}), .Y(d_{chain}_{flop}));")
            previous = output
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("good", "tied", "plain"):
        sys.exit("usage: scan_enable_netlist.py good|tied|plain rtl/qrb.sv OUTPUT.v")
    with open(sys.argv[3], "w") as out:
        out.write(netlist(sys.argv[1], sys.argv[2]))
