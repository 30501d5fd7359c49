import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def instances(netlist):
    for match in INSTANCE.finditer(netlist):
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), net_name(match.group(2)), pins


# the checker takes pad cells for boxes, so a port held by the job would end
# at the pad and never reach the core. The input pads of the held ports are
# written as buffers, which is their function in the I/O library
def open_pads(netlist, pads, label):
    pieces = []
    position = 0
    found = set()
    for match, master, name, pins in instances(netlist):
        pad = re.fullmatch(r"u_pad_(\w+)\.u_cell", name)
        if master != "sg13g2_IOPadIn" or pad is None or pad.group(1) not in pads:
            continue
        body = match.group(3).replace(".p2c(", ".X(").replace(".pad(", ".A(")
        pieces.append(netlist[position:match.start()])
        pieces.append(f" sg13g2_buf_1 \\{name} ({body});")
        position = match.end()
        found.add(pad.group(1))
    pieces.append(netlist[position:])
    missing = sorted(set(pads) - found)
    if missing:
        sys.exit(f"equiv_inputs: {label} has no input pad for {', '.join(missing)}")
    return "".join(pieces)


# every scan enable pin hangs, through buffers, on the test clock
# controller's scan enable register, which the functional mode holds at 0.
# The checker finds no proof of that constant on a design of this size, so
# the pins are tied low in the copy once each has been traced to the register.
# The register itself and the clock gates that it also drives stay as they are
# and are compared
def tie_scan_enables(netlist, register):
    buffer_input = {}
    register_found = False
    scan_pins = []
    for match, master, name, pins in instances(netlist):
        if master.startswith("sg13g2_buf_"):
            buffer_input[pins.get("X")] = pins.get("A")
        elif master.startswith("sg13g2_sdf"):
            scan_pins.append((name, pins.get("SCE")))
        if re.match(r"sg13g2_s?df", master) and pins.get("Q") == register:
            register_found = True
    if not register_found:
        sys.exit(f"equiv_inputs: no flip-flop of the netlist drives {register}")

    strays = []
    for name, net in scan_pins:
        seen = set()
        while net in buffer_input and net not in seen:
            seen.add(net)
            net = buffer_input[net]
        if net != register:
            strays.append(f"{name} ({net})")
    if strays:
        sys.exit(f"equiv_inputs: {len(strays)} scan enable pins do not hang on {register}: {', '.join(strays[:5])}")

    def tie(match):
        if not match.group(1).startswith("sg13g2_sdf"):
            return match.group(0)
        return re.sub(r"\.SCE\s*\((\\\S+\s|[^()\s]+)\s*\)", ".SCE(1'b0)", match.group(0))

    tied = re.sub(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(.*?\);", tie, netlist, flags=re.M | re.S)
    print(f"equiv_inputs: {len(scan_pins)} scan enable pins traced to {register} and tied low")
    return tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pads", required=True, help="held input ports, with commas between them")
    parser.add_argument("--scan-enable", required=True, help="register that drives the scan enable pins")
    options = parser.parse_args()
    pads = options.pads.split(",")

    with open(options.reference) as source:
        reference = open_pads(source.read(), pads, "the reference")
    with open(f"{options.out}/reference.v", "w") as target:
        target.write(reference)

    with open(options.netlist) as source:
        netlist = open_pads(source.read(), pads, "the netlist")
    netlist = tie_scan_enables(netlist, options.scan_enable)
    with open(f"{options.out}/netlist.v", "w") as target:
        target.write(netlist)


if __name__ == "__main__":
    main()
