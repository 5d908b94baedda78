#!/usr/bin/env python3
import argparse
import re


# DEF SECTIONS
# A section's statements, each from its "- name" to its closing semicolon, by name, in order.
def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\s*$(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise SystemExit(f"no {name} section")
    return match


def statements(body):
    found = {}
    order = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?;)\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--patched", required=True, help="DEF of the patch, the changed nets without wires")
    arguments.add_argument("--routed", required=True, help="DEF of the routing session, the changed nets routed")
    arguments.add_argument("--changed", required=True, help="the changed nets, one a line")
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    patched = open(options.patched).read()
    routed = open(options.routed).read()
    changed = [line.strip() for line in open(options.changed) if line.strip()]

    # Routed nets replace their unrouted statements
    nets_match = section(patched, "NETS")
    nets, order = statements(nets_match.group(1))
    routed_nets, _ = statements(section(routed, "NETS").group(1))
    for name in changed:
        if name not in nets:
            raise SystemExit(f"{name} is not among the patched DEF's nets")
        if name not in routed_nets:
            raise SystemExit(f"{name} is not among the routed DEF's nets")
        nets[name] = routed_nets[name]
    body = "\n" + "\n".join(nets[name].strip("\n") for name in order) + "\n"
    text = patched[:nets_match.start(1)] + body + patched[nets_match.end(1):]

    # Vias that the router made join the patched DEF's own
    vias_match = section(text, "VIAS")
    vias, via_order = statements(vias_match.group(1))
    routed_vias, routed_order = statements(section(routed, "VIAS").group(1))
    added = [name for name in routed_order if name not in vias]
    for name in routed_order:
        if name in vias and re.sub(r"\s+", " ", vias[name]) != re.sub(r"\s+", " ", routed_vias[name]):
            raise SystemExit(f"via {name} differs between the two DEFs")
    if added:
        body = vias_match.group(1).rstrip("\n") + "\n" + "\n".join(routed_vias[name].strip("\n") for name in added) + "\n"
        text = text[:vias_match.start(1)] + body + text[vias_match.end(1):]
        count = len(via_order) + len(added)
        text = re.sub(r"^VIAS\s+\d+\s*;", f"VIAS {count} ;", text, count=1, flags=re.M)
    open(options.out, "w").write(text)
    print(f"ECO SPLICE {len(changed)} routed nets, {len(added)} vias added")


if __name__ == "__main__":
    main()
