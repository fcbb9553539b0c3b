#!/usr/bin/env python3
"""Copy of a layout's netlist with one planted fault on a cell pin.

tie0 ties the pin of an instance to 0, invert puts an inverter in front
of it, and port0 ties every pin that a port drives to 0. The bad targets of
the equivalence checks write the copy into their own folder in the build
tree, so the real netlist is never touched.

usage: netlist_fault.py IN_V OUT_V tie0|invert INSTANCE PIN
       netlist_fault.py IN_V OUT_V port0 PORT
"""
import re
import sys

NET = "equiv_case_fault"


def main():
    source, target, kind = sys.argv[1:4]
    text = open(source).read()

    if kind == "port0":
        write_port0(text, target, sys.argv[4])
        return
    instance, pin = sys.argv[4:6]

    # instance names are escaped in the netlist when they hold dots or brackets
    name = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = text.find(" " + name + " (")
    if start < 0:
        sys.exit(f"no instance {instance} in {source}")
    end = text.find(");\n", start)
    cell = text[start:end]

    connection = re.search(r"\." + pin + r"\(([^()]*)\)", cell)
    if not connection:
        sys.exit(f"no pin {pin} on {instance}")
    net = connection.group(1).strip()
    cell = cell[:connection.start(1)] + NET + cell[connection.end(1):]
    text = text[:start] + cell + text[end:]

    if kind == "tie0":
        added = f" assign {NET} = 1'b0;\n"
    elif kind == "invert":
        added = f" sg13g2_inv_1 equiv_case_inv (.A({net}), .Y({NET}));\n"
    else:
        sys.exit(f"unknown fault {kind}")
    open(target, "w").write(add_net(text, added, start))
    print(f"{kind}: pin {pin} of {instance}, was net {net}")


def write_port0(text, target, port):
    pins = re.findall(r"\.\w+\(" + re.escape(port) + r"\)", text)
    if not pins:
        sys.exit(f"port {port} drives no pin")
    place = text.find(pins[0])
    text = re.sub(r"(\.\w+\()" + re.escape(port) + r"\)", r"\g<1>" + NET + ")", text)
    open(target, "w").write(add_net(text, f" assign {NET} = 1'b0;\n", place))
    print(f"port0: {len(pins)} pins on port {port} tied to 0")


def add_net(text, driver, place):
    # The new wire goes into the module that holds place, declared ahead of
    # its first use, which the checker requires.
    module = text.rfind("module ", 0, place)
    header = text.find(");\n", module) + 3
    text = text[:header] + f" wire {NET};\n" + text[header:]
    end = text.find("endmodule", place)
    return text[:end] + driver + text[end:]


if __name__ == "__main__":
    main()
