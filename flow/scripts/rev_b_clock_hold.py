"""Hold revision A's clock wires through a routing stage of revision B, and release them afterwards.

The clock tree of revision B is frozen: its cells and its wires stay as revision A routed them, and no new wire
may run beside them, since a neighbour adds coupling capacitance and moves the clock arrivals. OpenROAD's detailed
router offers no way to hold a regular net's wires in an incremental run, but it never routes a special net and
treats a special net's wires as fixed shapes. So:

hold     every routed clock net becomes a special net whose special wires repeat its routed wires shape for shape.
         Its routed wire is detached and waits in the database by its id, since the router's writer destroys every
         routed wire that is not FIXED, a special net's too. The free stretches of the tracks next to its wires on
         the clock layers become routing obstructions, so that no new wire takes them. Its global route guides wait
         in the record, since the global router cannot read a special net's guides, and its pins lose their
         preferred access points, which a new pin access of their masters would leave dangling.
release  the obstructions and special wires go again, the nets are regular again with their wires and guides, and
         each clock net's routed wire and each cell on it is checked against revision A's database. The pins keep no
         preferred access point: no later stage routes a clock net.

The held state is written to a record (JSON) that release reads.
"""

import argparse
import bisect
import json
import sys

import odb


def read_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def clock_nets(block):
    return [net for net in block.getNets()
            if net.getSigType() == "CLOCK" and not net.isSpecial() and net.getWire() is not None]


def wire_shapes(net):
    """The routed wire of a net as (kind, name, coordinates): segments by layer and box, vias by name and origin."""
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                kind = "tech_via" if shape.getTechVia() else "via"
                shapes.append((kind, via.getName(), (path_shape.point.x(), path_shape.point.y())))
            else:
                box = shape.getBox()
                shapes.append(("segment", shape.getTechLayer().getName(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


class Track:
    """One routing layer's tracks, wire width and spacing."""

    def __init__(self, block, layer):
        self.layer = layer
        self.horizontal = layer.getDirection() == "HORIZONTAL"
        grid = block.findTrackGrid(layer)
        if grid is None:
            sys.exit(f"rev_b clock hold: layer {layer.getName()} has no track grid")
        self.tracks = sorted(set(grid.getGridY() if self.horizontal else grid.getGridX()))
        self.width = layer.getWidth()
        self.spacing = layer.getSpacing()
        self.pitch = self.width + self.spacing

    def across_along(self, box):
        """A box as its extent across the tracks and along them."""
        xlo, ylo, xhi, yhi = box
        return ((ylo, yhi), (xlo, xhi)) if self.horizontal else ((xlo, xhi), (ylo, yhi))

    def box(self, track, lo, hi):
        """The box of a minimum-width wire on a track from lo to hi."""
        half = self.width // 2
        if self.horizontal:
            return (lo, track - half, hi, track + half)
        return (track - half, lo, track + half, hi)

    def neighbours(self, across, count):
        """The first count tracks on each side of a shape that a wire could take at minimum spacing."""
        lo, hi = across
        reach = self.width // 2 + self.spacing
        below = bisect.bisect_right(self.tracks, lo - reach) - 1
        above = bisect.bisect_left(self.tracks, hi + reach)
        found = [index for index in range(below, below - count, -1) if index >= 0]
        found += [index for index in range(above, above + count) if index < len(self.tracks)]
        return found

    def touched(self, across):
        """Track indices whose minimum-width wire would come closer than minimum spacing to a shape."""
        lo, hi = across
        reach = self.width // 2 + self.spacing
        first = bisect.bisect_right(self.tracks, lo - reach)
        last = bisect.bisect_left(self.tracks, hi + reach)
        return range(first, last)


def subtract(interval, taken):
    """The parts of an interval that no interval of taken covers."""
    lo, hi = interval
    free = []
    for taken_lo, taken_hi in sorted(taken):
        if taken_hi <= lo:
            continue
        if taken_lo >= hi:
            break
        if taken_lo > lo:
            free.append((lo, taken_lo))
        lo = max(lo, taken_hi)
    if lo < hi:
        free.append((lo, hi))
    return free


def merge(intervals):
    merged = []
    for lo, hi in sorted(intervals):
        if merged and lo <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], hi))
        else:
            merged.append((lo, hi))
    return merged


