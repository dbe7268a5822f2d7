"""Put the routing stage's wire back on trunk nets that the ECO stage pushed off the rule.

Usage: restore_trunk.py ECO_DEF ROUTED_DEF NAMES OUT_DEF OUT_NAMES

ECO_DEF is the ECO stage's layout, ROUTED_DEF the routing stage's final
layout, and NAMES a file with the trunk nets that miss the double rule in
ECO_DEF, one a line. Each such net whose connections, and the cells and
ports on them, stand in ROUTED_DEF as they do in ECO_DEF gets its routed
wire from ROUTED_DEF; every other line of ECO_DEF is copied unchanged to
OUT_DEF. OUT_NAMES receives the nets whose wire was put back, one a line.
A net that misses in ROUTED_DEF, or whose cells moved, was resized or turned,
keeps its wire and is named on the standard output.

The script reads the files as the layout tool writes them: one component or
one net a statement, each net's connections on its first line.
"""

import re
import sys


def fail(message):
    sys.exit(f"restore_trunk: {message}")


def read_sections(path, wanted_nets):
    """Component and pin statements by name, and the statements of the wanted nets."""
    components, pins, nets = {}, {}, {}
    section, current, name = None, None, None
    with open(path) as f:
        for line in f:
            if section is None:
                for key in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(key + " "):
                        section = key
                continue
            if line.startswith("END "):
                section, current = None, None
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                if section == "COMPONENTS":
                    current = components.setdefault(name, [])
                elif section == "PINS":
                    current = pins.setdefault(name, [])
                else:
                    current = nets.setdefault(name, []) if name in wanted_nets else None
            if current is not None:
                current.append(line)
    if not components or not nets and wanted_nets:
        fail(f"{path}: no components or none of the nets read")
    return components, pins, nets


def connections(statement):
    """(instance, terminal) pairs of a net statement, from its connection list."""
    head = []
    for line in statement:
        if line.lstrip().startswith("+"):
            break
        head.append(line)
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))
    if not pairs:
        fail(f"no connection read in: {statement[0].strip()}")
    return sorted(pairs)


def geometry(statement):
    """Master, location and orientation of a component, or the shapes of a pin."""
    text = " ".join(line.strip() for line in statement)
    text = re.sub(r"\b(PLACED|FIXED|COVER)\b", "AT", text)
    return text


def main():
    if len(sys.argv) != 6:
        fail(__doc__.splitlines()[2])
    eco_def, routed_def, names_file, out_def, out_names = sys.argv[1:]
    with open(names_file) as f:
        wanted = [line.strip() for line in f if line.strip()]
    wanted_set = set(wanted)

    eco_components, eco_pins, eco_nets = read_sections(eco_def, wanted_set)
    routed_components, routed_pins, routed_nets = read_sections(routed_def, wanted_set)

    restored = []
    for name in wanted:
        if name not in eco_nets:
            fail(f"{name} is not in {eco_def}")
        if name not in routed_nets:
            print(f"restore_trunk: {name} kept: not in the routing stage's layout")
            continue
        eco_pairs = connections(eco_nets[name])
        if eco_pairs != connections(routed_nets[name]):
            print(f"restore_trunk: {name} kept: its connections changed")
            continue
        moved = []
        for inst, _ in eco_pairs:
            if inst == "PIN":
                continue
            if inst not in eco_components or inst not in routed_components:
                fail(f"component {inst} of {name} not read")
            if geometry(eco_components[inst]) != geometry(routed_components[inst]):
                moved.append(inst)
        for pin in [term for inst, term in eco_pairs if inst == "PIN"]:
            if geometry(eco_pins.get(pin, ["eco"])) != geometry(routed_pins.get(pin, ["routed"])):
                moved.append(pin)
        if moved:
            print(f"restore_trunk: {name} kept: {len(moved)} cells or ports moved or changed, first {moved[0]}")
            continue
        if not any("NONDEFAULTRULE" in line for line in routed_nets[name]):
            fail(f"{name} has no non-default rule in {routed_def}")
        restored.append(name)

    # Copy the ECO layout with the restored nets' statements replaced
    replace = set(restored)
    written = set()
    in_nets, skipping = False, False
    with open(eco_def) as f, open(out_def, "w") as g:
        for line in f:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                g.write(line)
                continue
            if line.startswith("END NETS"):
                in_nets, skipping = False, False
                g.write(line)
                continue
            text = line.strip()
            if text.startswith("- "):
                skipping = False
                name = text.split()[1]
                if name in replace:
                    g.writelines(routed_nets[name])
                    written.add(name)
                    skipping = True
                    continue
            if not skipping:
                g.write(line)
    if written != replace:
        fail(f"nets not written: {sorted(replace - written)}")
    with open(out_names, "w") as f:
        f.writelines(name + "\n" for name in restored)
    print(f"restore_trunk: {len(restored)} of {len(wanted)} trunk nets off the rule get the routing stage's wire")


if __name__ == "__main__":
    main()
