#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
import collections
import hashlib
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
DEFAULT_ALLOWED = ["Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]


def say(message):
    print(f"gds_layer_diff: {message}", flush=True)


def fail(message):
    say(message)
    print("FAIL mask_diff: the comparison could not run", flush=True)
    sys.exit(2)


def read_layer_names(paths):
    # Map layer/datatype to the kit's name, the first file that names a pair wins
    names = {}
    for path in paths:
        try:
            if path.endswith(".lyp"):
                tree = ElementTree.parse(path)
                for entry in tree.iter("properties"):
                    name = (entry.findtext("name") or "").strip()
                    source = (entry.findtext("source") or "").split("@")[0].strip()
                    layer, _, datatype = source.partition("/")
                    if name and layer.isdigit() and datatype.isdigit():
                        names.setdefault((int(layer), int(datatype)), name)
            else:
                for line in open(path):
                    fields = line.split()
                    if len(fields) < 4 or line.startswith("#") or fields[0] == "NAME":
                        continue
                    if fields[-2].isdigit() and fields[-1].isdigit():
                        names.setdefault((int(fields[-2]), int(fields[-1])), fields[0])
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the layer map {path}: {error}")
    if not names:
        fail(f"no layer names found in {', '.join(paths)}")
    return names


def layer_label(pair, names):
    name = names.get(pair)
    number = f"{pair[0]}/{pair[1]}"
    return f"{name} ({number})" if name else f"{number} (not in the kit's layer map)"


def resolve_allowed(tokens, names):
    # Take a kit layer (Metal1, every purpose), a full name (Metal1.pin) or a number pair (8/25)
    bases = {name.split(".")[0] for name in names.values()}
    full = set(names.values())
    allowed = []
    for token in tokens:
        layer, slash, datatype = token.partition("/")
        if slash and layer.isdigit() and datatype.isdigit():
            allowed.append(("pair", (int(layer), int(datatype))))
        elif token in full:
            allowed.append(("name", token))
        elif token in bases:
            allowed.append(("base", token))
        else:
            fail(f"allowed layer {token} is not a layer of the kit's layer map")
    return allowed


def is_allowed(pair, names, allowed):
    name = names.get(pair, "")
    for kind, value in allowed:
        if (kind == "pair" and value == pair) or (kind == "name" and value == name) \
                or (kind == "base" and name.split(".")[0] == value):
            return True
    return False


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            listed = ", ".join(cell.name for cell in tops) or "none"
            fail(f"{path} has {len(tops)} top cells ({listed}), name one with --top")
        top = tops[0]

    # Keep the layers that hold shapes under the top cell
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    if not layers:
        fail(f"top cell {top.name} of {path} holds no shapes on any layer")
    return layout, top, layers


def shape_key(shape):
    # Geometry alone: the router's net properties may differ where the shapes are the same
    if shape.is_box():
        return "b" + str(shape.box)
    if shape.is_path():
        return "w" + str(shape.path)
    if shape.is_text():
        return "t" + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "p" + str(shape.polygon)
    if shape.is_edge():
        return "e" + str(shape.edge)
    if shape.is_edge_pair():
        return "d" + str(shape.edge_pair)
    if shape.is_point():
        return "o" + str(shape.point)
    return "u" + shape.to_s()


def layer_digests(layout, top, layers):
    # Hash each cell's content per layer bottom up, children by their own hash, never by name.
    # Equal top hashes mean equal shapes in equal places, so the flat layer is the same.
    digests = {}
    wanted = set(layers.values())
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        entries = collections.defaultdict(list)
        for index in wanted:
            for shape in cell.shapes(index).each():
                entries[index].append(shape_key(shape))
        placements = collections.defaultdict(list)
        for instance in cell.each_inst():
            if not digests.get(instance.cell_index):
                continue
            array = instance.cell_inst
            if array.is_complex():
                # Write a free angle and magnification in full, which the text form rounds
                trans = array.cplx_trans
                place = f"{trans.angle!r} {trans.mag!r} {trans.is_mirror()} {trans.disp} " \
                        f"{array.a} {array.b} {array.na} {array.nb}"
            else:
                # Drop the cell index that leads the text, keep the transformation and array
                place = str(array).split(" ", 1)[1]
            placements[instance.cell_index].append(place)
        for child, places in placements.items():
            place_digest = hashlib.sha256("\n".join(sorted(places)).encode()).hexdigest()
            for index, digest in digests[child].items():
                entries[index].append("i" + digest + place_digest)
        digests[cell_index] = {index: hashlib.sha256("\n".join(sorted(keys)).encode()).hexdigest()
                               for index, keys in entries.items() if keys}
    top_digests = digests.get(top.cell_index(), {})
    return {pair: top_digests.get(index) for pair, index in layers.items()}


def xor_layer(old, new, pair, tile_um, threads):
    # XOR the merged shapes tile by tile, each result clipped to its tile so the tiles add up
    processor = kdb.TilingProcessor()
    for name, (layout, top, layers) in (("a", old), ("b", new)):
        if pair in layers:
            processor.input(name, layout, top.cell_index(), layers[pair])
        else:
            processor.input(name, kdb.Region())
    processor.dbu = min(old[0].dbu, new[0].dbu)
    processor.scale_to_dbu = True
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    difference = kdb.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, _tile ? ((a ^ b) & _tile.bbox) : (a ^ b))")
    processor.execute(f"XOR of {pair[0]}/{pair[1]}")
    difference.merge()
    return difference, processor.dbu