def all_routed_boxes(block, tech, layer_names):
    """Every routed or fixed shape on the given layers: wires and vias of all nets, special wires, pins."""
    def via_boxes(via, origin):
        for via_box in via.getBoxes():
            layer = via_box.getTechLayer()
            if layer is not None and layer.getName() in layer_names:
                yield layer.getName(), (via_box.xMin() + origin[0], via_box.yMin() + origin[1],
                                        via_box.xMax() + origin[0], via_box.yMax() + origin[1])

    for net in block.getNets():
        if net.getWire() is not None:
            for kind, name, where in wire_shapes(net):
                if kind == "segment":
                    if name in layer_names:
                        yield name, where
                else:
                    via = tech.findVia(name) if kind == "tech_via" else block.findVia(name)
                    yield from via_boxes(via, where)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    yield from via_boxes(via, sbox.getViaXY())
                elif sbox.getTechLayer().getName() in layer_names:
                    yield sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in layer_names:
                    yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer is not None and layer.getName() in layer_names:
                    yield layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def hold(args):
    db, block = read_db(args.input)
    tech = db.getTech()
    if len(block.getObstructions()) != 0:
        sys.exit(f"rev_b clock hold: {args.input} already holds routing obstructions")
    keep_layers = {name: Track(block, tech.findLayer(name)) for name in args.layers.split(",")}
    dbu = block.getDbUnitsPerMicron()
    min_length = int(args.min_length * dbu)

    # the free stretches beside each clock wire: wanted[(layer, track)] = intervals along the track
    nets = clock_nets(block)
    wanted = {}
    guides = {}
    wires = {}
    held_segments = held_vias = 0
    for net in nets:
        swire = odb.dbSWire.create(net, "ROUTED")
        for kind, name, where in wire_shapes(net):
            if kind == "segment":
                layer = tech.findLayer(name)
                xlo, ylo, xhi, yhi = where
                if xhi - xlo != yhi - ylo:
                    direction = odb.dbSBox.HORIZONTAL if xhi - xlo > yhi - ylo else odb.dbSBox.VERTICAL
                else:
                    direction = odb.dbSBox.HORIZONTAL if layer.getDirection() == "HORIZONTAL" else odb.dbSBox.VERTICAL
                odb.dbSBox.create(swire, layer, xlo, ylo, xhi, yhi, "STRIPE", direction)
                held_segments += 1
                track = keep_layers.get(name)
                if track is None:
                    continue
                across, along = track.across_along(where)
                if along[1] - along[0] < max(min_length, across[1] - across[0]):
                    continue
                reach = track.pitch
                for index in track.neighbours(across, args.tracks):
                    wanted.setdefault((name, index), []).append((along[0] - reach, along[1] + reach))
            else:
                via = tech.findVia(name) if kind == "tech_via" else block.findVia(name)
                odb.dbSBox.create(swire, via, where[0], where[1], "STRIPE")
                held_vias += 1
        # the global router cannot read the guides of a special net, so they wait in the record
        net_guides = []
        for guide in list(net.getGuides()):
            box = guide.getBox()
            via_layer = guide.getViaLayer()
            net_guides.append([guide.getLayer().getName(), via_layer.getName() if via_layer else None,
                               box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()])
            odb.dbGuide.destroy(guide)
        guides[net.getName()] = net_guides
        # The router computes no access points for a special net's pins, and its writer would otherwise give them
        # the access points of the database, which a new pin access of the same master has destroyed.
        for iterm in net.getITerms():
            iterm.clearPrefAccessPoints()
        # The router's writer destroys every routed wire that is not FIXED, a special net's too, and writes wires
        # only for the nets that it routes: the routed wire is detached from its net and waits by its id.
        wire = net.getWire()
        wires[net.getName()] = wire.getId()
        wire.detach()
        net.setSpecial()

    # every shape already on those tracks, widened along the track by the margin
    taken = {}
    for name, box in all_routed_boxes(block, tech, set(keep_layers)):
        track = keep_layers[name]
        across, along = track.across_along(box)
        margin = args.margin * track.pitch
        for index in track.touched(across):
            if (name, index) in wanted:
                taken.setdefault((name, index), []).append((along[0] - margin, along[1] + margin))

    obstructions = 0
    length = {name: 0 for name in keep_layers}
    for (name, index), intervals in sorted(wanted.items()):
        track = keep_layers[name]
        for interval in merge(intervals):
            for lo, hi in subtract(interval, merge(taken.get((name, index), []))):
                if hi - lo < 2 * track.pitch:
                    continue
                odb.dbObstruction.create(block, track.layer, *track.box(track.tracks[index], lo, hi))
                obstructions += 1
                length[name] += hi - lo

    odb.write_db(db, args.output)
    record = {"nets": sorted(net.getName() for net in nets), "obstructions": obstructions, "guides": guides,
              "wires": wires}
    with open(args.record, "w") as out:
        json.dump(record, out, indent=1)
        out.write("\n")
    print(f"rev_b clock hold: {len(nets)} clock nets held as special wiring ({held_segments} segments, "
          f"{held_vias} vias); {obstructions} obstructions on the free tracks beside them, "
          + ", ".join(f"{name} {length[name] / dbu:.1f} um" for name in sorted(length)))


