#!/usr/bin/env python3
import argparse
import re
import sys


def connections_of(text, instance):
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        head = re.compile(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\(", re.M)
    else:
        head = re.compile(r"^\s*\w+\s+" + re.escape("\\" + instance) + r"\s+\(", re.M)
    matches = list(head.finditer(text))
    if len(matches) != 1:
        sys.exit(f"netlist_fault: {len(matches)} instances named {instance}")
    start = matches[0].end()
    return start, text.index(");", start)


def net_of(text, instance, pin):
    start, end = connections_of(text, instance)
    found = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"netlist_fault: {instance} has no pin {pin}")
    return found.group(1).strip()


def tie_pin(text, instance, pin, value):
    start, end = connections_of(text, instance)
    connections = text[start:end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)")
    found = connection.search(connections)
    if not found:
        sys.exit(f"netlist_fault: {instance} has no pin {pin}")
    print(f"netlist_fault: {instance}.{pin} was {found.group(1).strip()}, now 1'b{value}")
    connections = connection.sub(f".{pin}(1'b{value})", connections, count=1)
    return text[:start] + connections + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance")
    parser.add_argument("--pin")
    parser.add_argument("--value", type=int, choices=(0, 1))
    parser.add_argument("--truncate", action="store_true", help="keep the first half of the file")
    parser.add_argument("--apart", nargs=2, metavar="PIN", help="only where these two pins are on different nets")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if arguments.truncate:
        text = text[: len(text) // 2]
    elif arguments.instance and arguments.pin and arguments.value is not None:
        if arguments.apart:
            nets = [net_of(text, arguments.instance, pin) for pin in arguments.apart]
            if nets[0] == nets[1]:
                print(f"netlist_fault: {arguments.instance} has {' and '.join(arguments.apart)} on one net {nets[0]}")
                sys.exit(3)
        text = tie_pin(text, arguments.instance, arguments.pin, arguments.value)
    else:
        parser.error("give --truncate, or --instance, --pin and --value")
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
