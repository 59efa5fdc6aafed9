#!/usr/bin/env python3
"""Write a copy of a DEF in which one pin of a spare cell leaves its tie net for another net.

Joined to the scan enable or to a flop's output, a spare is no longer tied off and may sit on a chain,
which the spare check must reject. A pin that is on no net, such as a spare's output, is joined to the
net as well, so that the spare drives the net's loads. Usage: untie_spare.py IN.def OUT.def INSTANCE PIN NET
"""
import re
import sys


def main():
    source, target, instance, pin, net = sys.argv[1:6]
    connection = f"( {instance} {pin} )"
    with open(source) as text:
        lines = text.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    found = [i for i in range(start, end) if connection in lines[i]]
    heads = [i for i in range(start, end) if re.match(rf"^\s*- {re.escape(net)} ", lines[i])]
    if len(found) > 1 or len(heads) != 1:
        sys.exit(f"untie_spare: {len(found)} lines hold {connection} and {len(heads)} nets are named {net}")
    if not found and not any(re.match(rf"^\s*- {re.escape(instance)} ", line) for line in lines[:start]):
        sys.exit(f"untie_spare: no component is named {instance}")
    if found:
        lines[found[0]] = lines[found[0]].replace(" " + connection, "", 1)
    head = heads[0]
    lines[head] = lines[head].replace(f"- {net} ", f"- {net} {connection} ", 1)
    with open(target, "w") as text:
        text.writelines(lines)
    print(f"untie_spare: {connection} {'moved' if found else 'joined'} to {net}")


if __name__ == "__main__":
    main()