def inject(block, record):
    """Faults for the check's own test: one obstruction lost, one clock sink moved, one clock wire lost."""
    odb.dbObstruction.destroy(list(block.getObstructions())[0])
    nets = [block.findNet(name) for name in record["nets"]]
    moved = next(net for net in nets if net.getITerms())
    inst = moved.getITerms()[0].getInst()
    x, y = inst.getLocation()
    inst.setLocation(x + inst.getMaster().getSite().getWidth(), y)
    lost = next(net for net in nets if net != moved)
    other = next((net for net in block.getNets() if net.getSigType() == "SIGNAL" and not net.isSpecial()
                  and net.getWire() is None), None)
    if other is None:
        sys.exit("rev_b clock release: no signal net without a wire to take the injected fault")
    odb.dbWire.getWire(block, record["wires"][lost.getName()]).attach(other)
    print(f"rev_b clock release: faults injected: one obstruction removed, {inst.getName()} moved "
          f"(on {moved.getName()}), the routed wire of {lost.getName()} given to {other.getName()}")


def release(args):
    db, block = read_db(args.input)
    tech = db.getTech()
    _, start = read_db(args.start)
    with open(args.record) as handle:
        record = json.load(handle)
    if args.inject:
        inject(block, record)
    faults = []
    obstructions = list(block.getObstructions())
    if len(obstructions) != record["obstructions"]:
        faults.append(f"{len(obstructions)} obstructions in the database, {record['obstructions']} written by the hold")
    for obstruction in obstructions:
        odb.dbObstruction.destroy(obstruction)

    for name in record["nets"]:
        net = block.findNet(name)
        before = start.findNet(name)
        if net is None or before is None:
            faults.append(f"{name}: not in both databases")
            continue
        if not net.isSpecial():
            faults.append(f"{name}: no longer special")
        net.destroySWires()
        net.clearSpecial()
        if net.getWire() is not None:
            faults.append(f"{name}: was given a routed wire while held")
            odb.dbWire.destroy(net.getWire())
        wire = odb.dbWire.getWire(block, record["wires"][name])
        if wire is None or wire.getNet() is not None:
            faults.append(f"{name}: its detached routed wire is lost")
        else:
            wire.attach(net)
        if list(net.getGuides()):
            faults.append(f"{name}: has guides while held")
        for layer, via_layer, xlo, ylo, xhi, yhi, congested, jumper, to_term in record["guides"].get(name, []):
            guide = odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via_layer) if via_layer else None,
                                       odb.Rect(xlo, ylo, xhi, yhi), congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
        if net.getWire() is None or wire_shapes(net) != wire_shapes(before):
            faults.append(f"{name}: routed wire differs from revision A's")
        cells = sorted((iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.getInst().getMaster().getName(),
                        tuple(iterm.getInst().getLocation())) for iterm in net.getITerms())
        cells_before = sorted((iterm.getInst().getName(), iterm.getMTerm().getName(),
                               iterm.getInst().getMaster().getName(), tuple(iterm.getInst().getLocation()))
                              for iterm in before.getITerms())
        if cells != cells_before:
            faults.append(f"{name}: its cells differ from revision A's")
    if faults:
        sys.exit("rev_b clock release: " + str(len(faults)) + " faults\n  " + "\n  ".join(faults[:50]))
    odb.write_db(db, args.output)
    print(f"rev_b clock release: {len(record['nets'])} clock nets regular again with revision A's wires and "
          f"cells; {len(obstructions)} obstructions removed")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    hold_parser = sub.add_parser("hold")
    hold_parser.add_argument("--in", dest="input", required=True)
    hold_parser.add_argument("--out", dest="output", required=True)
    hold_parser.add_argument("--record", required=True)
    # M2 and M3 are left out: with keep-outs there, the router broke end-of-line rules of revision A's wires
    # beside them, rerouted those nets and stopped on a pin without an access point (DRT-1231)
    hold_parser.add_argument("--layers", default="M4,M5,M6,M7",
                             help="layers whose tracks beside clock wires are kept free")
    hold_parser.add_argument("--tracks", type=int, default=2, help="free tracks kept on each side")
    hold_parser.add_argument("--min-length", type=float, default=0.5, help="shortest clock segment given keep-outs (um)")
    hold_parser.add_argument("--margin", type=int, default=3, help="pitches kept clear of existing shapes along a track")
    release_parser = sub.add_parser("release")
    release_parser.add_argument("--in", dest="input", required=True)
    release_parser.add_argument("--out", dest="output", required=True)
    release_parser.add_argument("--record", required=True)
    release_parser.add_argument("--start", required=True, help="revision A's routed database")
    release_parser.add_argument("--inject", action="store_true", help="inject three faults (the check's own test)")
    args = parser.parse_args()
    hold(args) if args.mode == "hold" else release(args)


if __name__ == "__main__":
    main()
