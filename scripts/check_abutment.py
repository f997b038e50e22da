"""Check that every signal net without a wire connects by abutment.

Run with OpenROAD's Python:
    openroad -python -no_splash -exit scripts/check_abutment.py DB [--self-test]

The top's lane-side ports lie on their partitions' pins, so those nets have
no wire, and sign-off's parasitics check reads them as unrouted. This check
passes a net without a wire only if it joins exactly one port and one
instance pin whose shapes overlap on a layer that both use. Any other
signal net without a wire, or a port that misses its pin, fails. With
--self-test the check is run a second time on the same database with one
such port moved 1 um off its pin in memory, and that run must fail.
"""

import sys

import odb


def instance_pin_shapes(iterm):
    """The instance pin's extent in the block's coordinates, on each of its layers."""
    layers = set()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer().getName())
    extent = iterm.getBBox()
    return [(layer, extent) for layer in sorted(layers)]


def port_shapes(bterm):
    """The port's shapes, by layer."""
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(),
                           odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def overlap(first, second):
    """Whether two shape lists share area on one layer."""
    for layer_a, a in first:
        for layer_b, b in second:
            if layer_a == layer_b and a.xMin() < b.xMax() and b.xMin() < a.xMax() \
                    and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                return True
    return False


def check(block, moved=None):
    """Count abutting nets and list failures; moved shifts one port's shapes."""
    abutting = 0
    failures = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is not None:
            continue
        bterms = net.getBTerms()
        iterms = net.getITerms()
        if len(bterms) + len(iterms) < 2:
            continue
        if len(bterms) != 1 or len(iterms) != 1:
            failures.append(f"{net.getName()}: no wire, {len(bterms)} ports and {len(iterms)} instance pins")
            continue
        ports = port_shapes(bterms[0])
        if moved == net.getName():
            ports = [(layer, odb.Rect(r.xMin() + 1000, r.yMin(), r.xMax() + 1000, r.yMax()))
                     for layer, r in ports]
        if overlap(ports, instance_pin_shapes(iterms[0])):
            abutting += 1
        else:
            failures.append(f"{net.getName()}: no wire, and port {bterms[0].getName()} "
                            f"misses {iterms[0].getInst().getName()}/{iterms[0].getMTerm().getName()}")
    return abutting, failures


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    if len(args) != 1:
        sys.exit("usage: check_abutment.py DB [--self-test]")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args[0]) is None:
        sys.exit(f"check_abutment: cannot read {args[0]}")
    block = database.getChip().getBlock()

    abutting, failures = check(block)
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"check_abutment: {abutting} nets connect by abutment, {len(failures)} nets without a wire fail")
    status = 1 if failures else 0
    if abutting == 0 and block.getName() == "cdr_top":
        print("FAIL the top has no net that connects by abutment, so its lane-side ports are not on their pins")
        status = 1

    if "--self-test" in sys.argv:
        victim = None
        for net in block.getNets():
            if net.getWire() is None and len(net.getBTerms()) == 1 and len(net.getITerms()) == 1 \
                    and net.getSigType() not in ("POWER", "GROUND"):
                victim = net.getName()
                break
        if victim is None:
            print("FAIL self-test: no abutting net to move")
            return 1
        _, moved_failures = check(block, moved=victim)
        if len(moved_failures) == len(failures) + 1:
            print(f"self-test: moving port of {victim} 1 um off its pin fails as it should")
        else:
            print(f"FAIL self-test: moving port of {victim} gave {len(moved_failures)} failures")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