def label_difference(old, new, pair):
    # Compare labels by string and position, which a region leaves out
    counts = []
    for layout, top, layers in (old, new):
        found = collections.Counter()
        if pair in layers:
            for text in kdb.Texts(top.begin_shapes_rec(layers[pair])).each():
                position = text.trans.disp
                found[(text.string, round(position.x * layout.dbu, 6), round(position.y * layout.dbu, 6))] += 1
        counts.append(found)
    return sum(((counts[0] - counts[1]) + (counts[1] - counts[0])).values())


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer")
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--top", help="top cell of both, needed only where a GDS has several")
    parser.add_argument("--allowed", nargs="*", default=DEFAULT_ALLOWED,
                        help="layers that may differ: kit layer names (every purpose), "
                             "full names such as Metal1.pin, or layer/datatype pairs")
    parser.add_argument("--layer-map", nargs="+",
                        default=[os.path.join(KIT_TECH, "sg13g2.lyp"), os.path.join(KIT_TECH, "sg13g2.map")],
                        help="the kit's layer properties and stream map, read in this order")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--xor-all", action="store_true",
                        help="XOR every layer, also those whose hierarchy is the same in both")
    arguments = parser.parse_args()
    start = time.time()

    names = read_layer_names(arguments.layer_map)
    allowed = resolve_allowed(arguments.allowed, names)
    say(f"{len(names)} layer names from {', '.join(arguments.layer_map)}")
    say(f"allowed to differ: {' '.join(arguments.allowed) or 'nothing'}")

    # Read both files
    old = load(arguments.old, arguments.top)
    say(f"read {arguments.old}: top {old[1].name}, {len(old[2])} layers, {time.time() - start:.1f} s")
    new = load(arguments.new, arguments.top)
    say(f"read {arguments.new}: top {new[1].name}, {len(new[2])} layers, {time.time() - start:.1f} s")
    if old[1].name != new[1].name:
        fail(f"the top cells differ ({old[1].name} and {new[1].name})")
    pairs = sorted(set(old[2]) | set(new[2]))

    # Hash the hierarchy of each layer, unless the database units differ
    same_hierarchy = set()
    if arguments.xor_all:
        say("every layer is compared by XOR")
    elif old[0].dbu != new[0].dbu:
        say(f"database units differ ({old[0].dbu} and {new[0].dbu} um), every layer is compared by XOR")
    else:
        old_digests = layer_digests(*old)
        new_digests = layer_digests(*new)
        same_hierarchy = {pair for pair in pairs
                          if old_digests.get(pair) and old_digests.get(pair) == new_digests.get(pair)}
        say(f"hashed both hierarchies: {len(same_hierarchy)} of {len(pairs)} layers are the same there, "
            f"{time.time() - start:.1f} s")

    # Compare each layer
    results = []
    for number, pair in enumerate(pairs, 1):
        label = layer_label(pair, names)
        layer_start = time.time()
        if pair in same_hierarchy:
            results.append((pair, "hierarchy", 0, 0.0, 0))
            say(f"[{number}/{len(pairs)}] {label}: same, by hierarchy")
            continue
        try:
            difference, dbu = xor_layer(old, new, pair, arguments.tile, arguments.threads)
            labels = label_difference(old, new, pair)
        except RuntimeError as error:
            fail(f"XOR of {label} failed: {error}")
        polygons = difference.count()
        area = difference.area() * dbu * dbu
        results.append((pair, "XOR", polygons, area, labels))
        verdict = "same" if polygons == 0 and labels == 0 else \
            f"differs, {polygons} polygons, {area:.3f} um2, {labels} labels"
        say(f"[{number}/{len(pairs)}] {label}: {verdict}, by XOR in {time.time() - layer_start:.1f} s")

    # Sort the differences against the allowed list
    differing = [result for result in results if result[2] or result[4]]
    refused = [result for result in differing if not is_allowed(result[0], names, allowed)]
    elapsed = time.time() - start
    peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024

    # Write the report
    lines = [
        "Layer comparison of two GDS files, generated by scripts/gds_layer_diff.py",
        f"old: {os.path.abspath(arguments.old)}",
        f"new: {os.path.abspath(arguments.new)}",
        f"top cell: {old[1].name}",
        f"layer names: {', '.join(arguments.layer_map)}",
        f"allowed to differ: {' '.join(arguments.allowed) or 'nothing'}",
        f"layers compared: {len(results)} ({len(same_hierarchy)} same by hierarchy, "
        f"{len(results) - len(same_hierarchy)} by XOR)",
        f"run time: {elapsed:.1f} s, peak memory {peak_mb:.0f} MB, {arguments.threads} threads, "
        f"{arguments.tile:g} um tiles",
        "",
        f"{'layer':<34} {'method':<10} {'polygons':>9} {'area_um2':>14} {'labels':>7}  result",
    ]
    for pair, method, polygons, area, labels in results:
        if not polygons and not labels:
            result = "same"
        elif is_allowed(pair, names, allowed):
            result = "differs, allowed"
        else:
            result = "differs, not allowed"
        lines.append(f"{layer_label(pair, names):<34} {method:<10} {polygons:>9} {area:>14.3f} {labels:>7}  {result}")
    lines.append("")
    lines.append("differing layers: " + (", ".join(layer_label(result[0], names) for result in differing) or "none"))
    lines.append("not allowed: " + (", ".join(layer_label(result[0], names) for result in refused) or "none"))
    verdict = "FAIL" if refused else "PASS"
    lines.append(f"verdict: {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    say(f"report {arguments.report}")
    say(f"{len(results)} layers in {elapsed:.1f} s, peak memory {peak_mb:.0f} MB")

    if refused:
        print(f"FAIL mask_diff: {len(refused)} layer(s) outside the allowed list differ: "
              + ", ".join(layer_label(result[0], names) for result in refused), flush=True)
        sys.exit(1)
    allowed_differing = ", ".join(layer_label(result[0], names) for result in differing)
    print(f"PASS mask_diff: {len(differing)} layer(s) differ, all allowed"
          + (f": {allowed_differing}" if differing else ""), flush=True)


if __name__ == "__main__":
    # Report a crash as a comparison that could not run, never as a verdict
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
