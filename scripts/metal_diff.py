#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_diff.py
# Layers that a metal-only revision changed
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict


class DiffError(Exception):
    pass


def sections(path):
    """Named sections of a DEF as lists of statements."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if match is None:
            if name in ("COMPONENTS", "NETS"):
                raise DiffError(f"{path} has no {name} section")
            found[name] = []
            continue
        found[name] = [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip()]
    return found


def by_name(statements):
    items = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)", statement)
        if match is None:
            raise DiffError(f"unparsed statement: {statement[:80]}")
        items[match.group(1)] = statement
    return items


def via_layers(tech_lefs, def_vias):
    """Layers of every via, its cut and both enclosures, from the LEF and
    the DEF's own vias. A new via changes the masks of all three."""
    cuts = {}
    for path in tech_lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
            layers = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", match.group(0))))
            if layers:
                cuts[match.group(1)] = layers
    for statement in def_vias:
        match = re.match(r"-\s+(\S+)", statement)
        layers = list(re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement))
        layers = sorted({layer for group in layers for layer in group})
        layers += sorted(set(re.findall(r"\+\s+RECT\s+(\S+)", statement)) - set(layers))
        if match and layers:
            cuts[match.group(1)] = layers
    return cuts


def wiring(statement, cuts):
    """Wire segments and vias of a net, each with its layer."""
    shapes = defaultdict(set)
    body = statement.split("+ ROUTED", 1)
    if len(body) < 2:
        return shapes
    for part in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + "+ ROUTED" + body[1]):
        part = part.strip()
        if not part or part.startswith("+ ROUTED"):
            part = part[len("+ ROUTED"):].strip()
        words = part.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        rest = re.split(r"\s\+\s(?!MASK)", rest)[0]
        points = re.findall(r"\([^)]*\)", rest)
        vias = [word for word in re.sub(r"\([^)]*\)", " ", rest).split()
                if word not in ("RECT", "MASK", "VIRTUAL", "TAPER") and not re.fullmatch(r"-?\d+", word)]
        if len(points) > 1:
            shapes[layer].add(" ".join(points))
        elif points and re.search(r"RECT", rest):
            shapes[layer].add(rest)
        for via in vias:
            if via not in cuts:
                raise DiffError(f"via {via} has no cut layer in the LEF or the DEF")
            for via_layer in cuts[via]:
                shapes[via_layer].add(f"{via} {points[-1] if points else ''}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Layers that a metal-only revision changed")
    parser.add_argument("--base", required=True, help="base's routed DEF")
    parser.add_argument("--revision", required=True, help="revision's routed DEF")
    parser.add_argument("--patch", required=True, help="patch of the ECO stage, for its nets")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF; default the kit's")
    parser.add_argument("--report", required=True, help="report file")
    args = parser.parse_args()

    try:
        lefs = args.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms", "asap7", "lef", "asap7_tech_1x_*.lef"))
        if not lefs:
            raise DiffError("no technology LEF")
        for path in [args.base, args.revision, args.patch] + lefs:
            if not os.path.isfile(path):
                raise DiffError(f"missing file: {path}")
        base = sections(args.base)
        revision = sections(args.revision)
        cuts = via_layers(lefs, base["VIAS"] + revision["VIAS"])

        lines = []
        failures = []

        # Base layers: every cell, fill and tap in the same place
        base_cells = by_name(base["COMPONENTS"])
        revision_cells = by_name(revision["COMPONENTS"])
        moved = [name for name in base_cells if revision_cells.get(name) != base_cells[name]]
        added = [name for name in revision_cells if name not in base_cells]
        lines.append(f"cells                  {len(base_cells)} in the base, {len(revision_cells)} in the revision")
        lines.append(f"cells changed or gone  {len(moved)}")
        lines.append(f"cells added            {len(added)}")
        if moved or added:
            failures.append(f"cells differ: {(moved + added)[:5]}")
        if base["PINS"] != revision["PINS"]:
            failures.append("pins differ")
        if base["SPECIALNETS"] != revision["SPECIALNETS"]:
            failures.append("supply nets differ")

        # Signal wiring by net and layer
        base_nets = by_name(base["NETS"])
        revision_nets = by_name(revision["NETS"])
        with open(args.patch) as handle:
            patch_text = handle.read()
        changed = defaultdict(lambda: defaultdict(int))
        nets_changed = []
        for name in sorted(set(base_nets) | set(revision_nets)):
            old = wiring(base_nets.get(name, ""), cuts)
            new = wiring(revision_nets.get(name, ""), cuts)
            layers = sorted(layer for layer in set(old) | set(new) if old.get(layer, set()) != new.get(layer, set()))
            if not layers and name in base_nets and name in revision_nets:
                continue
            nets_changed.append(name)
            for layer in layers:
                changed[layer]["added"] += len(new.get(layer, set()) - old.get(layer, set()))
                changed[layer]["removed"] += len(old.get(layer, set()) - new.get(layer, set()))
                changed[layer]["nets"] += 1
        in_patch = [name for name in nets_changed if name.replace("\\", "") in patch_text.replace("\\", "")]
        lines.append(f"nets with new wiring   {len(nets_changed)}, {len(in_patch)} of them named in the patch")
        lines.append("")
        lines.append(f"{'layer':8s} {'nets':>6s} {'shapes added':>14s} {'shapes removed':>16s}")
        for layer in sorted(changed, key=lambda text: (text[1:], text[0])):
            figures = changed[layer]
            lines.append(f"{layer:8s} {figures['nets']:6d} {figures['added']:14d} {figures['removed']:16d}")
        lines.append("")
        lines.append(f"masks changed          {len(changed)} ({', '.join(sorted(changed)) or 'none'})")
        lines.append("")
        lines.append("nets with new wiring")
        for name in nets_changed:
            lines.append(f"  {name}{'' if name in in_patch else '   (not in the patch)'}")

        with open(args.report, "w") as out:
            out.write("# Metal-only revision against its base, written by scripts/metal_diff.py\n")
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines[:12]))
        for failure in failures:
            print(f"metal_diff: FAIL {failure}")
        return 1 if failures else 0
    except DiffError as error:
        print(f"metal_diff: ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
